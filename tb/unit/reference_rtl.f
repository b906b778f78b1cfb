rtl/bdc_pkg.sv
rtl/clock_inverter.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/reference_pn.sv
rtl/reference_zc.sv
rtl/reference_product.sv
rtl/reference_store.sv
rtl/reference_estimate.sv
rtl/reference_search.sv
rtl/branch_reference.sv
