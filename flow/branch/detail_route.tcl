# Branch detailed route on the guides of the global route, then repair on the
# extracted wires

source flow/branch/settings.tcl
source flow/common/load_corners.tcl
source flow/common/layout_checks.tcl
source flow/common/scene_report.tcl
source $::env(LAYOUT_HOOKS)

# A route that overflows past the settings' allowance was kept only to look
# at; the detailed route would not converge on it.
set handle [open $::env(REPORTS)/5_1_global_route.rpt]
set text [read $handle]
close $handle
if {![regexp -line {^overflow (\d+)$} $text -> overflow]} {
  error "detail_route: the global route report gives no overflow"
}
if {$overflow > $route_overflow_allowed} {
  error "detail_route: the global route overflows on $overflow gcells, $route_overflow_allowed allowed"
}

set ::clock_tree_built 1
read_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

detailed_route -output_drc $::env(REPORTS)/5_2_route_drc.rpt -verbose 1 {*}[detail_route_limits]
set first_violations [detailed_route_num_drvs]

# Repair on the extracted wires. Its extraction takes the rules' nominal
# capacitance, so the setup margin covers the slow corner's 12% more.
keep_port_buffers
repair_routed $::env(RCX_RULES) $routed_setup_margin $hold_margin
set violations [detailed_route_num_drvs]
set unrouted [unrouted_nets]
set antennas [check_antennas -report_file $::env(REPORTS)/5_2_antennas.rpt]

set summary [open $::env(REPORTS)/5_2_detail_route.rpt w]
puts $summary "router_violations $violations"
puts $summary "router_violations_before_repair $first_violations"
puts $summary "global_route_overflow $overflow"
puts $summary "antenna_violations $antennas"
puts $summary "unrouted_nets [llength $unrouted]"
foreach net [lrange $unrouted 0 19] {
  puts $summary "  $net"
}
close $summary

source flow/common/save.tcl
