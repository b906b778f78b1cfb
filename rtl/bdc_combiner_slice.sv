// Magnitude and weight of one branch's profile beat, stages 2 and 3
module bdc_combiner_slice (
  input  logic                                 clk,
  input  logic [bdc_pkg::PROF_WIDTH-1:0]       prof_data,
  input  logic [bdc_pkg::EST_WEIGHT_BITS-1:0]  weight,
  output logic [bdc_pkg::POINTS-1:0][28:0]     weighted
);

  import bdc_pkg::*;

  localparam int SPAN = 2 * PROF_BITS;

  logic [POINTS-1:0][PROF_BITS-1:0] point_i;
  logic [POINTS-1:0][PROF_BITS-1:0] point_q;
  logic [POINTS-1:0][PROF_BITS-1:0] abs_i;
  logic [POINTS-1:0][PROF_BITS-1:0] abs_q;
  logic [POINTS-1:0][20:0]          magnitude;

  always_comb begin
    for (int p = 0; p < POINTS; p++) begin
      point_i[p] = prof_data[SPAN*p+PROF_BITS +: PROF_BITS];
      point_q[p] = prof_data[SPAN*p +: PROF_BITS];
      abs_i[p] = point_i[p][PROF_BITS-1] ? -point_i[p] : point_i[p];
      abs_q[p] = point_q[p][PROF_BITS-1] ? -point_q[p] : point_q[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < POINTS; p++) begin
      // stage 2: larger plus half the smaller
      if (abs_i[p] >= abs_q[p]) begin
        magnitude[p] <= 21'(abs_i[p]) + 21'(abs_q[p] >> 1);
      end else begin
        magnitude[p] <= 21'(abs_q[p]) + 21'(abs_i[p] >> 1);
      end

      // stage 3: weighted magnitude
      weighted[p] <= 29'(magnitude[p]) * 29'(weight);
    end
  end

endmodule
