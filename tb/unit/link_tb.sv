// Unit bench of the control link with its hops and slices, and stand-in branches

module link_tb;

  import bdc_pkg::*;

  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd2;
  localparam logic [3:0] TYPE_RESPONSE = 4'd9;
  localparam logic [3:0] TYPE_RESULT = 4'd10;
  localparam logic [3:0] TYPE_ERROR = 4'd14;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_in_valid = 1'b0;
  logic         ctl_in_ready;
  logic         ctl_in_first = 1'b0;
  logic         ctl_in_last = 1'b0;
  logic [31:0]  ctl_in_data = '0;
  logic         ctl_out_valid;
  logic         ctl_out_ready = 1'b1;
  logic         ctl_out_first;
  logic         ctl_out_last;
  logic [31:0]  ctl_out_data;
  logic         request_valid;
  logic         request_write;
  logic [1:0]   request_branch;
  logic [3:0]   request_addr;
  logic [9:0]   request_data;
  logic [1:0]   slice_request_valid;
  logic [1:0]   slice_request_write;
  logic [1:0][1:0] slice_request_branch;
  logic [1:0][3:0] slice_request_addr;
  logic [1:0][9:0] slice_request_data;
  logic [3:0]   slice_response_valid;
  logic [3:0][31:0] slice_response_data;
  logic [1:0]   hop_response_valid;
  logic [1:0][31:0] hop_response_data;
  logic [3:0]   est_valid = '0;
  logic [3:0][7:0]  est_weight = '0;
  logic [3:0][10:0] est_delay = '0;
  logic [3:0]   det_valid = '0;
  logic [3:0][11:0] det_start = '0;
  logic [3:0][15:0] det_metric = '0;
  logic [3:0]   win_load;
  logic [3:0][9:0]  win_offset;
  logic         result_valid = 1'b0;
  logic         result_packet = 1'b0;
  logic [10:0]  result_bin = '0;
  logic [14:0]  result_data = '0;
  logic [3:0]   enable;
  logic         result_packets;
  logic [7:0]   peak_threshold;
  logic [15:0]  go_timeout;
  logic [3:0]   signal_bits;

  always #4 clk = ~clk;

  bdc_link dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .response_valid(|hop_response_valid),
    .response_data(hop_response_data[0] | hop_response_data[1]),
    .result_valid(result_valid),
    .result_packet(result_packet),
    .result_bin(result_bin),
    .result_data(result_data),
    .enable(enable),
    .result_packets(result_packets),
    .peak_threshold(peak_threshold),
    .go_timeout(go_timeout),
    .signal_bits(signal_bits)
  );

  // one hop for branches 0 and 1, one for 2 and 3
  for (genvar h = 0; h < 2; h++) begin : g_hop
    logic [1:0]   prof_ready;
    logic [1:0][3:0] prof_symbol;
    logic [1:0]   hop_det_valid;
    logic         go;
    logic [1:0]   go_member;

    bdc_hop u_hop (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .request_valid(request_valid),
      .request_write(request_write),
      .request_branch(request_branch),
      .request_addr(request_addr),
      .request_data(request_data),
      .slice_request_valid(slice_request_valid[h]),
      .slice_request_write(slice_request_write[h]),
      .slice_request_branch(slice_request_branch[h]),
      .slice_request_addr(slice_request_addr[h]),
      .slice_request_data(slice_request_data[h]),
      .slice_response_valid(slice_response_valid[2*h+:2]),
      .slice_response_data(slice_response_data[2*h+:2]),
      .response_valid(hop_response_valid[h]),
      .response_data(hop_response_data[h]),
      .go(1'b0),
      .go_member(2'b00),
      .slice_go(go),
      .slice_go_member(go_member),
      .slice_prof_ready(2'b00),
      .slice_prof_symbol('0),
      .slice_det_valid(2'b00),
      .prof_ready(prof_ready),
      .prof_symbol(prof_symbol),
      .det_valid(hop_det_valid)
    );
  end

  // Each slice takes its estimates and sync starts from the bench, and its
  // register port from a stand-in branch.
  for (genvar k = 0; k < 4; k++) begin : g_branch
    logic [3:0]   scan_out;
    logic         prof_ready;
    logic [3:0]   prof_symbol;
    logic         prof_valid;
    logic [159:0] prof_data;
    logic         branch_det_valid;
    logic [11:0]  branch_det_start;
    logic [15:0]  branch_det_metric;
    logic         branch_est_valid;
    logic [7:0]   branch_est_weight;
    logic [10:0]  branch_est_delay;
    logic         cfg_valid;
    logic         cfg_write;
    logic [2:0]   cfg_addr;
    logic [7:0]   cfg_wdata;
    logic         sts_valid;
    logic [31:0]  sts_rdata;
    logic         prof_go;
    logic         slice_prof_ready;
    logic [3:0]   slice_prof_symbol;
    logic         slice_det_valid;
    logic         weighted_valid;
    logic [POINTS-1:0][24:0] weighted;

    bdc_branch_slice #(
      .BRANCH(k)
    ) u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .request_valid(slice_request_valid[k / 2]),
      .request_write(slice_request_write[k / 2]),
      .request_branch(slice_request_branch[k / 2]),
      .request_addr(slice_request_addr[k / 2]),
      .request_data(slice_request_data[k / 2]),
      .response_valid(slice_response_valid[k]),
      .response_data(slice_response_data[k]),
      .go(1'b0),
      .go_member(1'b0),
      .prof_ready(slice_prof_ready),
      .prof_symbol(slice_prof_symbol),
      .det_valid(slice_det_valid),
      .weighted_valid(weighted_valid),
      .weighted(weighted),
      .branch_prof_go(prof_go),
      .branch_win_load(win_load[k]),
      .branch_win_offset(win_offset[k]),
      .branch_cfg_valid(cfg_valid),
      .branch_cfg_write(cfg_write),
      .branch_cfg_addr(cfg_addr),
      .branch_cfg_wdata(cfg_wdata),
      .branch_prof_ready(1'b0),
      .branch_prof_symbol(4'd0),
      .branch_prof_valid(1'b0),
      .branch_prof_data('0),
      .branch_det_valid(det_valid[k]),
      .branch_det_start(det_start[k]),
      .branch_det_metric(det_metric[k]),
      .branch_est_valid(est_valid[k]),
      .branch_est_weight(est_weight[k]),
      .branch_est_delay(est_delay[k]),
      .branch_sts_valid(sts_valid),
      .branch_sts_rdata(sts_rdata)
    );

    bdc_branch u_branch (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(4'b0),
      .scan_out(scan_out),
      .tuner_valid(1'b0),
      .tuner_i(10'd0),
      .tuner_q(10'd0),
      .prof_ready(prof_ready),
      .prof_symbol(prof_symbol),
      .prof_go(prof_go),
      .prof_valid(prof_valid),
      .prof_data(prof_data),
      .det_valid(branch_det_valid),
      .det_start(branch_det_start),
      .det_metric(branch_det_metric),
      .est_valid(branch_est_valid),
      .est_weight(branch_est_weight),
      .est_delay(branch_est_delay),
      .win_load(win_load[k]),
      .win_offset(win_offset[k]),
      .cfg_valid(cfg_valid),
      .cfg_write(cfg_write),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .sts_valid(sts_valid),
      .sts_rdata(sts_rdata)
    );
  end

  // the automatic offset settings that every slice copies from the link's writes
  function automatic logic slices_hold(input logic auto_offsets, input logic [7:0] win_guard);
    return g_branch[0].u_slice.auto_offsets == auto_offsets && g_branch[0].u_slice.win_guard == win_guard
        && g_branch[1].u_slice.auto_offsets == auto_offsets && g_branch[1].u_slice.win_guard == win_guard
        && g_branch[2].u_slice.auto_offsets == auto_offsets && g_branch[2].u_slice.win_guard == win_guard
        && g_branch[3].u_slice.auto_offsets == auto_offsets && g_branch[3].u_slice.win_guard == win_guard;
  endfunction

  // bench state
  int           cycle = 0;
  int           failures = 0;
  int           out_mode = 0;
  int           gap_percent = 0;
  logic         send_first[$];
  logic         send_last[$];
  logic [31:0]  send_data[$];
  int           accept_cycle[$];
  logic [31:0]  out_words[$];
  int           out_lengths[$];
  int           out_end_cycle[$];
  int           partial = 0;
  int           last_end_cycle = 0;
  logic [3:0]   win_load_seen = '0;
  logic [3:0][9:0] win_value_seen = '0;
  int           win_load_cycle [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output readiness
  always @(posedge clk) begin
    case (out_mode)
      0: ctl_out_ready <= 1'b1;
      1: ctl_out_ready <= ($urandom % 100) < 60;
      default: ctl_out_ready <= 1'b0;
    endcase
  end

  // driver: one word at a time from the send queue
  always @(posedge clk) begin
    logic free;
    free = !ctl_in_valid;
    if (ctl_in_valid && ctl_in_ready) begin
      accept_cycle.push_back(cycle);
      void'(send_first.pop_front());
      void'(send_last.pop_front());
      void'(send_data.pop_front());
      free = 1'b1;
    end
    if (free) begin
      if (send_data.size() > 0 && ($urandom % 100) >= gap_percent) begin
        ctl_in_valid <= 1'b1;
        ctl_in_first <= send_first[0];
        ctl_in_last <= send_last[0];
        ctl_in_data <= send_data[0];
      end else begin
        ctl_in_valid <= 1'b0;
      end
    end
  end

  // monitor: packets out, handshake rules
  logic         held_valid = 1'b0;
  logic [33:0]  held_word = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (cycle > 0 && {ctl_out_valid, ctl_in_ready, ctl_out_first, ctl_out_last, ctl_out_data} !== '0) begin
        $error("outputs not 0 during reset");
        failures++;
      end
      if (partial != 0) begin
        repeat (partial) void'(out_words.pop_back());
        partial = 0;
      end
      held_valid = 1'b0;
    end else begin
      if (held_valid && !ctl_out_valid) begin
        $error("ctl_out_valid withdrawn before the word moved");
        failures++;
      end
      if (held_valid && ctl_out_valid && {ctl_out_first, ctl_out_last, ctl_out_data} != held_word) begin
        $error("ctl_out word changed before it moved");
        failures++;
      end
      held_valid = ctl_out_valid && !ctl_out_ready;
      held_word = {ctl_out_first, ctl_out_last, ctl_out_data};
      if (ctl_out_valid && ctl_out_ready) begin
        if (ctl_out_first != (partial == 0)) begin
          $error("ctl_out_first %0d on word %0d of a packet", ctl_out_first, partial);
          failures++;
        end
        out_words.push_back(ctl_out_data);
        partial++;
        if (ctl_out_last) begin
          out_lengths.push_back(partial);
          out_end_cycle.push_back(cycle);
          partial = 0;
        end
      end
    end
  end

  // window offset loads
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (win_load[k]) begin
        win_load_seen[k] <= 1'b1;
        win_value_seen[k] <= win_offset[k];
        win_load_cycle[k] <= cycle;
      end
    end
  end

  // cycles from a remote fetch to its response
  int           fetch_cycle = 0;
  logic         fetch_to_branch = 1'b0;
  int           remote_reads = 0;

  always @(posedge clk) begin
    if (dut.fetch_valid && dut.fetch_remote) begin
      fetch_cycle <= cycle;
      fetch_to_branch <= dut.fetch_branch;
    end
    if (dut.waiting && dut.fetch_done) begin
      if (cycle - fetch_cycle != (fetch_to_branch ? 8 : 4)) begin
        $error("response %0d cycles after the fetch of a %s register", cycle - fetch_cycle,
               fetch_to_branch ? "branch" : "slice");
        failures++;
      end
      remote_reads <= remote_reads + 1;
    end
  end

  // link writes and automatic offsets of branch 2 in the same cycle
  int           collisions = 0;

  always @(posedge clk) begin
    if (g_branch[2].u_slice.offset_write && g_branch[2].u_slice.offset_due) begin
      collisions <= collisions + 1;
    end
  end

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [3:0] tag,
                                         input logic [7:0] count, input logic [15:0] addr);
    return {kind, tag, count, addr};
  endfunction

  task automatic fail(input string message);
    $error("%s", message);
    failures++;
  endtask

  task automatic put(input logic first, input logic last, input logic [31:0] data);
    send_first.push_back(first);
    send_last.push_back(last);
    send_data.push_back(data);
  endtask

  task automatic send_write(input logic [3:0] tag, input logic [15:0] addr, input logic [31:0] data[$]);
    put(1'b1, data.size() == 0, header(TYPE_WRITE, tag, 8'(data.size()), addr));
    foreach (data[i]) begin
      put(1'b0, i == data.size() - 1, data[i]);
    end
  endtask

  task automatic send_read(input logic [3:0] tag, input logic [7:0] count, input logic [15:0] addr);
    put(1'b1, 1'b1, header(TYPE_READ, tag, count, addr));
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while (send_data.size() != 0 || ctl_in_valid) begin
      @(posedge clk);
      limit++;
      if (limit > 5000) begin
        fail("driver stuck: ctl_in_ready never came");
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_packet(input string what, input logic [31:0] words[$]);
    int limit;
    int length;
    limit = 0;
    while (out_lengths.size() == 0) begin
      @(posedge clk);
      limit++;
      if (limit > 5000) begin
        fail($sformatf("%s: no packet", what));
        return;
      end
    end
    length = out_lengths.pop_front();
    last_end_cycle = out_end_cycle.pop_front();
    if (length != words.size()) begin
      fail($sformatf("%s: packet of %0d words, expected %0d", what, length, words.size()));
    end
    for (int i = 0; i < length; i++) begin
      logic [31:0] got;
      got = out_words.pop_front();
      if (i < words.size() && got !== words[i]) begin
        fail($sformatf("%s: word %0d is %08h, expected %08h", what, i, got, words[i]));
      end
    end
  endtask

  task automatic expect_error(input string what, input logic [3:0] tag, input logic [31:0] code);
    expect_packet(what, '{header(TYPE_ERROR, tag, 8'd1, 16'd0), code});
  endtask

  task automatic expect_silence(input string what, input int count);
    wait_cycles(count);
    if (out_lengths.size() != 0 || partial != 0) begin
      fail($sformatf("%s: unexpected packet, first word %08h", what, out_words[0]));
      while (out_lengths.size() != 0) begin
        int length;
        length = out_lengths.pop_front();
        void'(out_end_cycle.pop_front());
        repeat (length) void'(out_words.pop_front());
      end
    end
  endtask

  task automatic read_check(input string what, input logic [3:0] tag, input logic [15:0] addr,
                            input logic [31:0] values[$]);
    logic [31:0] words[$];
    send_read(tag, 8'(values.size()), addr);
    words.push_back(header(TYPE_RESPONSE, tag, 8'(values.size()), addr));
    foreach (values[i]) begin
      words.push_back(values[i]);
    end
    expect_packet(what, words);
  endtask

  task automatic reset_link(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    send_first.delete();
    send_last.delete();
    send_data.delete();
    ctl_in_valid = 1'b0;
    wait_cycles(low_cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_result(input logic packet, input logic [10:0] bin, input logic [14:0] data);
    @(negedge clk);
    result_valid = 1'b1;
    result_packet = packet;
    result_bin = bin;
    result_data = data;
    @(negedge clk);
    result_valid = 1'b0;
    result_packet = 1'b0;
  endtask

  function automatic logic [31:0] result_word(input logic [10:0] bin, input logic [14:0] data);
    return {5'd0, bin, 1'b0, data};
  endfunction

  // ready must come back within four cycles of reset release
  task automatic check_ready_after_reset();
    int count;
    count = 0;
    while (!ctl_in_ready) begin
      @(posedge clk);
      count++;
      if (count > 4) begin
        fail("ctl_in_ready not up within four cycles of reset release");
        return;
      end
    end
  endtask

  initial begin
    logic [31:0] values[$];
    int accepted;
    int response_end;

    // reset and reset values
    reset_link(8);
    check_ready_after_reset();
    read_check("reset values 0x000", 4'd1, 16'h0000,
               '{32'h4B424443, 32'h3F, 32'd64, 32'd6000, 32'd8, 32'd8, 32'd0, 32'd0});
    read_check("reset values 0x010", 4'd2, 16'h0010,
               '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0});
    read_check("branch reset values", 4'd3, 16'h0130, '{32'd3, 32'd8, 32'd0, 32'd0});
    values.delete();
    read_check("empty read", 4'd4, 16'h0002, values);
    if (enable != 4'hF || !result_packets || peak_threshold != 8'd64
        || go_timeout != 16'd6000 || signal_bits != 4'd8 || !slices_hold(1'b1, 8'd8)) begin
      fail("configuration outputs differ from the reset values");
    end

    // unknown addresses read 0
    read_check("unknown 0x008", 4'd5, 16'h0008, '{0, 0, 0, 0, 0, 0, 0, 0});
    read_check("unknown 0x01C", 4'd5, 16'h001C, '{0, 0, 0, 0});
    read_check("unknown branch r8", 4'd6, 16'h0108, '{0, 0});
    read_check("unknown 0x140", 4'd7, 16'h0140, '{0});
    read_check("unknown 0xFFFF", 4'd8, 16'hFFFF, '{0, 32'h4B424443});

    // top register writes and read-back
    send_write(4'd1, 16'h0001, '{32'hFFFF_FFE5, 32'h1234_5680, 32'hABCD_1770, 32'hFFFF_FFFB, 32'h0000_0110});
    read_check("top write read-back", 4'd9, 16'h0001, '{32'h25, 32'h80, 32'h1770, 32'hB, 32'h10});
    if (enable != 4'h5 || !result_packets || peak_threshold != 8'h80
        || go_timeout != 16'h1770 || signal_bits != 4'hB || !slices_hold(1'b0, 8'h10)) begin
      fail("configuration outputs differ from the written values");
    end
    send_write(4'd2, 16'h0000, '{32'h1111_1111});
    send_write(4'd2, 16'h0006, '{32'h2222_2222, 32'h3333_3333});
    send_write(4'd2, 16'h0014, '{32'h4444_4444, 32'h5555_5555, 32'h6666_6666, 32'h7777_7777,
                                 32'h8888_8888, 32'h9999_9999, 32'hAAAA_AAAA, 32'hBBBB_BBBB});
    send_write(4'd2, 16'h0008, '{32'h1, 32'h2});
    read_check("read-only writes ignored", 4'd10, 16'h0000, '{32'h4B424443, 32'h25, 32'h80, 32'h1770, 32'hB, 32'h10, 0, 0, 0});
    read_check("estimates untouched", 4'd10, 16'h0014, '{0, 0, 0, 0, 0, 0, 0, 0});

    // window offsets
    win_load_seen = '0;
    send_write(4'd3, 16'h0011, '{32'hFFFF_FF00, 32'h0000_0155});
    drain();
    wait_cycles(4);
    if (win_load_seen != 4'b0110 || win_value_seen[1] != 10'h300 || win_value_seen[2] != 10'h155) begin
      fail($sformatf("win_load %b values %h %h", win_load_seen, win_value_seen[1], win_value_seen[2]));
    end
    // the branch's port holds the offset in the third cycle after the word is taken
    if (win_load_cycle[2] - accept_cycle[accept_cycle.size() - 1] != 3) begin
      fail($sformatf("win_load %0d cycles after the word", win_load_cycle[2] - accept_cycle[accept_cycle.size() - 1]));
    end
    read_check("window offsets", 4'd11, 16'h0010, '{0, 32'h300, 32'h155, 0});

    // branch registers
    send_write(4'd4, 16'h0100, '{32'd5, 32'd12});
    send_write(4'd4, 16'h0110, '{32'd7});
    send_write(4'd4, 16'h0121, '{32'd13, 32'hDEAD, 32'hBEEF});
    send_write(4'd4, 16'h0130, '{32'd9, 32'd10, 32'd11, 32'd12, 32'd13, 32'd14, 32'd15, 32'd16, 32'd17, 32'd18});
    read_check("branch 0", 4'd12, 16'h0100, '{32'd5, 32'd12, 32'd0, 32'd0, 0, 0, 0, 0, 0});
    read_check("branch 1", 4'd13, 16'h0110, '{32'd7, 32'd8, 0, 32'h03000000});
    read_check("branch 2", 4'd13, 16'h0120, '{32'd3, 32'd13, 0, 32'h01550000});
    read_check("branch 3", 4'd14, 16'h0130, '{32'd9, 32'd10, 0, 0, 0, 0, 0, 0, 0, 0});
    read_check("across branches", 4'd15, 16'h010E, '{0, 0, 32'd7, 32'd8});

    // back-to-back read and write of one register
    send_write(4'd1, 16'h0002, '{32'd5});
    read_check("write then read", 4'd1, 16'h0002, '{32'd5});
    send_read(4'd2, 8'd1, 16'h0002);
    send_write(4'd3, 16'h0002, '{32'd77});
    send_read(4'd4, 8'd1, 16'h0002);
    expect_packet("read before write", '{header(TYPE_RESPONSE, 4'd2, 8'd1, 16'h0002), 32'd5});
    expect_packet("read after write", '{header(TYPE_RESPONSE, 4'd4, 8'd1, 16'h0002), 32'd77});
    send_write(4'd5, 16'h0120, '{32'd6});
    send_read(4'd6, 8'd1, 16'h0120);
    send_write(4'd7, 16'h0120, '{32'd2});
    send_read(4'd8, 8'd1, 16'h0120);
    expect_packet("branch write then read", '{header(TYPE_RESPONSE, 4'd6, 8'd1, 16'h0120), 32'd6});
    expect_packet("branch read after write", '{header(TYPE_RESPONSE, 4'd8, 8'd1, 16'h0120), 32'd2});

    // short packet: the words that came are kept
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd6, 8'd3, 16'h0002));
    put(1'b0, 1'b0, 32'd33);
    put(1'b0, 1'b1, 32'd44);
    expect_error("short by last", 4'd6, 32'd1);
    read_check("short writes kept", 4'd1, 16'h0002, '{32'd33, 32'd44, 32'd11});
    put(1'b1, 1'b1, header(TYPE_WRITE, 4'd7, 8'd2, 16'h0002));
    expect_error("short header", 4'd7, 32'd1);
    expect_silence("after short header", 20);

    // long packets and dropped words
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd8, 8'd1, 16'h0002));
    put(1'b0, 1'b0, 32'd55);
    put(1'b0, 1'b0, 32'd66);
    put(1'b0, 1'b1, 32'd67);
    expect_error("long", 4'd8, 32'd2);
    expect_error("words after long", 4'd0, 32'd4);
    expect_silence("one error for the run", 20);
    read_check("long write kept", 4'd1, 16'h0002, '{32'd55, 32'd44});
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd9, 8'd0, 16'h0002));
    put(1'b1, 1'b1, header(TYPE_READ, 4'd10, 8'd1, 16'h0003));
    expect_error("long empty write", 4'd9, 32'd2);
    expect_packet("read after long", '{header(TYPE_RESPONSE, 4'd10, 8'd1, 16'h0003), 32'd44});
    put(1'b1, 1'b0, header(TYPE_READ, 4'd11, 8'd1, 16'h0004));
    put(1'b0, 1'b1, 32'd99);
    expect_error("long read", 4'd11, 32'd2);
    expect_packet("long read answered", '{header(TYPE_RESPONSE, 4'd11, 8'd1, 16'h0004), 32'hB});
    expect_error("words after long read", 4'd0, 32'd4);

    // unknown types
    put(1'b1, 1'b1, header(4'd0, 4'd12, 8'd0, 16'h0002));
    expect_error("type 0", 4'd12, 32'd3);
    put(1'b1, 1'b0, header(4'd9, 4'd13, 8'd2, 16'h0002));
    put(1'b0, 1'b0, 32'd1);
    put(1'b0, 1'b1, 32'd2);
    expect_error("type 9", 4'd13, 32'd3);
    expect_error("words after unknown type", 4'd0, 32'd4);
    put(1'b1, 1'b0, header(4'd15, 4'd14, 8'd2, 16'h0002));
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd15, 8'd1, 16'h0002));
    put(1'b0, 1'b1, 32'd88);
    expect_error("type 15", 4'd14, 32'd3);
    expect_silence("no drop error before first", 20);
    read_check("unknown type wrote nothing", 4'd1, 16'h0002, '{32'd88});

    // first inside a packet
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd3, 8'd3, 16'h0003));
    put(1'b0, 1'b0, 32'h100);
    send_read(4'd4, 8'd2, 16'h0002);
    expect_error("first inside", 4'd3, 32'd1);
    expect_packet("new packet read", '{header(TYPE_RESPONSE, 4'd4, 8'd2, 16'h0002), 32'd88, 32'h100});
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd5, 8'd2, 16'h0003));
    put(1'b1, 1'b1, header(4'd7, 4'd6, 8'd0, 16'h0000));
    expect_error("first inside, outer", 4'd5, 32'd1);
    expect_error("first inside, unknown inner", 4'd6, 32'd3);
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd7, 8'd2, 16'h0003));
    put(1'b1, 1'b0, header(TYPE_READ, 4'd8, 8'd1, 16'h0001));
    expect_error("first inside, outer again", 4'd7, 32'd1);
    expect_error("first inside, long read", 4'd8, 32'd2);
    expect_packet("first inside, read", '{header(TYPE_RESPONSE, 4'd8, 8'd1, 16'h0001), 32'h25});
    put(1'b1, 1'b1, header(TYPE_WRITE, 4'd9, 8'd0, 16'h0001));
    expect_silence("empty write", 20);
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd10, 8'd2, 16'h0002));
    put(1'b0, 1'b0, 32'd91);
    send_write(4'd11, 16'h0004, '{32'd3, 32'd4});
    expect_error("first inside, then a write", 4'd10, 32'd1);
    read_check("both writes", 4'd12, 16'h0002, '{32'd91, 32'h100, 32'd3, 32'd4});

    // words before the first header after reset
    reset_link(8);
    check_ready_after_reset();
    put(1'b0, 1'b0, 32'd1);
    put(1'b0, 1'b1, 32'd2);
    put(1'b0, 1'b0, 32'd3);
    expect_error("dropped after reset", 4'd0, 32'd4);
    expect_silence("one error for dropped words", 20);
    read_check("after dropped words", 4'd1, 16'h0002, '{32'd64});
    reset_link(8);
    check_ready_after_reset();
    read_check("no error without dropped words", 4'd2, 16'h0004, '{32'd8});

    // reset in the middle of an incoming packet
    gap_percent = 50;
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd3, 8'd4, 16'h0002));
    put(1'b0, 1'b0, 32'd21);
    put(1'b0, 1'b0, 32'd22);
    put(1'b0, 1'b0, 32'd23);
    put(1'b0, 1'b1, 32'd24);
    wait_cycles(4);
    reset_link(8);
    gap_percent = 0;
    put(1'b0, 1'b0, 32'd23);
    put(1'b0, 1'b1, 32'd24);
    expect_error("rest of a packet cut by reset", 4'd0, 32'd4);
    read_check("registers after reset in a packet", 4'd4, 16'h0002, '{32'd64, 32'd6000, 32'd8, 32'd8});

    // reset in the middle of an outgoing packet
    out_mode = 1;
    send_read(4'd5, 8'd20, 16'h0000);
    while (partial < 3) begin
      @(posedge clk);
    end
    reset_link(8);
    out_mode = 0;
    if (out_lengths.size() != 0 || out_words.size() != 0) begin
      fail("cut packet left words behind");
    end
    read_check("first packet after a cut one", 4'd6, 16'h0000, '{32'h4B424443});

    // ctl_in_ready stays low while a read response waits
    out_mode = 2;
    send_read(4'd7, 8'd2, 16'h0120);
    send_read(4'd8, 8'd1, 16'h0000);
    wait_cycles(60);
    out_mode = 0;
    drain();
    accepted = accept_cycle[accept_cycle.size() - 1];
    expect_packet("held read", '{header(TYPE_RESPONSE, 4'd7, 8'd2, 16'h0120), 32'd3, 32'd8});
    response_end = last_end_cycle;
    expect_packet("next read", '{header(TYPE_RESPONSE, 4'd8, 8'd1, 16'h0000), 32'h4B424443});
    if (accepted <= response_end) begin
      fail($sformatf("read taken in cycle %0d, before the response ended in cycle %0d", accepted, response_end));
    end

    // result packets, order and overwrite
    out_mode = 2;
    pulse_result(1'b1, 11'd100, 15'h0801);
    wait_cycles(3);
    pulse_result(1'b1, 11'd200, 15'h1002);
    send_read(4'd9, 8'd1, 16'h0006);
    wait_cycles(10);
    out_mode = 0;
    expect_packet("first result", '{header(TYPE_RESULT, 4'd0, 8'd1, 16'd0), result_word(11'd100, 15'h0801)});
    expect_packet("read before waiting result", '{header(TYPE_RESPONSE, 4'd9, 8'd1, 16'h0006), result_word(11'd200, 15'h1002)});
    expect_packet("second result", '{header(TYPE_RESULT, 4'd0, 8'd1, 16'd0), result_word(11'd200, 15'h1002)});
    read_check("status without overwrite", 4'd10, 16'h0007, '{32'd2});

    out_mode = 2;
    pulse_result(1'b1, 11'd300, 15'h1803);
    wait_cycles(2);
    pulse_result(1'b1, 11'd400, 15'h2004);
    put(1'b1, 1'b1, header(4'd3, 4'd11, 8'd0, 16'h0000));
    wait_cycles(5);
    pulse_result(1'b1, 11'd500, 15'h2805);
    pulse_result(1'b0, 11'd600, 15'h3006);
    wait_cycles(10);
    out_mode = 0;
    expect_packet("result in flight", '{header(TYPE_RESULT, 4'd0, 8'd1, 16'd0), result_word(11'd300, 15'h1803)});
    expect_error("error before result", 4'd11, 32'd3);
    expect_packet("newest result", '{header(TYPE_RESULT, 4'd0, 8'd1, 16'd0), result_word(11'd500, 15'h2805)});
    expect_silence("no packet for a result without packets", 20);
    read_check("result and status", 4'd12, 16'h0006, '{result_word(11'd600, 15'h3006), 32'h106});

    // estimates, sync starts and automatic offsets, on since the last reset with a guard of 8
    win_load_seen = '0;
    @(negedge clk);
    est_valid = 4'b1010;
    est_weight[1] = 8'd17;
    est_delay[1] = 11'h7F0;
    est_weight[3] = 8'd255;
    est_delay[3] = 11'd5;
    det_valid = 4'b0101;
    det_start[0] = 12'd3071;
    det_metric[0] = 16'hFFFF;
    det_start[2] = 12'd1;
    det_metric[2] = 16'd2;
    @(negedge clk);
    est_valid = '0;
    det_valid = '0;
    if (g_branch[1].u_slice.est_weight != 8'd17 || g_branch[3].u_slice.est_weight != 8'd255
        || g_branch[0].u_slice.est_weight != 8'd0) begin
      fail("weights differ from the estimates");
    end
    read_check("estimates", 4'd13, 16'h0014, '{0, 32'h07F00011, 0, 32'h000500FF});
    // the metric's top bit, always 0 from a branch, is not kept
    read_check("sync starts", 4'd14, 16'h0018, '{32'h0BFF7FFF, 0, 32'h00010002, 0});
    if (win_load_seen != 4'b1010 || win_value_seen[1] != 10'h3E8 || win_value_seen[3] != 10'h3FD) begin
      fail($sformatf("automatic offsets: win_load %b values %h %h", win_load_seen, win_value_seen[1], win_value_seen[3]));
    end
    read_check("automatic offsets", 4'd15, 16'h0010, '{0, 32'h3E8, 0, 32'h3FD});
    read_check("branch window", 4'd15, 16'h0133, '{32'h03FD0000});

    // held to 255 and -256
    @(negedge clk);
    est_valid = 4'b1001;
    est_delay[0] = 11'd600;
    est_delay[3] = 11'h500;
    @(negedge clk);
    est_valid = '0;
    read_check("automatic offsets held", 4'd1, 16'h0010, '{32'hFF, 32'h3E8, 0, 32'h300});

    // automatic offsets off, and a guard of 2 once they are on again
    send_write(4'd2, 16'h0001, '{32'h2F});
    drain();
    wait_cycles(4);
    @(negedge clk);
    est_valid = 4'b0010;
    est_delay[1] = 11'd7;
    @(negedge clk);
    est_valid = '0;
    read_check("offsets off", 4'd3, 16'h0011, '{32'h3E8});
    send_write(4'd4, 16'h0001, '{32'h3F});
    send_write(4'd4, 16'h0005, '{32'd2});
    drain();
    wait_cycles(4);
    @(negedge clk);
    est_valid = 4'b0010;
    @(negedge clk);
    est_valid = '0;
    read_check("guard of 2", 4'd5, 16'h0011, '{32'h3ED});

    // A link write and an automatic offset meet in the slice: the write reaches
    // it two cycles after the word is taken, the estimate one cycle after its
    // strobe.
    out_mode = 0;
    est_delay[2] = 11'd100;
    collisions = 0;
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd1, 8'd1, 16'h0012));
    put(1'b0, 1'b1, 32'h0000_0123);
    while (!(ctl_in_valid && ctl_in_ready && ctl_in_last)) begin
      @(negedge clk);
    end
    @(negedge clk);
    est_valid = 4'b0100;
    @(negedge clk);
    est_valid = '0;
    read_check("link write wins", 4'd2, 16'h0012, '{32'h123});
    if (collisions != 1) begin
      fail($sformatf("link write wins: the write and the offset met %0d times", collisions));
    end

    if (remote_reads < 50) begin
      fail($sformatf("only %0d remote reads", remote_reads));
    end
    wait_cycles(20);
    failures += g_branch[0].u_branch.protocol_errors + g_branch[1].u_branch.protocol_errors
        + g_branch[2].u_branch.protocol_errors + g_branch[3].u_branch.protocol_errors;
    if (failures == 0) begin
      $display("LINK TB PASS");
    end else begin
      $display("LINK TB FAIL: %0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
