// Branch partition: port registers, the branch reset register and the five branch units
module bdc_branch (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                          scan_out,

  input  logic                                tuner_valid,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0]     tuner_i,
  input  logic [bdc_pkg::SAMPLE_BITS-1:0]     tuner_q,

  output logic                                prof_ready,
  output logic [bdc_pkg::SYMBOL_BITS-1:0]     prof_symbol,
  input  logic                                prof_go,
  output logic                                prof_valid,
  output logic [bdc_pkg::PROF_WIDTH-1:0]      prof_data,

  output logic                                det_valid,
  output logic [bdc_pkg::DET_START_BITS-1:0]  det_start,
  output logic [bdc_pkg::DET_METRIC_BITS-1:0] det_metric,

  output logic                                est_valid,
  output logic [bdc_pkg::EST_WEIGHT_BITS-1:0] est_weight,
  output logic [bdc_pkg::EST_DELAY_BITS-1:0]  est_delay,

  input  logic                                win_load,
  input  logic [bdc_pkg::WIN_BITS-1:0]        win_offset,

  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [bdc_pkg::CFG_ADDR_BITS-1:0]   cfg_addr,
  input  logic [7:0]                          cfg_wdata,
  output logic                                sts_valid,
  output logic [31:0]                         sts_rdata
);

  import bdc_pkg::*;

  // The layout flow stitches the chains and drives scan_out from them.
  assign scan_out = 4'd0;

  // Branch reset, registered once. Test mode takes the port reset instead so
  // that the register, itself a scan flop, cannot reset the chains in shift.
  logic reset_hold;
  logic branch_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b0;
    end else begin
      reset_hold <= 1'b1;
    end
  end

  assign branch_rst_n = test_mode ? rst_n : reset_hold;

  // Input registers. win_load and win_offset go straight to the sequencer's
  // offset register.
  logic        tuner_valid_q;
  logic [19:0] tuner_sample_q;
  logic        prof_go_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [2:0]  cfg_addr_q;
  logic [7:0]  cfg_wdata_q;
  logic        sample_clk;

  always_ff @(posedge clk or negedge branch_rst_n) begin
    if (!branch_rst_n) begin
      tuner_valid_q <= 1'b0;
      prof_go_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      tuner_valid_q <= tuner_valid;
      prof_go_q <= prof_go;
      cfg_valid_q <= cfg_valid;
    end
  end

  // The ring takes a sample only with tuner_valid_q, so the sample register
  // loads only with the port's valid.
  clock_gate u_sample_gate (
    .clk(clk),
    .enable(tuner_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    tuner_sample_q <= {tuner_i, tuner_q};
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // ring
  logic [11:0]  write_pos;
  logic         run_start;
  logic         sample_stored;
  logic         det_read_req;
  logic [11:0]  det_read_pos;
  logic         det_read_grant;
  logic         det_read_valid;
  logic [19:0]  det_read_data;
  logic         window_start;
  logic [11:0]  window_pos;
  logic         load_valid;
  logic         load_ready;
  logic [19:0]  load_first;
  logic [19:0]  load_second;
  logic         window_done;

  branch_ring u_ring (
    .clk(clk),
    .rst_n(branch_rst_n),
    .scan_en(scan_en),
    .sample_valid(tuner_valid_q),
    .sample_data(tuner_sample_q),
    .write_pos(write_pos),
    .run_start(run_start),
    .sample_stored(sample_stored),
    .det_read_req(det_read_req),
    .det_read_pos(det_read_pos),
    .det_read_grant(det_read_grant),
    .det_read_valid(det_read_valid),
    .det_read_data(det_read_data),
    .window_start(window_start),
    .window_pos(window_pos),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_first(load_first),
    .load_second(load_second),
    .window_done(window_done)
  );

  // detector
  logic         arm;
  logic [7:0]   threshold;
  logic         detect_valid;
  logic         detect_reject;

  // The detector's start and metric and the search's delay are reset
  // registers that hold from their strobe to the next search, so they drive
  // their ports directly.

  branch_detector u_detector (
    .clk(clk),
    .rst_n(branch_rst_n),
    .scan_en(scan_en),
    .sample_valid(tuner_valid_q),
    .sample_data(tuner_sample_q),
    .write_pos(write_pos),
    .run_start(run_start),
    .arm(arm),
    .threshold(threshold),
    .det_read_req(det_read_req),
    .det_read_pos(det_read_pos),
    .det_read_grant(det_read_grant),
    .det_read_valid(det_read_valid),
    .det_read_data(det_read_data),
    .det_valid(detect_valid),
    .det_start(det_start),
    .det_metric(det_metric),
    .det_reject(detect_reject)
  );

  // transform
  logic         op_start;
  logic [2:0]   op_code;
  logic         op_busy;
  logic         op_done;
  logic         carrier_valid;
  logic         carrier_ready;
  logic         carrier_high;
  logic         product_valid;
  logic         product_ready;
  logic [1:0]   product_lane;
  logic         product_end;
  logic [31:0]  product_data;
  logic         stream_valid;
  logic [POINTS*2*STREAM_BITS-1:0] stream_data;

  branch_transform u_transform (
    .clk(clk),
    .rst_n(branch_rst_n),
    .scan_en(scan_en),
    .op_start(op_start),
    .op_code(op_code),
    .op_busy(op_busy),
    .op_done(op_done),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_first(load_first),
    .load_second(load_second),
    .carrier_valid(carrier_valid),
    .carrier_ready(carrier_ready),
    .carrier_high(carrier_high),
    .product_valid(product_valid),
    .product_ready(product_ready),
    .product_lane(product_lane),
    .product_end(product_end),
    .product_data(product_data),
    .stream_valid(stream_valid),
    .stream_data(stream_data)
  );

  // reference unit
  logic         pass_start;
  logic [3:0]   symbol_index;
  logic         scan_start;
  logic         scan_second;
  logic         pass_done;
  logic         estimate_valid;
  logic [7:0]   estimate_weight;

  branch_reference u_reference (
    .clk(clk),
    .rst_n(branch_rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .symbol_index(symbol_index),
    .scan_start(scan_start),
    .scan_second(scan_second),
    .carrier_valid(carrier_valid),
    .carrier_ready(carrier_ready),
    .carrier_high(carrier_high),
    .product_valid(product_valid),
    .product_ready(product_ready),
    .product_lane(product_lane),
    .product_end(product_end),
    .product_data(product_data),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .pass_done(pass_done),
    .est_valid(estimate_valid),
    .est_weight(estimate_weight),
    .est_delay(est_delay)
  );

  // sequencer and registers
  logic         profile_ready;
  logic [3:0]   profile_symbol;
  logic         profile_valid;
  logic         profile_select;
  logic         status_valid;
  logic [31:0]  status_data;

  branch_control u_control (
    .clk(clk),
    .rst_n(branch_rst_n),
    .run_start(run_start),
    .sample_stored(sample_stored),
    .write_pos(write_pos),
    .window_start(window_start),
    .window_pos(window_pos),
    .window_done(window_done),
    .arm(arm),
    .threshold(threshold),
    .det_valid(detect_valid),
    .det_start(det_start),
    .det_reject(detect_reject),
    .op_start(op_start),
    .op_code(op_code),
    .op_busy(op_busy),
    .op_done(op_done),
    .pass_start(pass_start),
    .symbol_index(symbol_index),
    .scan_start(scan_start),
    .scan_second(scan_second),
    .pass_done(pass_done),
    .est_valid(estimate_valid),
    .prof_ready(profile_ready),
    .prof_symbol(profile_symbol),
    .prof_go(prof_go_q),
    .prof_valid(profile_valid),
    .prof_stream_select(profile_select),
    .cfg_valid(cfg_valid_q),
    .cfg_write(cfg_write_q),
    .cfg_addr(cfg_addr_q),
    .cfg_wdata(cfg_wdata_q),
    .sts_valid(status_valid),
    .sts_rdata(status_data),
    .win_load(win_load),
    .win_offset(win_offset)
  );

  // Profile points: the output register holds the 17 bits of each part, and
  // the port repeats each sign bit up to 20 bits.
  logic [POINTS*2*STREAM_BITS-1:0] profile_point;

  always_comb begin
    for (int p = 0; p < POINTS; p++) begin
      prof_data[2*PROF_BITS*p+:PROF_BITS] =
        PROF_BITS'($signed(profile_point[2*STREAM_BITS*p+:STREAM_BITS]));
      prof_data[2*PROF_BITS*p+PROF_BITS+:PROF_BITS] =
        PROF_BITS'($signed(profile_point[2*STREAM_BITS*p+STREAM_BITS+:STREAM_BITS]));
    end
  end

  // output registers
  always_ff @(posedge clk or negedge branch_rst_n) begin
    if (!branch_rst_n) begin
      prof_ready <= 1'b0;
      prof_symbol <= '0;
      prof_valid <= 1'b0;
      det_valid <= 1'b0;
      est_valid <= 1'b0;
      est_weight <= '0;
      sts_valid <= 1'b0;
      sts_rdata <= '0;
    end else begin
      prof_ready <= profile_ready;
      prof_symbol <= profile_symbol;
      prof_valid <= profile_valid;
      det_valid <= detect_valid;
      est_valid <= estimate_valid;
      est_weight <= estimate_weight;
      sts_valid <= status_valid;
      sts_rdata <= status_data;
    end
  end

  // The profile point loads while the stream is valid and once after it,
  // which clears it, and holds its zero between profiles. The gate also opens
  // during the reset, since a simulation that starts in reset sees no falling
  // edge.
  logic profile_clk;

  clock_gate u_profile_gate (
    .clk(clk),
    .enable(profile_valid | prof_valid | ~branch_rst_n),
    .test_enable(scan_en),
    .gated_clk(profile_clk)
  );

  always_ff @(posedge profile_clk or negedge branch_rst_n) begin
    if (!branch_rst_n) begin
      profile_point <= '0;
    end else begin
      profile_point <= (profile_valid && profile_select) ? stream_data : '0;
    end
  end

endmodule
