rtl/bdc_pkg.sv
rtl/clock_gate.sv
rtl/bdc_decoder.sv
tb/unit/decoder_tb.sv
