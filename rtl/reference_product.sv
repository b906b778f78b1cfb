// The product lane: X conj(M), turned by a sign, rounded and held to 16 bits,
// one part a cycle on four multipliers. Part 0 is the real part
// x_re m_re + x_im m_im and part 1 the imaginary part x_im m_re - x_re m_im,
// from operands that stay in place for both cycles. The 10-bit factor M is
// split into a signed upper and an unsigned lower five bits, and one stage
// forms the part as a pair of 16x5 sums. The halves' sum, the shift by 8
// (channel estimate) or 2 (differential product), the saturation and the sign
// follow the stage without a register.
module reference_product (
  input  logic        clk,
  input  logic        enable,
  input  logic        part,
  input  logic [15:0] x_re,
  input  logic [15:0] x_im,
  input  logic [9:0]  m_re,
  input  logic [9:0]  m_im,
  input  logic        negate,
  input  logic        coarse,
  output logic [15:0] p
);

  logic        [15:0] first;
  logic        [15:0] second;
  logic signed [8:0]  half;
  logic signed [8:0]  bias;
  logic signed [21:0] high_first;
  logic signed [21:0] high_second;
  logic signed [21:0] low_first;
  logic signed [21:0] low_second;
  logic signed [21:0] high;
  logic signed [22:0] low;
  logic               negate_1;

  function automatic logic signed [21:0] times_high(input logic [15:0] x, input logic [4:0] m);
    times_high = 22'($signed(x)) * 22'($signed(m));
  endfunction

  function automatic logic signed [21:0] times_low(input logic [15:0] x, input logic [4:0] m);
    times_low = 22'($signed(x)) * 22'($signed({1'b0, m}));
  endfunction

  // For the sign we use (h - v) >>> s == ~((v - h - 1) >>> s), so the stage
  // adds h or -(h + 1) and the result is only inverted after saturation.
  function automatic logic [15:0] finish(input logic signed [21:0] high_sum, input logic signed [22:0] low_sum,
                                         input logic flip, input logic wide);
    logic signed [26:0] sum;
    logic signed [26:0] shifted;
    logic [15:0]        held;
    sum = (27'(high_sum) <<< 5) + 27'(low_sum);
    shifted = wide ? (sum >>> 8) : (sum >>> 2);
    if (shifted > 27'sd32767) begin
      held = 16'h7fff;
    end else if (shifted < -27'sd32768) begin
      held = 16'h8000;
    end else begin
      held = shifted[15:0];
    end
    finish = held ^ {16{flip}};
  endfunction

  assign first = part ? x_im : x_re;
  assign second = part ? x_re : x_im;
  assign half = coarse ? 9'sd128 : 9'sd2;
  assign bias = negate ? -(half + 9'sd1) : half;

  assign high_first = times_high(first, m_re[9:5]);
  assign high_second = times_high(second, m_im[9:5]);
  assign low_first = times_low(first, m_re[4:0]);
  assign low_second = times_low(second, m_im[4:0]);

  // halves of the part
  always_ff @(posedge clk) begin
    if (enable) begin
      high <= part ? high_first - high_second : high_first + high_second;
      low <= part ? 23'(low_first) - 23'(low_second) + 23'(bias) : 23'(low_first) + 23'(low_second) + 23'(bias);
      negate_1 <= negate;
    end
  end

  // halves' sum, shift, saturation and sign
  assign p = finish(high, low, negate_1, coarse);

endmodule
