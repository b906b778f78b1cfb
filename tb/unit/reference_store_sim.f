+define+FUNCTIONAL
rtl/bdc_pkg.sv
rtl/clock_inverter.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/reference_store.sv
tb/unit/reference_store_tb.sv
