# Settings of the top's layout, by stage

# every stage
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set min_routing_layer Metal2
set max_routing_layer TopMetal1
# clock nets above the leaves: the trunk and the tree's upper levels
set clock_routing_layers Metal4-TopMetal1
set branch_master bdc_branch

# floorplan: die, rows, branches, channels, pins. The die follows from the branch
# outline and the north strip. Both were fixed at RTL freeze, the strip from the
# top's cells after scan at 68% of the free area (make with
# OUTLINE_UTILIZATION_kielce_bdc=68 derives it again); with 910 x 1,704.78 um
# branches the die is 3,741.6 x 1,855.56 um.
set place_site CoreSite
set row_height 3.78
# die to core, left, bottom, right, top
set core_margins {1.92 3.78 1.92 3.36}
set side_margin 13.92
set north_strip 118.48
set branch_halo 5
# widest plain channel between branches that the requirements allow
set branch_channel 25
set south_strip 15
set row_min_width 10
set middle_port_span 400
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# scan swap
set scan_cell sg13g2_sdfrbpq_1
set scan_plain_cells {sg13g2_dfrbpq_1}
set scan_enable scan_en

# power grid. The supply enters only at the TopMetal2 strap ends on the west and
# east edges, so those straps are wide.
set rail_width 0.44
set tm1_width 2.2
set tm1_spacing 2.2
set tm1_per_branch 12
set tm2_width 10
set tm2_pitch 100
set tm2_offset 40

# global placement: station fences at a quarter and three quarters of the width
# (160 um, so that a station's 129 scan flops and their buffers fill about half
# of its fence in the derived north strip), and
# the density that the south strip allows
set station_width 160
set station_inset 4
set south_strip_density 30
set place_density 0.70
set place_seed 1
# the top's registers at the branch pins (flow/top/port_registers.tcl): in the
# first rows above the pins, each taking 1/fill of its width, at most shift um
# from the mean x of its pins, output registers up to depth gates behind the pin
set port_register_rows 16
set port_register_fill 0.6
set port_register_shift 120
set port_register_depth 2

# spare cells for metal-only changes, fixed in the north strip before the
# placer starts (flow/top/spares.tcl). Group: anchor, first strip row above
# the branches, mix. A slice's group stands at the median of its port
# registers. The peak search ends and the decoder and link begin at the res_
# pins, so those groups stand just west and east of them, the link's four
# rows further north. Rows from 20 up stay clear of the port registers (rows
# 0 to 15) and of the clock delay chain, which also keeps a column of
# spare_root_clearance um either side of the root.
set spare_prefix spare_
set spare_group_rows 3
set spare_fill 0.5
set spare_tie_fanout 8
set spare_root_clearance 20
set spare_mixes {
  unit {sg13g2_sdfrbpq_1 4 sg13g2_nand2_1 2 sg13g2_nand2_2 2 sg13g2_nor2_1 2 sg13g2_nor2_2 2
        sg13g2_inv_1 2 sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_mux2_1 2 sg13g2_xor2_1 2
        sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1}
  small {sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 2 sg13g2_buf_2 1
         sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_and2_1 1}
}
set spare_groups {
  slice0  {registers u_slice0 centre} 20 unit
  slice1  {registers u_slice1 centre} 20 unit
  slice2  {registers u_slice2 centre} 20 unit
  slice3  {registers u_slice3 centre} 20 unit
  peak    {pins res_* west}           20 small
  decoder {pins res_* east}           20 small
  link    {pins res_* east}           24 unit
}

# scan stitch: the top's own chains; bits 19:4 belong to the branches
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
# The scan ports all stand at the middle of the north edge. Walked from there
# to the far end of its strip, a chain ended up to 920 um from its scan output,
# whose path then missed the flat timing's setup; out and back, it ends near it.
set scan_return 1
# spare flops stay out of the chains
set scan_skip spare_*

# clock tree: the trunk to the branch clock pins runs two rows above them, in
# segments of at most trunk_segment um; the plan puts the branch's own tree,
# pin to registers, at 2.2 ns. With the branches' gates in their trees, 300 um
# segments of buf_8 put the latest flops 0.05 ns past the insertion of
# release 1.1 (3.36 ns); 450 um of buf_16 reach the pins 0.18 ns sooner.
set site_width 0.48
set trunk_rise 9.45
set trunk_segment 450
set trunk_cell sg13g2_buf_16
set trunk_fork_cell sg13g2_buf_16
set chain_cell sg13g2_buf_2
set branch_latency_plan 2.2
set top_tree_max_skew 0.2
# The top's flops came out 0.1 to 0.2 ns later after the route than the tree
# stage's estimate put them, so the delay chain aims this much early.
set top_tree_route_lead 0.1
# skew that the tree may spend on late paths between the top's own stages
set top_tree_useful_skew 0.1
# gated nets of this many flops or fewer get a buffer below their gate, at
# most the libraries' fanout limit of 8
set gated_net_buffer_limit 8
set gated_net_buffer sg13g2_buf_4

# repair after the tree: hold is padded by the margin at both corners. The
# flat timing counts the port delays from the mean arrival over both levels'
# flops, earlier at the fast corner than the top's own view, and the tuner and
# ctl_in inputs missed hold there by up to 0.040 ns at a margin of 0.1; at
# 0.15 the flat hold is +0.09 ns with 1.4% of the cell area in hold buffers.
# With the clock gates' subtrees that margin took 7.6% of the top's area in
# hold cells and 1.87% over both levels; at 0.12 the flat hold is +0.107 ns
# with 1.53% in hold buffers.
set setup_margin 0.3
set hold_margin 0.12
set routed_setup_margin 0.3

# global route: capacity held back by layer, antenna cell and the repair's
# margin on the antenna ratios. Metal3 and Metal5 carry every horizontal wire
# of the north strip, so both keep more of their tracks than in the branch.
set route_adjustments {Metal2 0.65 Metal3 0.2 Metal4 0.15 Metal5 0.1 TopMetal1 0.15}

# Overflowing gcell edges that the detailed route may start from. In the branch
# the detailed route closed 640 such gcells in seconds.
set route_overflow_allowed 1500
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# final: fill without decap cells
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# The extraction rules hold one nominal model; the slow and fast corners take
# its capacitance 12% up and down, as the branch does.
set rc_scale {slow 1.12 typical 1.0 fast 0.88}

# Pins of release 1.2 (scripts/pin_freeze.py); empty places them by the
# floorplan's rules instead
set released_pins flow/top/pins_released.txt
