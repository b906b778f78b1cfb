# Branch detailed placement, after the scan chains are stitched: ties, the
# scan enable tree and electrical repair, then legal rows.

source flow/branch/settings.tcl
source flow/common/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# A buffer between each port and its logic, which the sign-off asks for. It
# comes after the scan stitch, which ties the scan ports straight to the
# chain ends.
buffer_ports

detailed_placement
improve_placement

# scan_en is held by case analysis in the constraints, so only -case_ports
# gives it a buffer tree.
repair_tie_fanout
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

source flow/common/timing_report.tcl
source flow/common/save.tcl
