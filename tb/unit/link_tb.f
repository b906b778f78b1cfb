rtl/bdc_pkg.sv
rtl/clock_gate.sv
rtl/bdc_link_rx.sv
rtl/bdc_link_tx.sv
rtl/bdc_link.sv
rtl/bdc_hop.sv
rtl/bdc_combiner_slice.sv
rtl/bdc_branch_slice.sv
tb/unit/models/sg13g2_slgcp_1.sv
tb/unit/models/bdc_branch_standin.sv
tb/unit/link_tb.sv
