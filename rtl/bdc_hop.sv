// Register stage between the middle of the north strip and the two slices on
// either side of a channel. Requests and prof_go fan out to both slices, and
// their responses are ORed on the way back, so each wire spans at most about
// one branch width in a cycle.
module bdc_hop (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  request_valid,
  input  logic                                  request_write,
  input  logic [1:0]                            request_branch,
  input  logic [3:0]                            request_addr,
  input  logic [9:0]                            request_data,
  output logic                                  slice_request_valid,
  output logic                                  slice_request_write,
  output logic [1:0]                            slice_request_branch,
  output logic [3:0]                            slice_request_addr,
  output logic [9:0]                            slice_request_data,

  input  logic [1:0]                            slice_response_valid,
  input  logic [1:0][31:0]                      slice_response_data,
  output logic                                  response_valid,
  output logic [31:0]                           response_data,

  input  logic                                  go,
  input  logic [1:0]                            go_member,
  input  logic [1:0]                            go_stream,
  output logic                                  slice_go,
  output logic [1:0]                            slice_go_member,
  output logic [1:0]                            slice_go_stream,

  input  logic [1:0]                            slice_prof_ready,
  input  logic [1:0][bdc_pkg::SYMBOL_BITS-1:0]  slice_prof_symbol,
  input  logic [1:0]                            slice_det_valid,
  output logic [1:0]                            prof_ready,
  output logic [1:0][bdc_pkg::SYMBOL_BITS-1:0]  prof_symbol,
  output logic [1:0]                            det_valid
);

  logic request_clk;
  logic response_load;
  logic response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_request_valid <= 1'b0;
      slice_request_write <= 1'b0;
      response_valid <= 1'b0;
      slice_go <= 1'b0;
      slice_go_member <= '0;
      slice_go_stream <= '0;
      prof_ready <= '0;
      prof_symbol <= '0;
      det_valid <= '0;
    end else begin
      slice_request_valid <= request_valid;
      slice_request_write <= request_write;
      response_valid <= |slice_response_valid;
      slice_go <= go;
      slice_go_member <= go_member;
      slice_go_stream <= go_stream;
      prof_ready <= slice_prof_ready;
      prof_symbol <= slice_prof_symbol;
      det_valid <= slice_det_valid;
    end
  end

  // The slices read the request fields only with slice_request_valid.
  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    slice_request_branch <= request_branch;
    slice_request_addr <= request_addr;
    slice_request_data <= request_data;
  end

  // As in the slices, the cycle after a response loads the 0 that the link's
  // OR of both hops needs.
  assign response_load = |slice_response_valid || response_valid;

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= slice_response_data[0] | slice_response_data[1];
    end
  end

endmodule
