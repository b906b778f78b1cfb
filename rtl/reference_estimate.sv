// Channel quality of the sync symbol. In the cycle after each channel estimate
// H is completed in the product register, we take it from the register and add
// |H_I| + |H_Q| to S and, for a carrier 2j + 1 whose partner 2j is active,
// |H_I(2j+1) - H_I(2j)| + |H_Q(2j+1) - H_Q(2j)| to N. After the pass a non-restoring divider
// forms min(255, floor(16 S / (N + 1))) one bit a cycle, reusing the two sums
// as remainder and divisor. The weight is busy from the start of the sync pass
// to the end of the division.
module reference_estimate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             shift,
  input  logic             valid,
  input  logic             lane,
  input  logic             paired,
  input  logic [1:0]       out_lane,
  input  logic [31:0]      out_product,
  input  logic             last,
  output logic             busy,
  output logic [7:0]       weight
);

  // carrier terms
  logic              written;
  logic              pair_written;
  logic              last_1;
  logic [31:0]       earlier;
  logic [31:0]       partner;
  logic [16:0]       difference_re;
  logic [16:0]       difference_im;

  // sums, then remainder and divisor
  logic [31:0]       total;
  logic [26:0]       spread;

  // divider
  logic              dividing;
  logic [3:0]        round;
  logic              overflow;
  logic [7:0]        quotient;
  logic              first;
  logic              fits;
  logic [31:0]       partial;
  logic [31:0]       step;

  // gated clocks
  logic              shift_clk;
  logic              divide_clk;
  logic              total_clk;
  logic              spread_clk;

  // |v| as (v ^ s) + s, with the sign bits s added in the accumulation
  function automatic logic [15:0] ones16(input logic [15:0] value);
    ones16 = value ^ {16{value[15]}};
  endfunction

  function automatic logic [15:0] ones17(input logic [16:0] value);
    ones17 = value[15:0] ^ {16{value[16]}};
  endfunction

  // written carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      pair_written <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      written <= valid;
      pair_written <= valid && paired;
      last_1 <= last;
    end
  end

  // Lanes come in order, so as the real part of lane 2 or 3 goes in, its
  // partner is the product still in the register, or the one before it when
  // lane 1 or 2 came in between. We set the partner aside.
  clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    earlier <= out_product;
    partner <= out_lane == {1'b0, lane} ? out_product : earlier;
  end

  assign difference_re = 17'($signed(out_product[31:16])) - 17'($signed(partner[31:16]));
  assign difference_im = 17'($signed(out_product[15:0])) - 17'($signed(partner[15:0]));

  // The remainder W starts as S - 16 (N + 1) and goes on as 2 W - 16 (N + 1)
  // while it is not negative, 2 W + 16 (N + 1) otherwise. Its sign before each
  // step gives quotient bit k of 16 S / (N + 1), from k = 8 (saturation) down.
  assign first = round == 4'd0;
  assign fits = !total[31];
  assign partial = first ? total : {total[30:0], 1'b0};
  assign step = (first || fits) ? partial - {1'b0, spread, 4'd0} : partial + {1'b0, spread, 4'd0};

  // division rounds
  // A gate of registers with a reset also opens during the reset, since a
  // simulation that starts in reset sees no falling edge to clear them.
  clock_gate u_divide_gate (
    .clk(clk),
    .enable(start | last_1 | dividing | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      dividing <= 1'b0;
      round <= 4'd0;
      overflow <= 1'b0;
      quotient <= 8'd0;
    end else if (start) begin
      busy <= 1'b1;
      dividing <= 1'b0;
    end else if (last_1) begin
      dividing <= 1'b1;
      round <= 4'd0;
    end else begin
      round <= round + 4'd1;
      if (round == 4'd1) begin
        overflow <= fits;
      end else if (!first) begin
        quotient <= {quotient[6:0], fits};
      end
      if (round == 4'd9) begin
        busy <= 1'b0;
        dividing <= 1'b0;
      end
    end
  end

  assign weight = overflow ? 8'd255 : quotient;

  // S, then the remainder
  clock_gate u_total_gate (
    .clk(clk),
    .enable(start | written | dividing),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (start) begin
      total <= 32'd0;
    end else if (written) begin
      total <= total + 32'(ones16(out_product[31:16])) + 32'(ones16(out_product[15:0]))
             + 32'(out_product[31]) + 32'(out_product[15]);
    end else begin
      total <= step;
    end
  end

  // N starts at 1, so the divisor N + 1 is in place when the pass ends
  clock_gate u_spread_gate (
    .clk(clk),
    .enable(start | pair_written),
    .test_enable(scan_en),
    .gated_clk(spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    if (start) begin
      spread <= 27'd1;
    end else begin
      spread <= spread + 27'(ones17(difference_re)) + 27'(ones17(difference_im))
              + 27'(difference_re[16]) + 27'(difference_im[16]);
    end
  end

endmodule
