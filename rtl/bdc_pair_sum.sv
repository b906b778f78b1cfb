// Sum of two profile beats in one stage, with their valids ORed
module bdc_pair_sum #(
  parameter int IN_BITS = 25
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [1:0]                                   in_valid,
  input  logic [1:0][bdc_pkg::POINTS-1:0][IN_BITS-1:0] in_data,
  output logic                                         sum_valid,
  output logic [bdc_pkg::POINTS-1:0][IN_BITS:0]        sum
);

  import bdc_pkg::*;

  logic load;
  logic sum_clk;

  assign load = |in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= load;
    end
  end

  // The branches stream in step, so both inputs are valid together.
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int p = 0; p < POINTS; p++) begin
      sum[p] <= (IN_BITS + 1)'(in_data[0][p]) + (IN_BITS + 1)'(in_data[1][p]);
    end
  end

endmodule
