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
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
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
