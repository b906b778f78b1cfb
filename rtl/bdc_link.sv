// Control link with the top register file. The receiver turns packets into
// register writes and read jobs, and the sender returns read responses,
// errors and results. Registers of the branches and of their slices
// (WIN_OFFSET k, EST k, DET k) are reached over the request path at most
// once every four cycles, and a read waits for its response to come back.
module bdc_link (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       ctl_in_valid,
  output logic                                       ctl_in_ready,
  input  logic                                       ctl_in_first,
  input  logic                                       ctl_in_last,
  input  logic [31:0]                                ctl_in_data,
  output logic                                       ctl_out_valid,
  input  logic                                       ctl_out_ready,
  output logic                                       ctl_out_first,
  output logic                                       ctl_out_last,
  output logic [31:0]                                ctl_out_data,
  output logic                                       request_valid,
  output logic                                       request_write,
  output logic [1:0]                                 request_branch,
  output logic [3:0]                                 request_addr,
  output logic [9:0]                                 request_data,
  input  logic                                       response_valid,
  input  logic [31:0]                                response_data,
  input  logic                                       result_valid,
  input  logic                                       result_packet,
  input  logic [10:0]                                result_bin,
  input  logic [bdc_pkg::RESULT_BITS-1:0]            result_data,
  output logic [3:0]                                 enable,
  output logic                                       result_packets,
  output logic [7:0]                                 peak_threshold,
  output logic [15:0]                                go_timeout,
  output logic [3:0]                                 signal_bits,
  input  logic                                       group_partial
);

  import bdc_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4B424443;

  // Register numbers on the request path: 0 to 7 are branch register r,
  // 8 to A WIN_OFFSET, EST and DET of the slice, C and D the copies of CTRL
  // and WIN_GUARD.
  localparam logic [3:0] REG_WIN_OFFSET = 4'h8;
  localparam logic [3:0] REG_CTRL = 4'hC;
  localparam logic [3:0] REG_WIN_GUARD = 4'hD;

  logic         busy;
  logic         write_valid;
  logic         write_remote;
  logic [15:0]  write_addr;
  logic [31:0]  write_data;
  logic         read_valid;
  logic [3:0]   read_tag;
  logic [7:0]   read_count;
  logic [15:0]  read_addr;
  logic         close_error;
  logic [3:0]   close_tag;
  logic         word_error;
  logic [2:0]   word_code;
  logic [3:0]   word_tag;
  logic         tx_busy;
  logic         result_overwrite;
  logic         fetch_valid;
  logic [15:0]  fetch_addr;
  logic         fetch_ready;
  logic         fetch_done;
  logic [31:0]  fetch_data;
  logic         fetch_branch;
  logic         fetch_remote;
  logic         write_branch;
  logic         issue;
  logic         issue_write;
  logic [1:0]   issue_branch;
  logic [3:0]   issue_addr;
  logic [1:0]   spacing;
  logic         waiting;
  logic [31:0]  register_data;
  logic [5:0]   ctrl;
  logic [7:0]   win_guard;
  logic [7:0]   status_count;
  logic         status_overwrite;
  logic         status_partial;
  logic [1:0]   status_clear;
  logic [25:0]  result;
  logic         threshold_clk;
  logic         timeout_clk;
  logic         guard_clk;
  logic         result_clk;

  bdc_link_rx u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctl_in_valid(ctl_in_valid),
    .ctl_in_ready(ctl_in_ready),
    .ctl_in_first(ctl_in_first),
    .ctl_in_last(ctl_in_last),
    .ctl_in_data(ctl_in_data),
    .busy(busy),
    .write_valid(write_valid),
    .write_remote(write_remote),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .read_count(read_count),
    .read_addr(read_addr),
    .close_error(close_error),
    .close_tag(close_tag),
    .word_error(word_error),
    .word_code(word_code),
    .word_tag(word_tag)
  );

  bdc_link_tx u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctl_out_valid(ctl_out_valid),
    .ctl_out_ready(ctl_out_ready),
    .ctl_out_first(ctl_out_first),
    .ctl_out_last(ctl_out_last),
    .ctl_out_data(ctl_out_data),
    .close_error(close_error),
    .close_tag(close_tag),
    .word_error(word_error),
    .word_code(word_code),
    .word_tag(word_tag),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .read_count(read_count),
    .read_addr(read_addr),
    .result_valid(result_valid && result_packet),
    .result_fields({result_bin, result_data}),
    .result_overwrite(result_overwrite),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .fetch_ready(fetch_ready),
    .fetch_done(fetch_done),
    .fetch_data(fetch_data),
    .busy(tx_busy)
  );

  // ctl_in_ready is registered, so we raise it while spacing is still 1. The
  // word it lets in then meets spacing 0.
  assign busy = tx_busy || spacing > 2'd1;

  // Remote accesses: branch registers r = 0 to 7 and WIN_OFFSET k, EST k and
  // DET k. Writes of CTRL and WIN_GUARD also go out, to every slice, since
  // the slices keep the automatic offset settings.
  assign write_branch = write_addr[15:6] == 10'h004 && !write_addr[3];
  assign fetch_branch = fetch_addr[15:6] == 10'h004 && !fetch_addr[3];
  assign fetch_remote = fetch_branch || (fetch_addr[15:4] == 12'h001 && fetch_addr[3:2] != 2'b11);
  assign fetch_ready = spacing == 2'd0;

  always_comb begin
    issue = 1'b0;
    issue_write = 1'b0;
    issue_branch = fetch_branch ? fetch_addr[5:4] : fetch_addr[1:0];
    issue_addr = fetch_branch ? {1'b0, fetch_addr[2:0]} : {2'b10, fetch_addr[3:2]};
    if (write_valid && write_remote) begin
      issue = 1'b1;
      issue_write = 1'b1;
      issue_branch = write_branch ? write_addr[5:4] : write_addr[1:0];
      if (write_branch) begin
        issue_addr = {1'b0, write_addr[2:0]};
      end else if (write_addr[4]) begin
        issue_addr = REG_WIN_OFFSET;
      end else if (write_addr[2]) begin
        issue_addr = REG_WIN_GUARD;
      end else begin
        issue_addr = REG_CTRL;
      end
    end else if (fetch_valid && fetch_remote) begin
      issue = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      spacing <= '0;
      waiting <= 1'b0;
    end else begin
      request_valid <= issue;
      request_write <= issue_write;
      if (issue) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 1'b1;
      end
      if (fetch_valid && fetch_remote) begin
        waiting <= 1'b1;
      end else if (response_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_branch <= issue_branch;
    request_addr <= issue_addr;
    request_data <= write_data[9:0];
  end

  // register read
  always_comb begin
    register_data = '0;
    if (fetch_addr[15:5] == '0) begin
      case (fetch_addr[4:0])
        5'h00: register_data = BLOCK_ID;
        5'h01: register_data = 32'(ctrl);
        5'h02: register_data = 32'(peak_threshold);
        5'h03: register_data = 32'(go_timeout);
        5'h04: register_data = 32'(signal_bits);
        5'h05: register_data = 32'(win_guard);
        5'h06: register_data = {5'd0, result[25:15], 1'b0, result[14:0]};
        5'h07: register_data = {22'd0, status_partial, status_overwrite, status_count};
        default: register_data = '0;
      endcase
    end
  end

  assign fetch_done = (fetch_valid && !fetch_remote) || (waiting && response_valid);
  assign fetch_data = waiting ? response_data : register_data;

  // register write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 6'h3F;
      signal_bits <= 4'd8;
    end else begin
      if (write_valid) begin
        case (write_addr)
          16'h0001: ctrl <= write_data[5:0];
          16'h0004: signal_bits <= write_data[3:0];
          default: ;
        endcase
      end
    end
  end

  clock_gate u_threshold_gate (
    .clk(clk),
    .enable((write_valid && write_addr == 16'h0002) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_threshold <= 8'd64;
    end else begin
      peak_threshold <= write_data[7:0];
    end
  end

  clock_gate u_timeout_gate (
    .clk(clk),
    .enable((write_valid && write_addr == 16'h0003) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      go_timeout <= 16'd6000;
    end else begin
      go_timeout <= write_data[15:0];
    end
  end

  clock_gate u_guard_gate (
    .clk(clk),
    .enable((write_valid && write_addr == 16'h0005) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(guard_clk)
  );

  always_ff @(posedge guard_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_guard <= 8'd8;
    end else begin
      win_guard <= write_data[7:0];
    end
  end

  assign enable = ctrl[3:0];
  assign result_packets = ctrl[5];

  // results
  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      status_count <= '0;
    end else begin
      result <= {result_bin, result_data};
      status_count <= status_count + 1'b1;
    end
  end

  // STATUS bits 8 and 9 are cleared by writing 1 to them. An event in the
  // cycle of the clearing write wins, so that it is never lost.
  assign status_clear = write_valid && write_addr == 16'h0007 ? write_data[9:8] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overwrite <= 1'b0;
      status_partial <= 1'b0;
    end else begin
      status_overwrite <= result_overwrite || (status_overwrite && !status_clear[0]);
      status_partial <= group_partial || (status_partial && !status_clear[1]);
    end
  end

endmodule
