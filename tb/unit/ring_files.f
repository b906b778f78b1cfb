rtl/bdc_pkg.sv
rtl/clock_inverter.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/branch_ring.sv
tb/unit/ring_tb.sv
