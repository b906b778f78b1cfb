# Global route of the top: diodes at the branch edges, the route, antenna
# repair, then repair of timing on the routes

source flow/top/load_scenes.tcl
load_mode func $::env(SDC)
load_mode shift $::env(SHIFT_SDC)
propagate_clocks
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The branch abstract carries no antenna values, so the top's check sees
# neither the gates behind a branch input nor a diode behind a branch output.
# Each branch input gets a diode beside its pin, and each gate that a branch
# output drives gets one beside it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master branch_diode_$::diodes]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round(($branch_halo + $row_height) * $dbu)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $margin : [$box yMin] - $margin - [$diode_master getHeight]}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "branch edges: $diodes diodes"
detailed_placement
global_connect

# Route; an overflow stops the stage
set congestion $::env(REPORTS)/5_1_global_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose

set repaired [repair_antennas $antenna_cell -ratio_margin $antenna_margin]

# Timing on the routes, then the whole route again: an incremental route
# keeps the overflow that the repairs' cells bring, where a new one clears it.
estimate_parasitics -global_routing
stand_in_branch_clocks
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement
file delete $congestion
global_route -congestion_report_file $congestion -verbose
check_antennas -report_file $::env(REPORTS)/5_1_global_route_antennas.rpt

# The route writes its congestion report only when edges overflow.
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set summary [open $::env(REPORTS)/5_1_global_route.rpt w]
puts $summary "overflow $overflow"
puts $summary "branch-edge diodes $diodes"
puts $summary "antenna repair cells [llength $repaired]"
close $summary

estimate_parasitics -global_routing
stand_in_branch_clocks
clock_report 5_1_global_route
source flow/top/timing_report.tcl
source flow/common/save.tcl
