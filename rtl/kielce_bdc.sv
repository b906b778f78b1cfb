// Kielce-BDC top: four branch partitions, their slices, the sum chain and the control link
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
  logic [3:0]                             tuner_valid_port;
  logic [3:0][SAMPLE_BITS-1:0]            tuner_i_port;
  logic [3:0][SAMPLE_BITS-1:0]            tuner_q_port;

  // branch ports, driven by the slices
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
  logic [3:0][DET_METRIC_BITS-1:0]        det_metric_branch;
  logic [3:0]                             est_valid_branch;
  logic [3:0][EST_WEIGHT_BITS-1:0]        est_weight_branch;
  logic [3:0][EST_DELAY_BITS-1:0]         est_delay_branch;
  logic [3:0]                             sts_valid_branch;
  logic [3:0][31:0]                       sts_rdata_branch;

  // request path, link to hops to slices
  logic                                   request_valid;
  logic                                   request_write;
  logic [1:0]                             request_branch;
  logic [3:0]                             request_addr;
  logic [9:0]                             request_data;
  logic [1:0]                             slice_request_valid;
  logic [1:0]                             slice_request_write;
  logic [1:0][1:0]                        slice_request_branch;
  logic [1:0][3:0]                        slice_request_addr;
  logic [1:0][9:0]                        slice_request_data;

  // response path, slices to hops to link
  logic [3:0]                             slice_response_valid;
  logic [3:0][31:0]                       slice_response_data;
  logic [1:0]                             hop_response_valid;
  logic [1:0][31:0]                       hop_response_data;
  logic                                   response_valid;
  logic [31:0]                            response_data;

  // lockstep events and prof_go
  logic [3:0]                             slice_prof_ready;
  logic [3:0][SYMBOL_BITS-1:0]            slice_prof_symbol;
  logic [3:0]                             slice_det_valid;
  logic [3:0]                             prof_ready;
  logic [3:0][SYMBOL_BITS-1:0]            prof_symbol;
  logic [3:0]                             det_valid;
  logic                                   prof_go;
  logic                                   group_partial;
  logic [3:0]                             prof_group;
  logic [3:0]                             prof_stream;
  logic [1:0]                             slice_go;
  logic [3:0]                             slice_go_member;
  logic [3:0]                             slice_go_stream;

  // sum chain
  logic [3:0]                             weighted_valid;
  logic [3:0][POINTS-1:0][24:0]           weighted;
  logic [1:0]                             pair_valid;
  logic [1:0][POINTS-1:0][25:0]           pair;
  logic                                   sum_valid;
  logic [POINTS-1:0][26:0]                sum;
  logic [POINTS-1:0][30:0]                peak_sum;

  // middle
  logic [3:0]                             enable;
  logic                                   result_packets;
  logic [7:0]                             peak_threshold;
  logic [15:0]                            go_timeout;
  logic [3:0]                             signal_bits;
  logic [SYMBOL_BITS-1:0]                 group_symbol;
  logic                                   group_discard;
  logic [7:0]                             group_threshold;
  logic [3:0]                             group_signal_bits;
  logic                                   group_packets;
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

  // tuner port registers, at the south edge
  assign tuner_valid = {tuner3_valid, tuner2_valid, tuner1_valid, tuner0_valid};
  assign tuner_i = {tuner3_i, tuner2_i, tuner1_i, tuner0_i};
  assign tuner_q = {tuner3_q, tuner2_q, tuner1_q, tuner0_q};

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tuner_valid_port <= '0;
    end else begin
      tuner_valid_port <= tuner_valid;
    end
  end

  // The branch takes a sample only with its valid.
  for (genvar k = 0; k < 4; k++) begin : g_tuner
    logic sample_clk;

    clock_gate u_sample_gate (
      .clk(clk),
      .enable(tuner_valid[k]),
      .test_enable(scan_en),
      .gated_clk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      tuner_i_port[k] <= tuner_i[k];
      tuner_q_port[k] <= tuner_q[k];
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

  // slices, one above each branch
  bdc_branch_slice #(
    .BRANCH(0)
  ) u_slice0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .request_valid(slice_request_valid[0]),
    .request_write(slice_request_write[0]),
    .request_branch(slice_request_branch[0]),
    .request_addr(slice_request_addr[0]),
    .request_data(slice_request_data[0]),
    .response_valid(slice_response_valid[0]),
    .response_data(slice_response_data[0]),
    .go(slice_go[0]),
    .go_member(slice_go_member[0]),
    .go_stream(slice_go_stream[0]),
    .prof_ready(slice_prof_ready[0]),
    .prof_symbol(slice_prof_symbol[0]),
    .det_valid(slice_det_valid[0]),
    .weighted_valid(weighted_valid[0]),
    .weighted(weighted[0]),
    .branch_prof_go(prof_go_port[0]),
    .branch_win_load(win_load_port[0]),
    .branch_win_offset(win_offset_port[0]),
    .branch_cfg_valid(cfg_valid_port[0]),
    .branch_cfg_write(cfg_write_port[0]),
    .branch_cfg_addr(cfg_addr_port[0]),
    .branch_cfg_wdata(cfg_wdata_port[0]),
    .branch_prof_ready(prof_ready_branch[0]),
    .branch_prof_symbol(prof_symbol_branch[0]),
    .branch_prof_valid(prof_valid_branch[0]),
    .branch_prof_data(prof_data_branch[0]),
    .branch_det_valid(det_valid_branch[0]),
    .branch_det_start(det_start_branch[0]),
    .branch_det_metric(det_metric_branch[0]),
    .branch_est_valid(est_valid_branch[0]),
    .branch_est_weight(est_weight_branch[0]),
    .branch_est_delay(est_delay_branch[0]),
    .branch_sts_valid(sts_valid_branch[0]),
    .branch_sts_rdata(sts_rdata_branch[0])
  );

  bdc_branch_slice #(
    .BRANCH(1)
  ) u_slice1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .request_valid(slice_request_valid[0]),
    .request_write(slice_request_write[0]),
    .request_branch(slice_request_branch[0]),
    .request_addr(slice_request_addr[0]),
    .request_data(slice_request_data[0]),
    .response_valid(slice_response_valid[1]),
    .response_data(slice_response_data[1]),
    .go(slice_go[0]),
    .go_member(slice_go_member[1]),
    .go_stream(slice_go_stream[1]),
    .prof_ready(slice_prof_ready[1]),
    .prof_symbol(slice_prof_symbol[1]),
    .det_valid(slice_det_valid[1]),
    .weighted_valid(weighted_valid[1]),
    .weighted(weighted[1]),
    .branch_prof_go(prof_go_port[1]),
    .branch_win_load(win_load_port[1]),
    .branch_win_offset(win_offset_port[1]),
    .branch_cfg_valid(cfg_valid_port[1]),
    .branch_cfg_write(cfg_write_port[1]),
    .branch_cfg_addr(cfg_addr_port[1]),
    .branch_cfg_wdata(cfg_wdata_port[1]),
    .branch_prof_ready(prof_ready_branch[1]),
    .branch_prof_symbol(prof_symbol_branch[1]),
    .branch_prof_valid(prof_valid_branch[1]),
    .branch_prof_data(prof_data_branch[1]),
    .branch_det_valid(det_valid_branch[1]),
    .branch_det_start(det_start_branch[1]),
    .branch_det_metric(det_metric_branch[1]),
    .branch_est_valid(est_valid_branch[1]),
    .branch_est_weight(est_weight_branch[1]),
    .branch_est_delay(est_delay_branch[1]),
    .branch_sts_valid(sts_valid_branch[1]),
    .branch_sts_rdata(sts_rdata_branch[1])
  );

  bdc_branch_slice #(
    .BRANCH(2)
  ) u_slice2 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .request_valid(slice_request_valid[1]),
    .request_write(slice_request_write[1]),
    .request_branch(slice_request_branch[1]),
    .request_addr(slice_request_addr[1]),
    .request_data(slice_request_data[1]),
    .response_valid(slice_response_valid[2]),
    .response_data(slice_response_data[2]),
    .go(slice_go[1]),
    .go_member(slice_go_member[2]),
    .go_stream(slice_go_stream[2]),
    .prof_ready(slice_prof_ready[2]),
    .prof_symbol(slice_prof_symbol[2]),
    .det_valid(slice_det_valid[2]),
    .weighted_valid(weighted_valid[2]),
    .weighted(weighted[2]),
    .branch_prof_go(prof_go_port[2]),
    .branch_win_load(win_load_port[2]),
    .branch_win_offset(win_offset_port[2]),
    .branch_cfg_valid(cfg_valid_port[2]),
    .branch_cfg_write(cfg_write_port[2]),
    .branch_cfg_addr(cfg_addr_port[2]),
    .branch_cfg_wdata(cfg_wdata_port[2]),
    .branch_prof_ready(prof_ready_branch[2]),
    .branch_prof_symbol(prof_symbol_branch[2]),
    .branch_prof_valid(prof_valid_branch[2]),
    .branch_prof_data(prof_data_branch[2]),
    .branch_det_valid(det_valid_branch[2]),
    .branch_det_start(det_start_branch[2]),
    .branch_det_metric(det_metric_branch[2]),
    .branch_est_valid(est_valid_branch[2]),
    .branch_est_weight(est_weight_branch[2]),
    .branch_est_delay(est_delay_branch[2]),
    .branch_sts_valid(sts_valid_branch[2]),
    .branch_sts_rdata(sts_rdata_branch[2])
  );

  bdc_branch_slice #(
    .BRANCH(3)
  ) u_slice3 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .request_valid(slice_request_valid[1]),
    .request_write(slice_request_write[1]),
    .request_branch(slice_request_branch[1]),
    .request_addr(slice_request_addr[1]),
    .request_data(slice_request_data[1]),
    .response_valid(slice_response_valid[3]),
    .response_data(slice_response_data[3]),
    .go(slice_go[1]),
    .go_member(slice_go_member[3]),
    .go_stream(slice_go_stream[3]),
    .prof_ready(slice_prof_ready[3]),
    .prof_symbol(slice_prof_symbol[3]),
    .det_valid(slice_det_valid[3]),
    .weighted_valid(weighted_valid[3]),
    .weighted(weighted[3]),
    .branch_prof_go(prof_go_port[3]),
    .branch_win_load(win_load_port[3]),
    .branch_win_offset(win_offset_port[3]),
    .branch_cfg_valid(cfg_valid_port[3]),
    .branch_cfg_write(cfg_write_port[3]),
    .branch_cfg_addr(cfg_addr_port[3]),
    .branch_cfg_wdata(cfg_wdata_port[3]),
    .branch_prof_ready(prof_ready_branch[3]),
    .branch_prof_symbol(prof_symbol_branch[3]),
    .branch_prof_valid(prof_valid_branch[3]),
    .branch_prof_data(prof_data_branch[3]),
    .branch_det_valid(det_valid_branch[3]),
    .branch_det_start(det_start_branch[3]),
    .branch_det_metric(det_metric_branch[3]),
    .branch_est_valid(est_valid_branch[3]),
    .branch_est_weight(est_weight_branch[3]),
    .branch_est_delay(est_delay_branch[3]),
    .branch_sts_valid(sts_valid_branch[3]),
    .branch_sts_rdata(sts_rdata_branch[3])
  );

  // hops above the channels between branches 0 and 1 and between 2 and 3
  bdc_hop u_hop_west (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_branch(request_branch),
    .request_addr(request_addr),
    .request_data(request_data),
    .slice_request_valid(slice_request_valid[0]),
    .slice_request_write(slice_request_write[0]),
    .slice_request_branch(slice_request_branch[0]),
    .slice_request_addr(slice_request_addr[0]),
    .slice_request_data(slice_request_data[0]),
    .slice_response_valid(slice_response_valid[1:0]),
    .slice_response_data(slice_response_data[1:0]),
    .response_valid(hop_response_valid[0]),
    .response_data(hop_response_data[0]),
    .go(prof_go),
    .go_member(prof_group[1:0]),
    .go_stream(prof_stream[1:0]),
    .slice_go(slice_go[0]),
    .slice_go_member(slice_go_member[1:0]),
    .slice_go_stream(slice_go_stream[1:0]),
    .slice_prof_ready(slice_prof_ready[1:0]),
    .slice_prof_symbol(slice_prof_symbol[1:0]),
    .slice_det_valid(slice_det_valid[1:0]),
    .prof_ready(prof_ready[1:0]),
    .prof_symbol(prof_symbol[1:0]),
    .det_valid(det_valid[1:0])
  );

  bdc_hop u_hop_east (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_branch(request_branch),
    .request_addr(request_addr),
    .request_data(request_data),
    .slice_request_valid(slice_request_valid[1]),
    .slice_request_write(slice_request_write[1]),
    .slice_request_branch(slice_request_branch[1]),
    .slice_request_addr(slice_request_addr[1]),
    .slice_request_data(slice_request_data[1]),
    .slice_response_valid(slice_response_valid[3:2]),
    .slice_response_data(slice_response_data[3:2]),
    .response_valid(hop_response_valid[1]),
    .response_data(hop_response_data[1]),
    .go(prof_go),
    .go_member(prof_group[3:2]),
    .go_stream(prof_stream[3:2]),
    .slice_go(slice_go[1]),
    .slice_go_member(slice_go_member[3:2]),
    .slice_go_stream(slice_go_stream[3:2]),
    .slice_prof_ready(slice_prof_ready[3:2]),
    .slice_prof_symbol(slice_prof_symbol[3:2]),
    .slice_det_valid(slice_det_valid[3:2]),
    .prof_ready(prof_ready[3:2]),
    .prof_symbol(prof_symbol[3:2]),
    .det_valid(det_valid[3:2])
  );

  // responses of both hops, at most one at a time
  assign response_valid = |hop_response_valid;
  assign response_data = hop_response_data[0] | hop_response_data[1];

  // sum chain: pair sums above the channels (stage 4), final sum in the middle (stage 5)
  bdc_pair_sum #(
    .IN_BITS(25)
  ) u_pair_west (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(weighted_valid[1:0]),
    .in_data(weighted[1:0]),
    .sum_valid(pair_valid[0]),
    .sum(pair[0])
  );

  bdc_pair_sum #(
    .IN_BITS(25)
  ) u_pair_east (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(weighted_valid[3:2]),
    .in_data(weighted[3:2]),
    .sum_valid(pair_valid[1]),
    .sum(pair[1])
  );

  bdc_pair_sum #(
    .IN_BITS(26)
  ) u_sum (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .in_valid(pair_valid),
    .in_data(pair),
    .sum_valid(sum_valid),
    .sum(sum)
  );

  // middle: link, lockstep, peak search and decoder
  bdc_link u_link (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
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
    .request_valid(request_valid),
    .request_write(request_write),
    .request_branch(request_branch),
    .request_addr(request_addr),
    .request_data(request_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .result_valid(result_valid),
    .result_packet(result_packet),
    .result_bin(result_bin),
    .result_data(res_data),
    .enable(enable),
    .result_packets(result_packets),
    .peak_threshold(peak_threshold),
    .go_timeout(go_timeout),
    .signal_bits(signal_bits),
    .group_partial(group_partial)
  );

  bdc_lockstep u_lockstep (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .prof_ready(prof_ready),
    .prof_symbol(prof_symbol),
    .det_valid(det_valid),
    .enable(enable),
    .go_timeout(go_timeout),
    .peak_threshold(peak_threshold),
    .signal_bits(signal_bits),
    .result_packets(result_packets),
    .prof_go(prof_go),
    .group_partial(group_partial),
    .prof_group(prof_group),
    .prof_stream(prof_stream),
    .group_symbol(group_symbol),
    .group_discard(group_discard),
    .group_threshold(group_threshold),
    .group_signal_bits(group_signal_bits),
    .group_packets(group_packets)
  );

  // The peak search keeps its 31-bit input, which the probes of the profile
  // path read.
  always_comb begin
    for (int p = 0; p < POINTS; p++) begin
      peak_sum[p] = 31'(sum[p]);
    end
  end

  bdc_peak u_peak (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum(peak_sum),
    .threshold(group_threshold),
    .done(peak_done),
    .pass(peak_pass),
    .bin(peak_bin)
  );

  bdc_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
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
    .result_bin(result_bin)
  );

endmodule
