// Control link receiver. Each accepted word is checked against the header of
// its packet in the cycle that it arrives: data words become register writes,
// a read header starts a read response, and every fault becomes an error
// request. ctl_in_ready drops behind any word that needs the sender or the
// request path to the slices, and comes back once the link is idle again.
module bdc_link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ctl_in_valid,
  output logic         ctl_in_ready,
  input  logic         ctl_in_first,
  input  logic         ctl_in_last,
  input  logic [31:0]  ctl_in_data,
  input  logic         busy,
  output logic         write_valid,
  output logic         write_remote,
  output logic [15:0]  write_addr,
  output logic [31:0]  write_data,
  output logic         read_valid,
  output logic [3:0]   read_tag,
  output logic [7:0]   read_count,
  output logic [15:0]  read_addr,
  output logic         close_error,
  output logic [3:0]   close_tag,
  output logic         word_error,
  output logic [2:0]   word_code,
  output logic [3:0]   word_tag
);

  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd2;
  localparam logic [2:0] CODE_SHORT = 3'd1;
  localparam logic [2:0] CODE_LONG = 3'd2;
  localparam logic [2:0] CODE_TYPE = 3'd3;
  localparam logic [2:0] CODE_DROPPED = 3'd4;

  logic         in_packet;
  logic         reported;
  logic [3:0]   tag;
  logic [7:0]   remaining;
  logic [15:0]  address;
  logic         accept;
  logic         header;
  logic [3:0]   header_type;
  logic [7:0]   header_count;
  logic         final_word;
  logic         blocks;
  logic         position_load;
  logic         position_clk;

  assign accept = ctl_in_valid && ctl_in_ready;
  assign header = ctl_in_first;
  assign header_type = ctl_in_data[31:28];
  assign header_count = ctl_in_data[23:16];
  assign final_word = remaining == 8'd1;

  // requests
  always_comb begin
    write_valid = accept && !header && in_packet;
    // branch registers, WIN_OFFSET k, and the settings that the slices copy
    write_remote = (address[15:6] == 10'h004 && !address[3]) || address[15:2] == 14'h0004
        || address == 16'h0001 || address == 16'h0005;
    write_addr = address;
    write_data = ctl_in_data;

    read_valid = accept && header && header_type == TYPE_READ;
    read_tag = ctl_in_data[27:24];
    read_count = header_count;
    read_addr = ctl_in_data[15:0];

    close_error = accept && header && in_packet;
    close_tag = tag;

    word_error = 1'b0;
    word_code = CODE_SHORT;
    word_tag = tag;
    if (header) begin
      word_tag = ctl_in_data[27:24];
      if (header_type == TYPE_WRITE) begin
        if (header_count == 8'd0 && !ctl_in_last) begin
          word_error = accept;
          word_code = CODE_LONG;
        end else if (header_count != 8'd0 && ctl_in_last) begin
          word_error = accept;
          word_code = CODE_SHORT;
        end
      end else if (header_type == TYPE_READ) begin
        if (!ctl_in_last) begin
          word_error = accept;
          word_code = CODE_LONG;
        end
      end else begin
        word_error = accept;
        word_code = CODE_TYPE;
      end
    end else if (in_packet) begin
      if (ctl_in_last && !final_word) begin
        word_error = accept;
        word_code = CODE_SHORT;
      end else if (!ctl_in_last && final_word) begin
        word_error = accept;
        word_code = CODE_LONG;
      end
    end else if (!reported) begin
      word_error = accept;
      word_code = CODE_DROPPED;
      word_tag = 4'd0;
    end

    blocks = close_error || word_error || read_valid || (write_valid && write_remote);
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_in_ready <= 1'b0;
      in_packet <= 1'b0;
      reported <= 1'b0;
      tag <= '0;
    end else begin
      ctl_in_ready <= !busy && !(accept && blocks);
      if (accept) begin
        if (header) begin
          in_packet <= header_type == TYPE_WRITE && header_count != 8'd0 && !ctl_in_last;
          reported <= 1'b0;
          tag <= ctl_in_data[27:24];
        end else if (in_packet) begin
          in_packet <= !ctl_in_last && !final_word;
        end else begin
          reported <= 1'b1;
        end
      end
    end
  end

  // word count and address within the packet
  assign position_load = accept && (header || in_packet);

  clock_gate u_position_gate (
    .clk(clk),
    .enable(position_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      address <= '0;
    end else if (header) begin
      remaining <= header_count;
      address <= ctl_in_data[15:0];
    end else begin
      remaining <= remaining - 1'b1;
      address <= address + 1'b1;
    end
  end

endmodule
