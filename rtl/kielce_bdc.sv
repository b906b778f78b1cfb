// Kielce-BDC top: four branch partitions, the profile combiner and the control link
module kielce_bdc (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [19:0]                     scan_in,
  output logic [19:0]                     scan_out,
  input  logic                            tuner0_valid,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0] tuner0_i,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0] tuner0_q,
  input  logic                            tuner1_valid,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0] tuner1_i,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0] tuner1_q,
  input  logic                            tuner2_valid,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0] tuner2_i,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0] tuner2_q,
  input  logic                            tuner3_valid,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0] tuner3_i,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0] tuner3_q,
  input  logic [bdc_pkg::SD_BITS-1:0]     sd_in,
  output logic [bdc_pkg::SD_BITS-1:0]     sd_out,
  input  logic                            ctl_in_valid,
  output logic                            ctl_in_ready,
  input  logic                            ctl_in_first,
  input  logic                            ctl_in_last,
  input  logic [31:0]                     ctl_in_data,
  output logic                            ctl_out_valid,
  input  logic                            ctl_out_ready,
  output logic                            ctl_out_first,
  output logic                            ctl_out_last,
  output logic [31:0]                     ctl_out_data,
  output logic                            res_valid,
  output logic [bdc_pkg::RESULT_BITS-1:0] res_data
);

  import bdc_pkg::*;

  logic                                   rst_sync_n;
  logic [SD_BITS-1:0]                     sd_middle;

  // tuner side
  logic [3:0]                             tuner_valid;
  logic [3:0][SAMPLE_BITS-1:0]            tuner_i;
  logic [3:0][SAMPLE_BITS-1:0]            tuner_q;

  // branch ports, top-side registers
  logic [3:0]                             tuner_valid_port;
  logic [3:0][SAMPLE_BITS-1:0]            tuner_i_port;
  logic [3:0][SAMPLE_BITS-1:0]            tuner_q_port;
  logic [3:0]                             prof_go_port;
  logic [3:0]                             win_load_port;
  logic [3:0][WIN_BITS-1:0]               win_offset_port;
  logic [3:0]                             cfg_valid_port;
  logic [3:0]                             cfg_write_port;
  logic [3:0][CFG_ADDR_BITS-1:0]          cfg_addr_port;
  logic [3:0][7:0]                        cfg_wdata_port;

  // branch outputs
  logic [3:0]                             prof_ready_branch;
  logic [3:0][SYMBOL_BITS-1:0]            prof_symbol_branch;
  logic [3:0]                             prof_valid_branch;
  logic [3:0][PROF_WIDTH-1:0]             prof_data_branch;
  logic [3:0]                             det_valid_branch;
  logic [3:0][DET_START_BITS-1:0]         det_start_branch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][DET_METRIC_BITS-1:0]        det_metric_branch;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                             est_valid_branch;
  logic [3:0][EST_WEIGHT_BITS-1:0]        est_weight_branch;
  logic [3:0][EST_DELAY_BITS-1:0]         est_delay_branch;
  logic [3:0]                             sts_valid_branch;
  logic [3:0][31:0]                       sts_rdata_branch;

  // branch outputs, captured
  logic [3:0]                             prof_ready;
  logic [3:0][SYMBOL_BITS-1:0]            prof_symbol;
  logic [3:0]                             prof_valid;
  logic [3:0][PROF_WIDTH-1:0]             prof_data;
  logic [3:0]                             det_valid;
  logic [3:0][DET_START_BITS-1:0]         det_start;
  logic [3:0][DET_METRIC_BITS-2:0]        det_metric_low;
  logic [3:0][DET_METRIC_BITS-1:0]        det_metric;
  logic [3:0]                             est_valid;
  logic [3:0][EST_WEIGHT_BITS-1:0]        est_weight;
  logic [3:0][EST_DELAY_BITS-1:0]         est_delay;
  logic [3:0]                             sts_valid;
  logic [3:0][31:0]                       sts_rdata;

  // units
  logic [3:0]                             cfg_valid;
  logic                                   cfg_write;
  logic [CFG_ADDR_BITS-1:0]               cfg_addr;
  logic [7:0]                             cfg_wdata;
  logic [3:0]                             win_load;
  logic [3:0][WIN_BITS-1:0]               win_offset;
  logic [3:0]                             offset_load;
  logic [3:0][WIN_BITS-1:0]               offset_value;
  logic [3:0]                             enable;
  logic                                   auto_offsets;
  logic                                   result_packets;
  logic [7:0]                             peak_threshold;
  logic [15:0]                            go_timeout;
  logic [3:0]                             signal_bits;
  logic [7:0]                             win_guard;
  logic [3:0][EST_WEIGHT_BITS-1:0]        weight_held;
  logic                                   prof_go;
  logic [3:0][EST_WEIGHT_BITS-1:0]        weight;
  logic [SYMBOL_BITS-1:0]                 group_symbol;
  logic                                   group_discard;
  logic [7:0]                             group_threshold;
  logic [3:0]                             group_signal_bits;
  logic                                   group_packets;
  logic                                   sum_valid;
  logic [POINTS-1:0][30:0]                sum;
  logic                                   peak_done;
  logic                                   peak_pass;
  logic [10:0]                            peak_bin;
  logic                                   result_valid;
  logic                                   result_packet;
  logic [10:0]                            result_bin;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // soft-decision pass-through
  bdc_station u_station_west (
    .clk(clk),
    .sd_in(sd_in),
    .sd_out(sd_middle)
  );

  bdc_station u_station_east (
    .clk(clk),
    .sd_in(sd_middle),
    .sd_out(sd_out)
  );

  assign tuner_valid = {tuner3_valid, tuner2_valid, tuner1_valid, tuner0_valid};
  assign tuner_i = {tuner3_i, tuner2_i, tuner1_i, tuner0_i};
  assign tuner_q = {tuner3_q, tuner2_q, tuner1_q, tuner0_q};

  // port registers, control
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tuner_valid_port <= '0;
      prof_go_port <= '0;
      win_load_port <= '0;
      cfg_valid_port <= '0;
      cfg_write_port <= '0;
      prof_ready <= '0;
      prof_symbol <= '0;
      prof_valid <= '0;
      det_valid <= '0;
      est_valid <= '0;
      sts_valid <= '0;
    end else begin
      tuner_valid_port <= tuner_valid;
      prof_go_port <= {4{prof_go}};
      win_load_port <= win_load;
      cfg_valid_port <= cfg_valid;
      cfg_write_port <= {4{cfg_write}};
      prof_ready <= prof_ready_branch;
      prof_symbol <= prof_symbol_branch;
      prof_valid <= prof_valid_branch;
      det_valid <= det_valid_branch;
      est_valid <= est_valid_branch;
      sts_valid <= sts_valid_branch;
    end
  end

  // port registers, data
  always_ff @(posedge clk) begin
    tuner_i_port <= tuner_i;
    tuner_q_port <= tuner_q;
    win_offset_port <= win_offset;
    cfg_addr_port <= {4{cfg_addr}};
    cfg_wdata_port <= {4{cfg_wdata}};
    prof_data <= prof_data_branch;
    det_start <= det_start_branch;
    for (int k = 0; k < 4; k++) begin
      det_metric_low[k] <= det_metric_branch[k][DET_METRIC_BITS-2:0];
    end
    est_weight <= est_weight_branch;
    est_delay <= est_delay_branch;
    sts_rdata <= sts_rdata_branch;
  end

  // The metric is M >> 15 of a 30-bit M, so the branch holds its top bit at
  // 0 and the top does not register it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      det_metric[k] = {1'b0, det_metric_low[k]};
    end
  end

  // branches, west to east
  bdc_branch u_branch0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .tuner_valid(tuner_valid_port[0]),
    .tuner_i(tuner_i_port[0]),
    .tuner_q(tuner_q_port[0]),
    .prof_ready(prof_ready_branch[0]),
    .prof_symbol(prof_symbol_branch[0]),
    .prof_go(prof_go_port[0]),
    .prof_valid(prof_valid_branch[0]),
    .prof_data(prof_data_branch[0]),
    .det_valid(det_valid_branch[0]),
    .det_start(det_start_branch[0]),
    .det_metric(det_metric_branch[0]),
    .est_valid(est_valid_branch[0]),
    .est_weight(est_weight_branch[0]),
    .est_delay(est_delay_branch[0]),
    .win_load(win_load_port[0]),
    .win_offset(win_offset_port[0]),
    .cfg_valid(cfg_valid_port[0]),
    .cfg_write(cfg_write_port[0]),
    .cfg_addr(cfg_addr_port[0]),
    .cfg_wdata(cfg_wdata_port[0]),
    .sts_valid(sts_valid_branch[0]),
    .sts_rdata(sts_rdata_branch[0])
  );

  bdc_branch u_branch1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .tuner_valid(tuner_valid_port[1]),
    .tuner_i(tuner_i_port[1]),
    .tuner_q(tuner_q_port[1]),
    .prof_ready(prof_ready_branch[1]),
    .prof_symbol(prof_symbol_branch[1]),
    .prof_go(prof_go_port[1]),
    .prof_valid(prof_valid_branch[1]),
    .prof_data(prof_data_branch[1]),
    .det_valid(det_valid_branch[1]),
    .det_start(det_start_branch[1]),
    .det_metric(det_metric_branch[1]),
    .est_valid(est_valid_branch[1]),
    .est_weight(est_weight_branch[1]),
    .est_delay(est_delay_branch[1]),
    .win_load(win_load_port[1]),
    .win_offset(win_offset_port[1]),
    .cfg_valid(cfg_valid_port[1]),
    .cfg_write(cfg_write_port[1]),
    .cfg_addr(cfg_addr_port[1]),
    .cfg_wdata(cfg_wdata_port[1]),
    .sts_valid(sts_valid_branch[1]),
    .sts_rdata(sts_rdata_branch[1])
  );

  bdc_branch u_branch2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .tuner_valid(tuner_valid_port[2]),
    .tuner_i(tuner_i_port[2]),
    .tuner_q(tuner_q_port[2]),
    .prof_ready(prof_ready_branch[2]),
    .prof_symbol(prof_symbol_branch[2]),
    .prof_go(prof_go_port[2]),
    .prof_valid(prof_valid_branch[2]),
    .prof_data(prof_data_branch[2]),
    .det_valid(det_valid_branch[2]),
    .det_start(det_start_branch[2]),
    .det_metric(det_metric_branch[2]),
    .est_valid(est_valid_branch[2]),
    .est_weight(est_weight_branch[2]),
    .est_delay(est_delay_branch[2]),
    .win_load(win_load_port[2]),
    .win_offset(win_offset_port[2]),
    .cfg_valid(cfg_valid_port[2]),
    .cfg_write(cfg_write_port[2]),
    .cfg_addr(cfg_addr_port[2]),
    .cfg_wdata(cfg_wdata_port[2]),
    .sts_valid(sts_valid_branch[2]),
    .sts_rdata(sts_rdata_branch[2])
  );

  bdc_branch u_branch3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .tuner_valid(tuner_valid_port[3]),
    .tuner_i(tuner_i_port[3]),
    .tuner_q(tuner_q_port[3]),
    .prof_ready(prof_ready_branch[3]),
    .prof_symbol(prof_symbol_branch[3]),
    .prof_go(prof_go_port[3]),
    .prof_valid(prof_valid_branch[3]),
    .prof_data(prof_data_branch[3]),
    .det_valid(det_valid_branch[3]),
    .det_start(det_start_branch[3]),
    .det_metric(det_metric_branch[3]),
    .est_valid(est_valid_branch[3]),
    .est_weight(est_weight_branch[3]),
    .est_delay(est_delay_branch[3]),
    .win_load(win_load_port[3]),
    .win_offset(win_offset_port[3]),
    .cfg_valid(cfg_valid_port[3]),
    .cfg_write(cfg_write_port[3]),
    .cfg_addr(cfg_addr_port[3]),
    .cfg_wdata(cfg_wdata_port[3]),
    .sts_valid(sts_valid_branch[3]),
    .sts_rdata(sts_rdata_branch[3])
  );

  // The flow stitches the top's own scan chains onto bits 3:0.
  assign scan_out[3:0] = 4'b0;

  bdc_link u_link (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ctl_in_valid(ctl_in_valid),
    .ctl_in_ready(ctl_in_ready),
    .ctl_in_first(ctl_in_first),
    .ctl_in_last(ctl_in_last),
    .ctl_in_data(ctl_in_data),
    .ctl_out_valid(ctl_out_valid),
    .ctl_out_ready(ctl_out_ready),
    .ctl_out_first(ctl_out_first),
    .ctl_out_last(ctl_out_last),
    .ctl_out_data(ctl_out_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .sts_valid(sts_valid),
    .sts_rdata(sts_rdata),
    .est_valid(est_valid),
    .est_weight(est_weight),
    .est_delay(est_delay),
    .det_valid(det_valid),
    .det_start(det_start),
    .det_metric(det_metric),
    .offset_load(offset_load),
    .offset_value(offset_value),
    .win_load(win_load),
    .win_offset(win_offset),
    .result_valid(result_valid),
    .result_packet(result_packet),
    .result_bin(result_bin),
    .result_data(res_data),
    .enable(enable),
    .auto_offsets(auto_offsets),
    .result_packets(result_packets),
    .peak_threshold(peak_threshold),
    .go_timeout(go_timeout),
    .signal_bits(signal_bits),
    .win_guard(win_guard),
    .weight(weight_held)
  );

  bdc_lockstep u_lockstep (
    .clk(clk),
    .rst_n(rst_sync_n),
    .prof_ready(prof_ready),
    .prof_symbol(prof_symbol),
    .det_valid(det_valid),
    .enable(enable),
    .go_timeout(go_timeout),
    .est_weight(weight_held),
    .peak_threshold(peak_threshold),
    .signal_bits(signal_bits),
    .result_packets(result_packets),
    .prof_go(prof_go),
    .weight(weight),
    .group_symbol(group_symbol),
    .group_discard(group_discard),
    .group_threshold(group_threshold),
    .group_signal_bits(group_signal_bits),
    .group_packets(group_packets)
  );

  bdc_combiner u_combiner (
    .clk(clk),
    .rst_n(rst_sync_n),
    .prof_valid(prof_valid),
    .prof_data(prof_data),
    .weight(weight),
    .sum_valid(sum_valid),
    .sum(sum)
  );

  bdc_peak u_peak (
    .clk(clk),
    .rst_n(rst_sync_n),
    .sum_valid(sum_valid),
    .sum(sum),
    .threshold(group_threshold),
    .done(peak_done),
    .pass(peak_pass),
    .bin(peak_bin)
  );

  bdc_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .peak_done(peak_done),
    .peak_pass(peak_pass),
    .peak_bin(peak_bin),
    .group_symbol(group_symbol),
    .group_discard(group_discard),
    .group_signal_bits(group_signal_bits),
    .group_packets(group_packets),
    .res_valid(res_valid),
    .res_data(res_data),
    .result_valid(result_valid),
    .result_packet(result_packet),
    .result_bin(result_bin),
    .auto_offsets(auto_offsets),
    .win_guard(win_guard),
    .est_valid(est_valid),
    .est_delay(est_delay),
    .win_offset(win_offset),
    .offset_load(offset_load),
    .offset_value(offset_value)
  );

endmodule
