rtl/bdc_pkg.sv
rtl/bdc_link_rx.sv
rtl/bdc_link_tx.sv
rtl/bdc_link.sv
rtl/bdc_hop.sv
rtl/bdc_combiner_slice.sv
rtl/bdc_branch_slice.sv
tb/unit/models/bdc_branch_standin.sv
tb/unit/link_tb.sv
