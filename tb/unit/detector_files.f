rtl/bdc_pkg.sv
rtl/clock_inverter.sv
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/branch_ring.sv
rtl/branch_detector.sv
tb/unit/detector_tb.sv
