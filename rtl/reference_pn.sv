// PN signs of the bootstrap sequence, read by two cursors. Symbol n takes
// outputs 749 n to 749 n + 748 on both sides of DC, mirrored. The lower cursor
// serves sequence indices 0 to 748 (bins 1,299 to 2,047) forwards from output
// 749 n, and the upper cursor indices 750 to 1,498 (bins 1 to 749) backwards
// from output 749 n + 748, one output per active carrier of its range. At a
// pass start the lower cursor goes on from where it stopped, and the upper
// one jumps 748 outputs ahead of it.
module reference_pn (
  input  logic clk,
  input  logic scan_en,
  input  logic start,
  input  logic restart,
  input  logic advance,
  input  logic lower_select,
  output logic sign
);

  import bdc_pkg::*;

  // Register as A/321 defines it: r starts at PN_SEED, output t is r[0] after
  // t steps, and a step shifts towards r[0] with r[15] taking the parity of
  // r[0], r[1], r[14] and r[15]. The taps are the low bits of PN_POLY, so the
  // output obeys x^16 + x^15 + x^14 + x + 1. A step back undoes one step.
  localparam logic [15:0] TAPS = PN_POLY[15:0];

  logic [15:0] upper;
  logic [15:0] lower;
  logic [15:0] origin;
  logic [15:0] jumped;
  logic        lower_clk;
  logic        upper_clk;

  function automatic logic [15:0] step_once(input logic [15:0] state);
    step_once = {^(state & TAPS), state[15:1]};
  endfunction

  function automatic logic [15:0] step_back(input logic [15:0] state);
    step_back = {state[14:0], state[15] ^ state[0] ^ state[13] ^ state[14]};
  endfunction

  // rows of the GF(2) matrix that advances the register by 748 steps
  function automatic logic [15:0] jump_row(input logic [3:0] bit_index);
    case (bit_index)
      4'd0: jump_row = 16'h7852;
      4'd1: jump_row = 16'hf0a4;
      4'd2: jump_row = 16'h214b;
      4'd3: jump_row = 16'h4296;
      4'd4: jump_row = 16'h852c;
      4'd5: jump_row = 16'hca5b;
      4'd6: jump_row = 16'h54b5;
      4'd7: jump_row = 16'ha96a;
      4'd8: jump_row = 16'h92d7;
      4'd9: jump_row = 16'he5ad;
      4'd10: jump_row = 16'h0b59;
      4'd11: jump_row = 16'h16b2;
      4'd12: jump_row = 16'h2d64;
      4'd13: jump_row = 16'h5ac8;
      4'd14: jump_row = 16'hb590;
      4'd15: jump_row = 16'hab23;
    endcase
  endfunction

  // pass start
  assign origin = restart ? PN_SEED : lower;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      jumped[b] = ^(origin & jump_row(4'(b)));
    end
  end

  // sign of the carrier
  assign sign = lower_select ? lower[0] : upper[0];

  // one gate for each cursor
  clock_gate u_lower_gate (
    .clk(clk),
    .enable(start | (advance & lower_select)),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(start | (advance & ~lower_select)),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower <= start ? origin : step_once(lower);
  end

  always_ff @(posedge upper_clk) begin
    upper <= start ? jumped : step_back(upper);
  end

endmodule
