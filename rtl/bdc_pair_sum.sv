// Sum of two profile beats in one stage, each taken with its valid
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

  // The branches that stream do so in step. A branch that another start
  // holds does not stream, and its input keeps its last beat, so it is left
  // out.
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int p = 0; p < POINTS; p++) begin
      sum[p] <= (in_valid[0] ? (IN_BITS + 1)'(in_data[0][p]) : '0) + (in_valid[1] ? (IN_BITS + 1)'(in_data[1][p]) : '0);
    end
  end

endmodule
