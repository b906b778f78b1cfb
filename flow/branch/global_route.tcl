# Branch global route: diodes at the inputs, the route with the settings'
# layer adjustments, antenna repair, then repair of what is left of timing and
# the changed nets routed again. The stage fails if that last route leaves
# more congested gcells than the settings allow. With
# ROUTE_ALLOW_CONGESTION=1 in the environment it keeps such a route, for a
# look at its timing, and the detailed route refuses it.

source flow/branch/settings.tcl
source flow/common/load_corners.tcl
source flow/common/port_diodes.tcl
source flow/common/scene_report.tcl
source $::env(LAYOUT_HOOKS)

set ::clock_tree_built 1
read_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Layer adjustments hold back room for the detailed router's pin access. The
# cleared side channels (the floorplan's full blockages) hold no pins, so
# there a layer keeps more of its tracks. A region adjustment takes its share
# of what the layer adjustment leaves: each layer gets the channels' value,
# and the rest of the core a region adjustment that makes up the settings'.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cuts [lsort -integer -unique [concat [$core yMin] [$core yMax] [lmap box $channels {lindex $box 1}] [lmap box $channels {lindex $box 3}]]]
set others {}
foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
  set x [$core xMin]
  foreach box [lsort -integer -index 0 $channels] {
    lassign $box x1 y1 x2 y2
    if {$y1 <= $low && $y2 >= $high} {
      if {$x1 > $x} {
        lappend others [list $x $low $x1 $high]
      }
      set x [expr {max($x, $x2)}]
    }
  }
  if {$x < [$core xMax]} {
    lappend others [list $x $low [$core xMax] $high]
  }
}
foreach {layer adjustment} $route_adjustments {
  set open $adjustment
  if {[llength $channels] && [dict exists $channel_adjustments $layer]} {
    set open [dict get $channel_adjustments $layer]
  }
  set_global_routing_layer_adjustment $layer $open
  if {$open < $adjustment} {
    set rest [expr {1 - (1 - $adjustment) / (1 - $open)}]
    foreach box $others {
      set_global_routing_region_adjustment [lmap value $box {expr {double($value) / $units}}] -layer $layer -adjustment $rest
    }
  }
}

# diodes at the block's inputs
set diodes [protect_input_ports $antenna_cell]
detailed_placement
global_connect

# route; the repairs below may still clear what overflows here
proc congested_gcells {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set allow [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
set congestion $::env(REPORTS)/5_1_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set first_overflow [congested_gcells $congestion]
file delete $congestion

# antennas
set repaired [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
check_antennas -report_file $::env(REPORTS)/5_1_antennas.rpt

# timing on the global routes, then the changed nets routed again
estimate_parasitics -global_routing

# Every input port drives one buffer, which the sign-off's electrical check
# asks for: the placement's repair took the one of rst_n out in release 2.0's
# first build, and the setup repair below took it out again in release 2.2's,
# on the recovery path into reset_hold. The repairs keep port buffers where
# they can, and the ports are looked at again after them.
proc buffer_bare_inputs {suffix} {
  global block scan_enable antenna_cell port_buffer_cell
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [$bterm getName] in [list clk $scan_enable test_mode]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && $master ne $antenna_cell} {
        set bare 1
      }
    }
    if {$bare} {
      set name [$bterm getName]_port$suffix
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $name -net_name $name
      puts "global_route: buffer at input [$bterm getName]"
    }
  }
}

keep_port_buffers
buffer_bare_inputs ""

# The placement's own repair buffered scan_en before the tree builder moved
# the clock gates, and one drive-1 buffer was left with a clock gate's test
# enable 1.3 mm away, 0.75 ns over the slew limit at the sign-off. The loads
# of a net of the scan enable's tree that lie farther than scan_enable_reach
# from its driver get a buffer of their own beside the driver, which drives
# the long wire; resizing the drivers instead moved cells along the
# transform's late paths, and a buffer beside the far load left the long wire
# on the weak driver.
set nets [list [[$block findBTerm $scan_enable] getNet]]
set far {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master match kind]} {
      lappend nets [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      continue
    }
    if {$driver eq "" || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {(abs($x - $dx) + abs($y - $dy)) / double($units) > $scan_enable_reach} {
      dict lappend far [$driver getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set index 0
set loads 0
dict for {name pins} $far {
  lassign [[$block findInst $name] getLocation] x y
  insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_pins $pins] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name scan_enable_far_$index -net_name scan_enable_far_$index
  incr index
  incr loads [llength $pins]
}
puts "global_route: $loads far loads of the scan enable's tree behind $index buffers beside their drivers"
detailed_placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs _again
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement

# Overflow: the gcells in the congestion report of the last route, which
# lists nothing when nothing overflows.
set overflow [congested_gcells $congestion]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set summary [open $::env(REPORTS)/5_1_global_route.rpt w]
puts $summary "overflow $overflow"
puts $summary "overflow before repair $first_overflow"
puts $summary "input diodes $diodes"
puts $summary "antenna repair cells [llength $repaired]"
puts $summary "hold buffers $added"
close $summary

estimate_parasitics -global_routing
report_scenes 5_1_global_route
if {$overflow > $route_overflow_allowed && !$allow} {
  error "global_route: $overflow gcells overflow, $route_overflow_allowed allowed; see $congestion"
}
source flow/common/save.tcl
