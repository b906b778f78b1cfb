// Signaling-bit decoder and result port
module bdc_decoder (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       peak_done,
  input  logic                                       peak_pass,
  input  logic [10:0]                                peak_bin,
  input  logic [bdc_pkg::SYMBOL_BITS-1:0]            group_symbol,
  input  logic                                       group_discard,
  input  logic [3:0]                                 group_signal_bits,
  input  logic                                       group_packets,
  output logic                                       res_valid,
  output logic [bdc_pkg::RESULT_BITS-1:0]            res_data,
  output logic                                       result_valid,
  output logic                                       result_packet,
  output logic [10:0]                                result_bin
);

  import bdc_pkg::*;

  logic [3:0]              bits_used;
  logic [10:0]             shift;
  logic [10:0]             step;
  logic                    code_valid;
  logic                    code_packet;
  logic [10:0]             code;
  logic [10:0]             code_bin;
  logic [SYMBOL_BITS-1:0]  code_symbol;
  logic [10:0]             bits;
  logic                    code_clk;
  logic                    result_clk;

  // Step of the relative shift from the peak bin, with settings above 11
  // taken as 11. The shift R puts the peak at bin 2,048 - R, and the half
  // step in R lets the step count truncate.
  always_comb begin
    bits_used = group_signal_bits > 4'd11 ? 4'd11 : group_signal_bits;
    shift = 11'd0 - peak_bin;
    step = shift >> (4'd11 - bits_used);
  end

  // Gray coding
  assign bits = code ^ (code >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      res_valid <= 1'b0;
      result_valid <= 1'b0;
      result_packet <= 1'b0;
    end else begin
      code_valid <= peak_done && peak_pass && !group_discard;
      res_valid <= code_valid;
      result_valid <= code_valid;
      result_packet <= code_valid && code_packet;
    end
  end

  clock_gate u_code_gate (
    .clk(clk),
    .enable(peak_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_packet <= 1'b0;
      code <= '0;
      code_bin <= '0;
      code_symbol <= '0;
    end else begin
      code <= step;
      code_bin <= peak_bin;
      code_symbol <= group_symbol;
      code_packet <= group_packets;
    end
  end

  // result port and the link's copy
  clock_gate u_result_gate (
    .clk(clk),
    .enable(code_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      result_bin <= '0;
    end else begin
      res_data <= {code_symbol, bits};
      result_bin <= code_bin;
    end
  end

endmodule
