# Branch layout settings by stage

# routing: signals stay below the TopMetal1 grid
set min_routing_layer Metal2
set max_routing_layer Metal5

# floorplan: outline, rows and halos. The height was fixed at RTL freeze from
# the cells after scan at 62% of the free area (make with
# OUTLINE_UTILIZATION_bdc_branch=62 derives it again).
set die_width 910.0
set die_height 1704.78
set core_margin_x 1.92
set core_margin_y 3.78
set site CoreSite
set row_height 3.78
set site_width 0.48
set halo_pinless 5.0
set halo_pin 10.0

# Side channels that hold no rows, by slot, both sides or SLOT:west or
# SLOT:east. About 400 signals pass banks 1 and 2 in the side channels, and
# the global route's layer adjustments leave about 340 vertical tracks there
# where cells stand and need their own wiring.
set clear_channels {ring1 bank0 bank1 bank2 bank3 reference:west}

# SRAM column, south to north: slot, master, instance name (a regular
# expression on the name without escapes), orientation. MX puts the pins on
# the north edge, R0 on the south.
set sram_column {
  {ring0     RM_IHPSG13_1P_512x64_c2_bm_bist {^u_ring[./].*even}                MX}
  {ring1     RM_IHPSG13_1P_512x64_c2_bm_bist {^u_ring[./].*odd}                 R0}
  {bank0     RM_IHPSG13_1P_256x64_c2_bm_bist {^u_transform[./].*\[0\][./].*bank0} MX}
  {bank1     RM_IHPSG13_1P_256x64_c2_bm_bist {^u_transform[./].*\[0\][./].*bank1} R0}
  {bank2     RM_IHPSG13_1P_256x64_c2_bm_bist {^u_transform[./].*\[1\][./].*bank0} MX}
  {bank3     RM_IHPSG13_1P_256x64_c2_bm_bist {^u_transform[./].*\[1\][./].*bank1} R0}
  {reference RM_IHPSG13_1P_512x64_c2_bm_bist {^u_reference[./]}                 MX}
}

# Logic bands, south to north, around the column: the south band, channels
# A to C between facing pin edges, and the north band. Each band's height
# follows the cell area that it holds: the first rule whose pattern matches a
# cell's name shares its area out. The transform's own control and load stage
# serve all three channels.
set bands {south A B C north}
set band_rules {
  {{^tuner}                     {south 1}}
  {{^u_ring[./]}                {A 1}}
  {{^u_detector[./]}            {A 1}}
  {{^u_transform[./].*\[0\][./]} {B 1}}
  {{^u_transform[./].*\[1\][./]} {C 1}}
  {{^u_transform[./]}           {A 0.34 B 0.33 C 0.33}}
  {{.}                          {north 1}}
}
set band_least_height 12.0

# pins: layers and spans of the edges as shares of the width
set pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
set south_pins {{tuner_valid tuner_i[*] tuner_q[*]} 0.45 0.55}
set north_pins {
  {{prof_ready prof_symbol[*] prof_go prof_valid det_valid det_start[*] det_metric[*]} 0.18 0.32}
  {{rst_n scan_en test_mode scan_in[*] scan_out[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] sts_valid sts_rdata[*]} 0.42 0.58}
  {{est_valid est_weight[*] est_delay[*] win_load win_offset[*]} 0.68 0.82}
}
set lane_width 40
set lane_span 0.08

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 15.0
set sram_strap_width 4.0
set sram_strap_pitch 20.0

# scan
set scan_cell sg13g2_sdfrbpq_1
set scan_plain_cells {sg13g2_dfrbpq_1}
set scan_enable scan_en
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# global placement
set place_density 0.70
set density_margin 0.05

# global route: capacity held back per layer, for the detailed router's room,
# and in the cleared side channels, which hold no pins to reach
set route_adjustments {Metal2 0.1 Metal3 0.1 Metal4 0.1 Metal5 0.1}
set channel_adjustments {Metal2 0.05}

# Congested gcells that the detailed route may start from. What is left after
# the repairs lies beside banks 1 and 2 on the east, where half 1's nets
# pass, and at the SRAMs' pin edges, with free tracks on every edge by the
# router's count; a detailed route closed from 318 such gcells in seconds,
# and a trial's from 1,136 in four minutes. Placement noise alone moved the
# count between 318 and 640 on one RTL.
set route_overflow_allowed 1500

# clock tree: leaves follow the libraries' fanout limit of 8. The SRAM clock
# pin, its read-data register's clock gate and its clock inverter share a
# local buffer.
set cts_cluster_size 8
set cts_max_skew 0.30
# delay of the butterflies' rounding registers' clock
set useful_skew_buffer sg13g2_buf_2
set sram_clock_buffer sg13g2_buf_8

# Timing repair behind the tree; hold into the SRAMs needs about 0.1 ns. Setup
# keeps 0.3 ns in hand, since paths read worse at global route and on the
# slow corner's extracted wires than the repair saw (-0.25 ns at the final
# stage with no margin, on a product wire past two SRAM stacks).
set setup_margin 0.3
set hold_margin 0.10
# The repair on the routed database sees the nominal extraction; the slow
# corner's capacitance, 12% up, took a butterfly path from +0.287 ns there to
# -0.022 ns at sign-off, so the routed repair aims at 0.4 ns.
set routed_setup_margin 0.4
# global route: the buffer added at a bare input port and beside a far load of
# the scan enable, and how far (um) such a load may lie from its driver
set port_buffer_cell sg13g2_buf_4
set scan_enable_reach 300

# global route: diodes at the inputs and for antenna repair, with a margin on
# the allowed ratios
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# final: plain fillers, since the kit's decap cells break rule M1.b. The
# extraction rules hold one nominal model; the slow and fast corners take its
# capacitance 12% up and down, as the sign-off reads this kit.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_scale {slow 1.12 typical 1.0 fast 0.88}

# Pins of release 1.2 (scripts/pin_freeze.py); empty places them by the
# floorplan's rules instead
set released_pins flow/branch/pins_released.txt
