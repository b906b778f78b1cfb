// Kit clock gate sg13g2_slgcp_1 for Verilator, with the latch taken at the rising edge
module sg13g2_slgcp_1 (
  output logic GCLK = 1'b0,
  input  wire  GATE,
  input  wire  CLK,
  input  wire  SCE
);

`ifdef GATE_CHECK
  // the kit's latch beside the model, for make bench_gate_check
  logic latched;

  always_latch if (!CLK) latched = GATE | SCE;
`endif

  // The cell's latch is open while CLK is low, so at a rising edge it holds
  // GATE | SCE as it was just before the edge, and GCLK follows it until the
  // falling edge. GCLK is set in the rising edge's own process: a latch puts
  // every enable's logic into Verilator's clock evaluation, and an assign of
  // GCLK from a sampled enable runs ahead of the sample, a cycle late.
  always @(posedge CLK) begin
    GCLK = GATE | SCE;
`ifdef GATE_CHECK
    if (GCLK !== latched)
      $error("clock gate %m: enable %b at the rising edge, the latch holds %b", GCLK, latched);
`endif
  end

  always @(negedge CLK) GCLK = 1'b0;

endmodule
