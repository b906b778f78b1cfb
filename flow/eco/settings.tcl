# Settings of the top's functional ECO (flow/eco/eco.tcl)

# names of the new gates and nets: the netlist's names behind a prefix, since
# the old synthesis used the same numbers
set eco_prefix eco_
# legalization of the new cells, in um from their first places
set eco_max_displacement 60
# clock, reset and scan enable nets take new loads up to the kit's fanout limit
set eco_max_fanout 8
# hold margin of the repair: the top's own
set eco_hold_margin 0.15
# a new flop joins an existing clock, reset or scan enable net within this
# many um of its pins; farther ones get a copy of the driver
set eco_hookup_reach 40
# new cells take free sites within this many um of their first places
set eco_place_reach 450
# Where no free run is left above a slice's branch, its cells may go this
# far beyond the branch edges, in steps, and the run record lists them.
set eco_spill_step 50
set eco_spill_limit 600
# Repair on the extracted wires after the route, with the start's cells and
# untouched nets held, so that only the changed paths take repairs
set eco_routed_setup_margin 0.3
set eco_routed_hold_margin 0.1
# passes that move each new cell to the mean of its pins before legalization
set eco_relax_passes 20
# flops that share a new clock, reset or scan enable driver lie within this
# many um of the group's first flop; 8 flops spread over 150 um took a new
# clock leaf 0.19 ns later than the old ones
set eco_group_radius 60
# branch inputs whose launching register's clock tree takes no new leaves
set eco_launch_clocks_kept {rst_n}
