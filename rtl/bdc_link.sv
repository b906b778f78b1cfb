// Control link with the top register file. The receiver turns packets into
// register writes and read jobs, and the sender returns read responses,
// errors and results. Accesses to branch registers go out on the cfg_ port
// at most once every four cycles, and a read waits for the branch's sts_valid.
module bdc_link (
  input  logic                                       clk,
  input  logic                                       rst_n,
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
  output logic [3:0]                                 cfg_valid,
  output logic                                       cfg_write,
  output logic [bdc_pkg::CFG_ADDR_BITS-1:0]          cfg_addr,
  output logic [7:0]                                 cfg_wdata,
  input  logic [3:0]                                 sts_valid,
  input  logic [3:0][31:0]                           sts_rdata,
  input  logic [3:0]                                 est_valid,
  input  logic [3:0][bdc_pkg::EST_WEIGHT_BITS-1:0]   est_weight,
  input  logic [3:0][bdc_pkg::EST_DELAY_BITS-1:0]    est_delay,
  input  logic [3:0]                                 det_valid,
  input  logic [3:0][bdc_pkg::DET_START_BITS-1:0]    det_start,
  input  logic [3:0][bdc_pkg::DET_METRIC_BITS-1:0]   det_metric,
  input  logic [3:0]                                 offset_load,
  input  logic [3:0][bdc_pkg::WIN_BITS-1:0]          offset_value,
  output logic [3:0]                                 win_load,
  output logic [3:0][bdc_pkg::WIN_BITS-1:0]          win_offset,
  input  logic                                       result_valid,
  input  logic                                       result_packet,
  input  logic [10:0]                                result_bin,
  input  logic [bdc_pkg::RESULT_BITS-1:0]            result_data,
  output logic [3:0]                                 enable,
  output logic                                       auto_offsets,
  output logic                                       result_packets,
  output logic [7:0]                                 peak_threshold,
  output logic [15:0]                                go_timeout,
  output logic [3:0]                                 signal_bits,
  output logic [7:0]                                 win_guard,
  output logic [3:0][bdc_pkg::EST_WEIGHT_BITS-1:0]   weight
);

  import bdc_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4B424443;

  logic         busy;
  logic         write_valid;
  logic         write_branch;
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
  logic [1:0]   spacing;
  logic         waiting;
  logic [1:0]   wait_branch;
  logic [31:0]  register_data;
  logic [5:0]   ctrl;
  logic [3:0][EST_DELAY_BITS-1:0]   delay;
  logic [7:0]   status_count;
  logic         status_overwrite;
  logic [25:0]  result;
  logic [3:0][DET_START_BITS-1:0]   det_start_held;
  logic [3:0][DET_METRIC_BITS-1:0]  det_metric_held;
  logic [3:0]   offset_write;

  bdc_link_rx u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_in_valid(ctl_in_valid),
    .ctl_in_ready(ctl_in_ready),
    .ctl_in_first(ctl_in_first),
    .ctl_in_last(ctl_in_last),
    .ctl_in_data(ctl_in_data),
    .busy(busy),
    .write_valid(write_valid),
    .write_branch(write_branch),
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

  // branch access
  assign fetch_branch = fetch_addr[15:6] == 10'h004 && !fetch_addr[3];
  assign fetch_ready = spacing == 2'd0;

  always_comb begin
    cfg_valid = '0;
    cfg_write = 1'b0;
    cfg_addr = fetch_addr[CFG_ADDR_BITS-1:0];
    cfg_wdata = write_data[7:0];
    if (write_valid && write_branch) begin
      cfg_valid[write_addr[5:4]] = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = write_addr[CFG_ADDR_BITS-1:0];
    end else if (fetch_valid && fetch_branch) begin
      cfg_valid[fetch_addr[5:4]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
      waiting <= 1'b0;
      wait_branch <= '0;
    end else begin
      if (cfg_valid != '0) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 1'b1;
      end
      if (fetch_valid && fetch_branch) begin
        waiting <= 1'b1;
        wait_branch <= fetch_addr[5:4];
      end else if (sts_valid[wait_branch]) begin
        waiting <= 1'b0;
      end
    end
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
        5'h07: register_data = {23'd0, status_overwrite, status_count};
        5'h10, 5'h11, 5'h12, 5'h13: register_data = 32'(win_offset[fetch_addr[1:0]]);
        5'h14, 5'h15, 5'h16, 5'h17: register_data = {5'd0, delay[fetch_addr[1:0]], 8'd0, weight[fetch_addr[1:0]]};
        5'h18, 5'h19, 5'h1A, 5'h1B: register_data = {4'd0, det_start_held[fetch_addr[1:0]], det_metric_held[fetch_addr[1:0]]};
        default: register_data = '0;
      endcase
    end
  end

  assign fetch_done = (fetch_valid && !fetch_branch) || (waiting && sts_valid[wait_branch]);
  assign fetch_data = waiting ? sts_rdata[wait_branch] : register_data;

  // register write
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      offset_write[k] = write_valid && write_addr == 16'h0010 + 16'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 6'h3F;
      peak_threshold <= 8'd64;
      go_timeout <= 16'd6000;
      signal_bits <= 4'd8;
      win_guard <= 8'd8;
      win_offset <= '0;
      win_load <= '0;
    end else begin
      if (write_valid) begin
        case (write_addr)
          16'h0001: ctrl <= write_data[5:0];
          16'h0002: peak_threshold <= write_data[7:0];
          16'h0003: go_timeout <= write_data[15:0];
          16'h0004: signal_bits <= write_data[3:0];
          16'h0005: win_guard <= write_data[7:0];
          default: ;
        endcase
      end

      // A link write and an automatic offset in the same cycle: the link wins.
      for (int k = 0; k < 4; k++) begin
        if (offset_write[k]) begin
          win_offset[k] <= write_data[WIN_BITS-1:0];
        end else if (offset_load[k]) begin
          win_offset[k] <= offset_value[k];
        end
      end
      win_load <= offset_write | offset_load;
    end
  end

  assign enable = ctrl[3:0];
  assign auto_offsets = ctrl[4];
  assign result_packets = ctrl[5];

  // estimates and sync starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
      delay <= '0;
      det_start_held <= '0;
      det_metric_held <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (est_valid[k]) begin
          weight[k] <= est_weight[k];
          delay[k] <= est_delay[k];
        end
        if (det_valid[k]) begin
          det_start_held[k] <= det_start[k];
          det_metric_held[k] <= det_metric[k];
        end
      end
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      status_count <= '0;
      status_overwrite <= 1'b0;
    end else begin
      if (result_valid) begin
        result <= {result_bin, result_data};
        status_count <= status_count + 1'b1;
      end
      if (result_overwrite) begin
        status_overwrite <= 1'b1;
      end
    end
  end

endmodule
