# Stand-ins for the final files from an earlier database, for testing the
# measurements: its netlist, a SPEF of the placement estimate and, with GUIDES,
# the guides of a global route of the branch. Neither the SPEF nor the guides
# come from the flow's extraction or routing.

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(RC_FILE)

write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)

if {[info exists ::env(GUIDES)]} {
  source flow/branch/settings.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  write_guides $::env(GUIDES)
}
