# Detailed route of the top, with its violations, antennas and unrouted nets
# in $REPORTS/5_2_detail_route.rpt

source flow/top/load_scenes.tcl
source flow/common/layout_checks.tcl

# A global route that overflows on more gcell edges than the settings allow
# stops here, unless ROUTE_ALLOW_CONGESTION=1 asks for a look at what the
# detailed route makes of it.
set handle [open $::env(REPORTS)/5_1_global_route.rpt]
set text [read $handle]
close $handle
if {![regexp -line {^overflow (\d+)$} $text match overflow]} {
  error "detail_route: the global route report gives no overflow"
}
set allow [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) eq "1"}]
if {$overflow > $route_overflow_allowed && !$allow} {
  error "detail_route: the global route overflows on $overflow gcell edges"
}

load_mode func $::env(SDC)
load_mode shift $::env(SHIFT_SDC)
propagate_clocks

detailed_route -output_drc $::env(REPORTS)/5_2_detail_route_drc.rpt -verbose 1
set first_violations [detailed_route_num_drvs]

# Repair on the extracted wires, as in the branch: the long port-to-branch
# wires of the north strip read worse once extracted than at global route.
repair_routed $::env(RCX_RULES) $routed_setup_margin $hold_margin
set violations [detailed_route_num_drvs]
set unrouted [unrouted_nets]
set antennas [check_antennas -report_file $::env(REPORTS)/5_2_detail_route_antennas.rpt]

set summary [open $::env(REPORTS)/5_2_detail_route.rpt w]
puts $summary "global_route_overflow $overflow"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "unrouted_nets [llength $unrouted]"
foreach net [lrange $unrouted 0 19] {
  puts $summary "  $net"
}
close $summary

source flow/common/save.tcl
