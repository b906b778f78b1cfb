# Station fences and the south strip's limit, then global placement around the branches

source flow/top/load.tcl

# The fences go in here, not at the floorplan, because the scan swap rebuilds
# every flop and the new ones belong to no group.
proc fence {name center_x bottom top width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set left [expr {round(($center_x - $width / 2.0) / 0.48) * 0.48}]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($left + $width) * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${name}\[./\]*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "fence $name holds no instance"
  }
  puts "fence $name: $count instances, x from $left, width $width"
}

set strip_bottom 0
set south_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $branch_master} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] / double($dbu) + $branch_halo)}]
    set south_top [expr {min($south_top, [[$inst getBBox] yMin] / double($dbu) - $branch_halo)}]
  }
}
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set station_bottom [expr {$strip_bottom + $station_inset}]
set station_top [expr {[[$block getCoreArea] yMax] / double($dbu) - $station_inset}]
fence u_station_west [expr {$die_width * 0.25}] $station_bottom $station_top $station_width
fence u_station_east [expr {$die_width * 0.75}] $station_bottom $station_top $station_width

# The registers at the branch pins, fixed before the placer starts
source flow/top/port_registers.tcl
place_port_registers

# The south strip holds the tuner registers and port buffers alone. A partial
# blockage keeps the placer from spilling the north strip's overflow into it; it
# goes again after placement, since the legalizer would clear the strip.
set core [$block getCoreArea]
set south_blockage [create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] $south_top] -max_density $south_strip_density]

# The scan stitch follows scan_en straight to the flops' enables, so the placer's
# repair must not buffer it yet. It gets its tree at detailed placement.
set_dont_touch [get_nets $scan_enable]

# Synthesis ties every flop without a reset to one tiehi. Buffered here, that
# net became a tree across the die that the tie repair at detailed placement
# could no longer split, with slews over the limit on its far branches.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
  }
}
if {[llength $tie_nets]} {
  set_dont_touch [get_nets $tie_nets]
}

# Spares go in after the tie nets above are listed, so that their own tie
# nets keep dont_touch for good.
source flow/top/spares.tcl
place_spares
spare_report $::env(REPORTS)/spare_cells.txt

# Gated clock nets are clock nets to the placer, as clk is, so that it does
# not pull each gated group onto its gate.
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net setSigType CLOCK
    }
  }
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

unset_dont_touch [get_nets $scan_enable]
if {[llength $tie_nets]} {
  unset_dont_touch [get_nets $tie_nets]
}
odb::dbBlockage_destroy $south_blockage

source flow/common/save.tcl
