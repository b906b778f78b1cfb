// Radix-2 butterfly: sat16((a + b + 1) >>> 1) on half_sum and sat16(((a - b) W + 2^14) >>> 15) on
// product, where swap marks b as the lower index. At four points a cycle it takes one butterfly a
// cycle on four real multipliers, with both results three cycles after the issue. At two points a
// cycle it has two multipliers and gives Re(d W), d = a - b, and half_sum two cycles after the
// issue; a stage issues every other cycle and gets W transposed next, which gives Im(d W) a cycle
// later, and conjugate_twiddle with real and imaginary inputs exchanged gives Im(d W) at once.
module transform_butterfly (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        swap,
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [14:0] twiddle_real,
  input  logic [14:0] twiddle_imag,
  input  logic        twiddle_real_negative,
  input  logic        twiddle_imag_negative,
  input  logic        conjugate_twiddle,
  output logic [31:0] half_sum,
  output logic [31:0] product
);

  localparam logic signed [33:0] ROUND = 34'sd16384;

  function automatic logic signed [16:0] difference(input logic [15:0] minuend, input logic [15:0] subtrahend);
    return 17'($signed(minuend)) - 17'($signed(subtrahend));
  endfunction

  // The halved sum of two 16-bit values always fits 16 bits, so it needs no saturation.
  function automatic logic [15:0] halve(input logic [15:0] left, input logic [15:0] right);
    return 16'((17'($signed(left)) + 17'($signed(right)) + 17'sd1) >>> 1);
  endfunction

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Sum of two signed products, each as an upper part times 2^8 plus a lower part, rounded at
  // bit 15. A negated product has both parts inverted and gets its +2 in the constant, so that the
  // sum stays one multi-operand addition.
  function automatic logic [15:0] combine(input logic signed [24:0] high0, input logic signed [25:0] low0,
                                          input logic negate0,
                                          input logic signed [24:0] high1, input logic signed [25:0] low1,
                                          input logic negate1);
    logic [33:0] invert0;
    logic [33:0] invert1;
    logic [33:0] sum;
    invert0 = {34{negate0}};
    invert1 = {34{negate1}};
    sum = ((34'(high0) <<< 8) ^ invert0)
        + (34'(low0) ^ invert0)
        + ((34'(high1) <<< 8) ^ invert1)
        + (34'(low1) ^ invert1)
        + ROUND
        + 34'({negate0, 1'b0})
        + 34'({negate1, 1'b0});
    return saturate(sum[33:15]);
  endfunction

  if (transform_pkg::HALF_RATE) begin : g_half_rate
    logic               input_clk;
    logic signed [16:0] diff_real;
    logic signed [16:0] diff_imag;
    logic [31:0]        sum_point;
    logic               conjugate_held;
    logic [31:0]        sum_delayed;
    logic signed [31:0] real_term;
    logic signed [31:0] imag_term;
    logic               negate_imag;
    logic        [33:0] sum;
    logic signed [18:0] rounded;

    // input, held for both product cycles of a stage
    clock_gate u_input_gate (
      .clk(clk),
      .enable(issue),
      .test_enable(scan_en),
      .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
      diff_real <= swap ? difference(second[31:16], first[31:16]) : difference(first[31:16], second[31:16]);
      diff_imag <= swap ? difference(second[15:0], first[15:0]) : difference(first[15:0], second[15:0]);
      sum_point <= {halve(first[31:16], second[31:16]), halve(first[15:0], second[15:0])};
      conjugate_held <= conjugate_twiddle;
    end

    // Re(d W) in one sum of both products, registered from bit 15 up
    assign real_term = 32'(diff_real * $signed({1'b0, twiddle_real}));
    assign imag_term = 32'(diff_imag * $signed({1'b0, twiddle_imag}));
    assign negate_imag = twiddle_imag_negative == conjugate_held;
    assign sum = (34'(real_term) ^ {34{twiddle_real_negative}})
               + (34'(imag_term) ^ {34{negate_imag}})
               + ROUND
               + 34'(twiddle_real_negative)
               + 34'(negate_imag);

    always_ff @(posedge clk) begin
      rounded <= sum[33:15];
      sum_delayed <= sum_point;
    end

    assign half_sum = sum_delayed;
    assign product = {2{saturate(rounded)}};
  end else begin : g_full_rate
    logic [31:0]        first_held;
    logic [31:0]        second_held;
    logic               swap_held;
    logic signed [16:0] diff_real;
    logic signed [16:0] diff_imag;
    logic [31:0]        sum_point;
    logic [31:0]        sum_delayed;
    logic signed [24:0] real_real_high;
    logic signed [25:0] real_real_low;
    logic signed [24:0] imag_imag_high;
    logic signed [25:0] imag_imag_low;
    logic signed [24:0] real_imag_high;
    logic signed [25:0] real_imag_low;
    logic signed [24:0] imag_real_high;
    logic signed [25:0] imag_real_low;
    logic               negate_real;
    logic               negate_imag;

    // input register
    always_ff @(posedge clk) begin
      first_held <= first;
      second_held <= second;
      swap_held <= swap;
    end

    // difference and halved sum
    always_ff @(posedge clk) begin
      diff_real <= swap_held ? difference(second_held[31:16], first_held[31:16])
                             : difference(first_held[31:16], second_held[31:16]);
      diff_imag <= swap_held ? difference(second_held[15:0], first_held[15:0])
                             : difference(first_held[15:0], second_held[15:0]);
      sum_point <= {halve(first_held[31:16], second_held[31:16]), halve(first_held[15:0], second_held[15:0])};
    end

    // partial products, twiddle split into a 7-bit upper and an 8-bit lower part
    always_ff @(posedge clk) begin
      real_real_high <= diff_real * $signed({1'b0, twiddle_real[14:8]});
      real_real_low <= diff_real * $signed({1'b0, twiddle_real[7:0]});
      imag_imag_high <= diff_imag * $signed({1'b0, twiddle_imag[14:8]});
      imag_imag_low <= diff_imag * $signed({1'b0, twiddle_imag[7:0]});
      real_imag_high <= diff_real * $signed({1'b0, twiddle_imag[14:8]});
      real_imag_low <= diff_real * $signed({1'b0, twiddle_imag[7:0]});
      imag_real_high <= diff_imag * $signed({1'b0, twiddle_real[14:8]});
      imag_real_low <= diff_imag * $signed({1'b0, twiddle_real[7:0]});
      negate_real <= twiddle_real_negative;
      negate_imag <= twiddle_imag_negative;
      sum_delayed <= sum_point;
    end

    assign half_sum = sum_delayed;
    assign product = {combine(real_real_high, real_real_low, negate_real, imag_imag_high, imag_imag_low, !negate_imag),
                      combine(real_imag_high, real_imag_low, negate_imag, imag_real_high, imag_real_low, negate_real)};
  end

endmodule
