# Branch global placement, timing- and routability-driven

source flow/branch/settings.tcl
source flow/common/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The target density is at least the utilization plus a margin, since the
# rows are fixed by the outline.
set block [ord::get_db_block]
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box getDX]) * [$box getDY]}]
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {max($place_density, $cells / $rows + $density_margin)}]
puts [format "global_place: cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $cells / $rows}] $density]

# Gated clock nets are clock nets to the placer, as clk is, so that it does
# not pull each gated group onto its gate. With them as signal nets the global
# route overflowed 1,574 gcells against 1,313.
set gated 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net setSigType CLOCK
      incr gated
    }
  }
}
puts "global_place: $gated gated clock nets"

global_placement -timing_driven -routability_driven -density $density

source flow/common/timing_report.tcl
source flow/common/save.tcl
