// Unit bench of the control link, with stand-in branches behind port registers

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
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [2:0]   cfg_addr;
  logic [7:0]   cfg_wdata;
  logic [3:0]   sts_valid;
  logic [3:0][31:0] sts_rdata;
  logic [3:0]   est_valid = '0;
  logic [3:0][7:0]  est_weight = '0;
  logic [3:0][10:0] est_delay = '0;
  logic [3:0]   det_valid = '0;
  logic [3:0][11:0] det_start = '0;
  logic [3:0][15:0] det_metric = '0;
  logic [3:0]   offset_load = '0;
  logic [3:0][9:0]  offset_value = '0;
  logic [3:0]   win_load;
  logic [3:0][9:0]  win_offset;
  logic         result_valid = 1'b0;
  logic         result_packet = 1'b0;
  logic [10:0]  result_bin = '0;
  logic [14:0]  result_data = '0;
  logic [3:0]   enable;
  logic         auto_offsets;
  logic         result_packets;
  logic [7:0]   peak_threshold;
  logic [15:0]  go_timeout;
  logic [3:0]   signal_bits;
  logic [7:0]   win_guard;
  logic [3:0][7:0] weight;

  // branch side, with the top's port registers
  logic [3:0]   cfg_valid_port;
  logic [3:0]   cfg_write_port;
  logic [3:0][2:0]  cfg_addr_port;
  logic [3:0][7:0] cfg_wdata_port;
  logic [3:0]   win_load_port;
  logic [3:0][9:0]  win_offset_port;
  logic [3:0]   sts_valid_branch;
  logic [3:0][31:0] sts_rdata_branch;

  always #4 clk = ~clk;

  bdc_link dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .result_data(result_data),
    .enable(enable),
    .auto_offsets(auto_offsets),
    .result_packets(result_packets),
    .peak_threshold(peak_threshold),
    .go_timeout(go_timeout),
    .signal_bits(signal_bits),
    .win_guard(win_guard),
    .weight(weight)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_port <= '0;
      cfg_write_port <= '0;
      win_load_port <= '0;
      sts_valid <= '0;
    end else begin
      cfg_valid_port <= cfg_valid;
      cfg_write_port <= {4{cfg_write}};
      win_load_port <= win_load;
      sts_valid <= sts_valid_branch;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_port <= {4{cfg_addr}};
    cfg_wdata_port <= {4{cfg_wdata}};
    win_offset_port <= win_offset;
    sts_rdata <= sts_rdata_branch;
  end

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
      .prof_go(1'b0),
      .prof_valid(prof_valid),
      .prof_data(prof_data),
      .det_valid(branch_det_valid),
      .det_start(branch_det_start),
      .det_metric(branch_det_metric),
      .est_valid(branch_est_valid),
      .est_weight(branch_est_weight),
      .est_delay(branch_est_delay),
      .win_load(win_load_port[k]),
      .win_offset(win_offset_port[k]),
      .cfg_valid(cfg_valid_port[k]),
      .cfg_write(cfg_write_port[k]),
      .cfg_addr(cfg_addr_port[k]),
      .cfg_wdata(cfg_wdata_port[k]),
      .sts_valid(sts_valid_branch[k]),
      .sts_rdata(sts_rdata_branch[k])
    );
  end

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
      end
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
    if (enable != 4'hF || !auto_offsets || !result_packets || peak_threshold != 8'd64
        || go_timeout != 16'd6000 || signal_bits != 4'd8 || win_guard != 8'd8) begin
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
    if (enable != 4'h5 || auto_offsets || !result_packets || peak_threshold != 8'h80
        || go_timeout != 16'h1770 || signal_bits != 4'hB || win_guard != 8'h10) begin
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

    // estimates, sync starts and automatic offsets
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
    if (weight[1] != 8'd17 || weight[3] != 8'd255 || weight[0] != 8'd0) begin
      fail("weights differ from the estimates");
    end
    read_check("estimates", 4'd13, 16'h0014, '{0, 32'h07F00011, 0, 32'h000500FF});
    read_check("sync starts", 4'd14, 16'h0018, '{32'h0BFFFFFF, 0, 32'h00010002, 0});
    win_load_seen = '0;
    @(negedge clk);
    offset_load = 4'b1001;
    offset_value[0] = 10'h2AA;
    offset_value[3] = 10'h0FF;
    @(negedge clk);
    offset_load = '0;
    wait_cycles(2);
    if (win_load_seen != 4'b1001 || win_value_seen[0] != 10'h2AA || win_value_seen[3] != 10'h0FF) begin
      fail("automatic offset not loaded");
    end
    read_check("automatic offsets", 4'd15, 16'h0010, '{32'h2AA, 0, 0, 32'hFF});
    read_check("branch window", 4'd15, 16'h0133, '{32'h00FF0000});

    // a link write and an automatic offset in the same cycle
    out_mode = 0;
    put(1'b1, 1'b0, header(TYPE_WRITE, 4'd1, 8'd1, 16'h0012));
    put(1'b0, 1'b1, 32'h0000_0123);
    while (!(ctl_in_valid && ctl_in_ready && ctl_in_last)) begin
      @(negedge clk);
    end
    offset_load = 4'b0100;
    offset_value[2] = 10'h001;
    @(negedge clk);
    offset_load = '0;
    read_check("link write wins", 4'd2, 16'h0012, '{32'h123});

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
