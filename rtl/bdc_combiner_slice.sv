// Magnitude and weight of one branch's profile beat, stages 2 and 3
module bdc_combiner_slice (
  input  logic                                         clk,
  input  logic                                         scan_en,
  input  logic                                         point_valid,
  input  logic                                         magnitude_valid,
  input  logic [bdc_pkg::POINTS*2*bdc_pkg::STREAM_BITS-1:0] points,
  input  logic [bdc_pkg::EST_WEIGHT_BITS-1:0]          weight,
  output logic [bdc_pkg::POINTS-1:0][24:0]             weighted
);

  import bdc_pkg::*;

  localparam int SPAN = 2 * STREAM_BITS;

  logic [POINTS-1:0][STREAM_BITS-1:0] point_i;
  logic [POINTS-1:0][STREAM_BITS-1:0] point_q;
  logic [POINTS-1:0][STREAM_BITS-1:0] abs_i;
  logic [POINTS-1:0][STREAM_BITS-1:0] abs_q;
  logic [POINTS-1:0][16:0]            magnitude;
  logic                               magnitude_clk;
  logic                               weighted_clk;

  // A 17-bit part is at most 2^16 in size, so the magnitude stays below
  // 1.5 * 2^16 and the weighted value below 2^25.
  always_comb begin
    for (int p = 0; p < POINTS; p++) begin
      point_i[p] = points[SPAN*p+STREAM_BITS +: STREAM_BITS];
      point_q[p] = points[SPAN*p +: STREAM_BITS];
      abs_i[p] = point_i[p][STREAM_BITS-1] ? -point_i[p] : point_i[p];
      abs_q[p] = point_q[p][STREAM_BITS-1] ? -point_q[p] : point_q[p];
    end
  end

  clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(point_valid),
    .test_enable(scan_en),
    .gated_clk(magnitude_clk)
  );

  clock_gate u_weighted_gate (
    .clk(clk),
    .enable(magnitude_valid),
    .test_enable(scan_en),
    .gated_clk(weighted_clk)
  );

  // stage 2: larger plus half the smaller
  always_ff @(posedge magnitude_clk) begin
    for (int p = 0; p < POINTS; p++) begin
      if (abs_i[p] >= abs_q[p]) begin
        magnitude[p] <= abs_i[p] + (abs_q[p] >> 1);
      end else begin
        magnitude[p] <= abs_q[p] + (abs_i[p] >> 1);
      end
    end
  end

  // stage 3: weighted magnitude
  always_ff @(posedge weighted_clk) begin
    for (int p = 0; p < POINTS; p++) begin
      weighted[p] <= 25'(magnitude[p]) * 25'(weight);
    end
  end

endmodule
