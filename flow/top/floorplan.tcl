# Floorplan of the top: die, rows, branches, keep-outs, channels, pins

source flow/top/load.tcl

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Branches in a row on the south side, west to east
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $branch_master} {
    lappend branches [$inst getName]
  }
}
set branches [lsort -dictionary $branches]
if {[llength $branches] != 4} {
  error "expected four $branch_master instances, found [llength $branches]: $branches"
}

set master [[$block findInst [lindex $branches 0]] getMaster]
set branch_width [expr {[$master getWidth] / double($dbu)}]
set branch_height [expr {[$master getHeight] / double($dbu)}]
set halo $branch_halo
lassign $core_margins margin_left margin_bottom margin_right margin_top

# The die follows from the branch outline: the row of branches with its channels
# and side margins across, the south strip, the branches and the north strip up.
# Pitches snap to the Metal2 and Metal3 tracks, so that branch pins stay on the top's tracks,
# and down, so that no channel is wider than the settings allow.
set branch_pitch [snap_down [expr {$branch_width + $branch_channel}] 0.48]
set row_width [expr {3 * $branch_pitch + $branch_width}]
set die_width [snap [expr {$row_width + 2 * $side_margin}] 0.48]
set branch_x0 [snap [expr {($die_width - $row_width) / 2.0}] 0.48]
set core_bottom $margin_bottom
set south_strip [snap $south_strip $row_height]
set branch_y [snap [expr {$core_bottom + $south_strip + $halo}] 0.42]
set north_y [expr {$branch_y + $branch_height + $halo}]

# North strip: the settings' height, or with OUTLINE_UTILIZATION (percent) the
# height at which the top's cells after scan fill that share of the free area,
# which is the core less the row of branches with their halos and channels.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$cell getWidth] * double([$cell getHeight]) / $dbu / $dbu}]
  if {[$cell getName] in $scan_plain_cells} {
    incr flops
  }
}
set db [ord::get_db]
set scan_growth [expr {double([[$db findMaster $scan_cell] getWidth] - [[$db findMaster [lindex $scan_plain_cells 0]] getWidth]) / $dbu}]
set scan_area [expr {$flops * $scan_growth * $row_height}]
set core_width [expr {$die_width - $margin_left - $margin_right}]
set branch_row_area [expr {($row_width + 2 * $halo) * ($branch_height + 2 * $halo)}]
if {[info exists ::env(OUTLINE_UTILIZATION)] && $::env(OUTLINE_UTILIZATION) ne ""} {
  set free [expr {($cell_area + $scan_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
  set north_strip [expr {($free + $branch_row_area) / $core_width - ($north_y - $core_bottom)}]
}
set core_top [expr {$core_bottom + [snap [expr {$north_y + $north_strip - $core_bottom}] $row_height]}]
set free [expr {$core_width * ($core_top - $core_bottom) - $branch_row_area}]
puts [format "cells %.1f um2, %d flops to swap (+%.1f um2 of scan), free %.1f um2, utilization after scan %.1f%%, north strip %.2f um" \
  $cell_area $flops $scan_area $free [expr {100 * ($cell_area + $scan_area) / $free}] [expr {$core_top - $north_y}]]
set die_height [expr {$core_top + $margin_top}]

# Die and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $core_bottom [expr {$die_width - $margin_right}] $core_top] -site $place_site
source flow/common/tracks.tcl
puts [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

set index 0
foreach name $branches {
  set x [expr {$branch_x0 + $index * $branch_pitch}]
  place_macro -macro_name $name -location [list $x $branch_y] -orientation R0 -exact
  set inst [$block findInst $name]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  $inst setPlacementStatus FIRM
  incr index
}
puts "branches at x0 $branch_x0 pitch $branch_pitch y $branch_y, north strip from $north_y to $core_top"

# Keep-outs: no rows within the halo
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# Channels stay plain: soft blockages keep the placer's logic out and leave room for buffers
set index 0
foreach name [lrange $branches 0 end-1] {
  set left [expr {$branch_x0 + $index * $branch_pitch + $branch_width + $halo}]
  set right [expr {$branch_x0 + ($index + 1) * $branch_pitch - $halo}]
  create_blockage -region [list $left $branch_y $right [expr {$branch_y + $branch_height}]] -soft
  incr index
}

# A released layout's pins stay where chip integration has them; the rules
# below placed them first. The tuner ports follow the branch pitch instead,
# straight below their branch's tuner pins.
if {$released_pins ne ""} {
  source flow/common/released_pins.tcl
  place_released_pins $released_pins {tuner*}
}

set index 0
foreach name $branches {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match tuner_* $pin]} {
      continue
    }
    set port [string map [list tuner_ tuner${index}_] $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  }
  incr index
}

if {$released_pins eq ""} {
  # Clock at the middle of the north edge, like the branches' own
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list [snap [expr {$die_width / 2.0}] 0.48] $die_height] \
    -force_to_die_boundary

  # Soft decisions on the west and east edges at the strip's height
  set strip [expr {round($north_y)}]-[expr {round($core_top)}]
  set_io_pin_constraint -pin_names [get_ports {sd_in[*]}] -region left:$strip
  set_io_pin_constraint -pin_names [get_ports {sd_out[*]}] -region right:$strip

  # Control, result and the top's own scan ports over the middle
  set middle [expr {round($die_width / 2.0 - $middle_port_span / 2.0)}]-[expr {round($die_width / 2.0 + $middle_port_span / 2.0)}]
  set middle_ports [get_ports {ctl_* res_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
  set_io_pin_constraint -pin_names $middle_ports -region top:$middle

  # Each branch's scan ports over its own scan pins
  set index 0
  foreach name $branches {
    set inst [$block findInst $name]
    set low 1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]] || [string match scan_out* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set low [expr {min($low, [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
      }
    }
    set ports {}
    foreach bit {4 5 6 7} {
      set bit [expr {4 * $index + $bit}]
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set_io_pin_constraint -pin_names [get_ports $ports] -region top:[expr {round($low) - 20}]-[expr {round($high) + 20}]
    incr index
  }

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

source flow/common/save.tcl
