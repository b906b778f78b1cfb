rtl/bdc_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/bdc_station.sv
rtl/bdc_combiner_slice.sv
rtl/bdc_branch_slice.sv
rtl/bdc_hop.sv
rtl/bdc_pair_sum.sv
rtl/bdc_peak.sv
rtl/bdc_lockstep.sv
rtl/bdc_decoder.sv
rtl/bdc_link_rx.sv
rtl/bdc_link_tx.sv
rtl/bdc_link.sv
rtl/kielce_bdc.sv
tb/unit/models/sg13g2_slgcp_1.sv
tb/unit/models/bdc_branch_standin.sv
tb/unit/top_tb.sv
