// Unit bench of kielce_bdc with stand-in branches

module top_tb;

  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd2;
  localparam logic [3:0] TYPE_RESPONSE = 4'd9;
  localparam logic [3:0] TYPE_RESULT = 4'd10;

  // stand-in commands
  localparam logic [3:0] OP_PEAK_BIN = 4'd1;
  localparam logic [3:0] OP_SECOND_BIN = 4'd2;
  localparam logic [3:0] OP_PEAK_LEVEL = 4'd3;
  localparam logic [3:0] OP_FLOOR = 4'd4;
  localparam logic [3:0] OP_READY = 4'd5;
  localparam logic [3:0] OP_DROP = 4'd6;
  localparam logic [3:0] OP_EST = 4'd7;
  localparam logic [3:0] OP_DELAY = 4'd8;
  localparam logic [3:0] OP_DET = 4'd9;
  localparam logic [3:0] OP_SCALE = 4'd10;
  localparam logic [3:0] OP_CUT = 4'd11;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [19:0]   scan_in = '0;
  logic [19:0]   scan_out;
  logic [3:0]    tuner_valid = '0;
  logic [3:0][9:0] tuner_i = '0;
  logic [3:0][9:0] tuner_q = '0;
  logic [128:0]  sd_in = '0;
  logic [128:0]  sd_out;
  logic          ctl_in_valid = 1'b0;
  logic          ctl_in_ready;
  logic          ctl_in_first = 1'b0;
  logic          ctl_in_last = 1'b0;
  logic [31:0]   ctl_in_data = '0;
  logic          ctl_out_valid;
  logic          ctl_out_ready = 1'b1;
  logic          ctl_out_first;
  logic          ctl_out_last;
  logic [31:0]   ctl_out_data;
  logic          res_valid;
  logic [14:0]   res_data;

  always #4 clk = ~clk;

  kielce_bdc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tuner0_valid(tuner_valid[0]),
    .tuner0_i(tuner_i[0]),
    .tuner0_q(tuner_q[0]),
    .tuner1_valid(tuner_valid[1]),
    .tuner1_i(tuner_i[1]),
    .tuner1_q(tuner_q[1]),
    .tuner2_valid(tuner_valid[2]),
    .tuner2_i(tuner_i[2]),
    .tuner2_q(tuner_q[2]),
    .tuner3_valid(tuner_valid[3]),
    .tuner3_i(tuner_i[3]),
    .tuner3_q(tuner_q[3]),
    .sd_in(sd_in),
    .sd_out(sd_out),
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
    .res_valid(res_valid),
    .res_data(res_data)
  );

  // bench state
  int            cycle = 0;
  int            failures = 0;
  int            go_count = 0;
  int            go_cycle = 0;
  logic [31:0]   out_words[$];
  int            out_lengths[$];
  int            partial = 0;
  logic [14:0]   results[$];
  int            result_cycles[$];

  // profile shape and weights as last sent to each stand-in
  logic [3:0][10:0] shape_peak;
  logic [3:0][10:0] shape_second;
  logic [3:0]       shape_second_on;
  logic [3:0][15:0] shape_level;
  logic [3:0][7:0]  shape_floor;
  logic [3:0][15:0] shape_scale;
  logic [3:0][7:0]  shape_weight;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // prof_go reaches all four branches in the same cycle
  always @(posedge clk) begin
    logic [3:0] go;
    go = {dut.u_branch3.prof_go, dut.u_branch2.prof_go, dut.u_branch1.prof_go, dut.u_branch0.prof_go};
    if (go != 4'b0000 && go != 4'b1111) begin
      $error("prof_go %b differs between branches", go);
      failures++;
    end
    if (go == 4'b1111) begin
      go_count <= go_count + 1;
      go_cycle <= cycle;
    end
  end

  // Profile depth: the first beat of a stream reaches the final sum 5 cycles
  // after the branches' output registers hold it, the same for every branch.
  localparam int SUM_DEPTH = 5;
  logic [3:0] branch_valid;
  logic [3:0] branch_valid_last = '0;
  logic       sum_valid_last = 1'b0;
  int         stream_start = -1;
  int         depth_checked = 0;

  assign branch_valid = {dut.u_branch3.prof_valid, dut.u_branch2.prof_valid, dut.u_branch1.prof_valid,
                         dut.u_branch0.prof_valid};

  always @(posedge clk) begin
    if (branch_valid != 4'b0000 && branch_valid != 4'b1111) begin
      $error("prof_valid %b differs between branches", branch_valid);
      failures++;
    end
    if (branch_valid[0] && !branch_valid_last[0]) begin
      stream_start <= cycle;
    end
    if (dut.sum_valid && !sum_valid_last) begin
      if (cycle - stream_start != SUM_DEPTH) begin
        $error("first sum %0d cycles after the first beat, expected %0d", cycle - stream_start, SUM_DEPTH);
        failures++;
      end
      depth_checked <= depth_checked + 1;
    end
    branch_valid_last <= branch_valid;
    sum_valid_last <= dut.sum_valid;
  end

  // soft decisions two edges later, whatever the reset does
  logic [128:0] sd_history[2];
  int           sd_checked = 0;

  always @(posedge clk) begin
    if (cycle >= 2 && sd_out !== sd_history[1]) begin
      $error("sd_out %h, expected %h", sd_out, sd_history[1]);
      failures++;
    end
    if (cycle >= 2) begin
      sd_checked <= sd_checked + 1;
    end
    sd_history[1] = sd_history[0];
    sd_history[0] = sd_in;
    sd_in <= {$urandom, $urandom, $urandom, $urandom, 1'($urandom)};
  end

  // no unknown outputs, from the first edge in reset on
  always @(posedge clk) begin
    if (cycle > 0 && $isunknown({ctl_in_ready, ctl_out_valid, ctl_out_first, ctl_out_last, ctl_out_data,
                                 res_valid, res_data, scan_out})) begin
      $error("unknown output");
      failures++;
    end
  end

  // results and status packets
  always @(posedge clk) begin
    if (res_valid) begin
      results.push_back(res_data);
      result_cycles.push_back(cycle);
    end
    if (ctl_out_valid && ctl_out_ready) begin
      out_words.push_back(ctl_out_data);
      partial++;
      if (ctl_out_last) begin
        out_lengths.push_back(partial);
        partial = 0;
      end
    end
  end

  // every combined beat against the expected group
  logic [3:0] expect_group = '0;
  int         stream_beat = 0;
  int         beats_checked = 0;
  int         beat_errors = 0;

  always @(posedge clk) begin
    if (dut.sum_valid) begin
      for (int p = 0; p < bdc_pkg::POINTS; p++) begin
        longint expected;
        expected = combined(expect_group, bdc_pkg::POINTS * stream_beat + p);
        if (longint'(dut.sum[p]) != expected) begin
          if (beat_errors < 5) begin
            $error("combined bin %0d is %0d, expected %0d", bdc_pkg::POINTS * stream_beat + p, dut.sum[p], expected);
          end
          beat_errors++;
          failures++;
        end
      end
      stream_beat = (stream_beat + 1) % (bdc_pkg::FFT_SIZE / bdc_pkg::POINTS);
      beats_checked++;
    end else begin
      stream_beat = 0;
    end
  end

  function automatic logic [39:0] point(input int t, input logic [10:0] peak, input logic [10:0] second,
                                        input logic second_enable, input logic [15:0] level,
                                        input logic [7:0] floor_amplitude, input logic [15:0] scale);
    int value_i;
    int value_q;
    int span;
    span = 2 * int'(floor_amplitude) + 1;
    if (t == int'(peak) || (second_enable && t == int'(second))) begin
      value_i = int'(signed'(level));
      value_q = -(int'(signed'(level)) / 2);
    end else begin
      value_i = (((t * 37 + 11) % span) - int'(floor_amplitude)) * int'(scale);
      value_q = (((t * 53 + 5) % span) - int'(floor_amplitude)) * int'(scale);
    end
    return {20'(value_i), 20'(value_q)};
  endfunction

  function automatic longint magnitude(input logic [39:0] value);
    longint a;
    longint b;
    a = longint'(signed'(value[39:20]));
    b = longint'(signed'(value[19:0]));
    a = a < 0 ? -a : a;
    b = b < 0 ? -b : b;
    return a >= b ? a + b / 2 : b + a / 2;
  endfunction

  function automatic logic [10:0] gray_decode(input logic [10:0] code);
    logic [10:0] bits;
    for (int i = 0; i < 11; i++) begin
      bits[i] = ^(code >> i);
    end
    return bits;
  endfunction

  function automatic logic [10:0] decode(input int bin, input int bits_used);
    int code;
    if (bits_used == 11) begin
      code = bin;
    end else begin
      code = ((bin + (1 << (10 - bits_used))) >> (11 - bits_used)) % (1 << bits_used);
    end
    return gray_decode(11'(code));
  endfunction

  function automatic logic [10:0] gray_encode(input int value);
    return 11'(value ^ (value >> 1));
  endfunction

  function automatic longint combined(input logic [3:0] group, input int t);
    longint sum;
    sum = 0;
    for (int b = 0; b < 4; b++) begin
      if (group[b]) begin
        sum += magnitude(point(t, shape_peak[b], shape_second[b], shape_second_on[b], shape_level[b],
                               shape_floor[b], shape_scale[b])) * longint'(shape_weight[b]);
      end
    end
    return sum;
  endfunction

  // expected peak of the combined profile of the branches in a group
  task automatic predict(input logic [3:0] group, input int threshold, output int bin,
                         output logic pass, output longint peak, output longint total);
    peak = -1;
    total = 0;
    bin = 0;
    for (int t = 0; t < 2048; t++) begin
      longint sum;
      sum = combined(group, t);
      total += sum;
      if (sum > peak) begin
        peak = sum;
        bin = t;
      end
    end
    pass = 32768 * peak >= longint'(threshold) * total;
  endtask

  task automatic fail(input string message);
    $error("%s", message);
    failures++;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // stand-in commands, one cycle on the tuner ports
  task automatic command(input logic [3:0] branches, input logic [3:0] opcode, input logic [15:0] argument);
    @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      tuner_valid[b] = branches[b];
      tuner_i[b] = branches[b] ? {opcode, argument[15:10]} : 10'($urandom);
      tuner_q[b] = branches[b] ? argument[9:0] : 10'($urandom);
    end
    @(negedge clk);
    tuner_valid = '0;
  endtask

  task automatic command_each(input logic [3:0] branches, input logic [3:0] opcode, input logic [3:0][15:0] arguments);
    @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      tuner_valid[b] = branches[b];
      tuner_i[b] = branches[b] ? {opcode, arguments[b][15:10]} : 10'($urandom);
      tuner_q[b] = branches[b] ? arguments[b][9:0] : 10'($urandom);
    end
    @(negedge clk);
    tuner_valid = '0;
  endtask

  task automatic shape(input int b, input int peak, input int level, input int floor_amplitude,
                       input int scale = 1);
    command(4'(1 << b), OP_PEAK_BIN, 16'(peak));
    command(4'(1 << b), OP_PEAK_LEVEL, 16'(level));
    command(4'(1 << b), OP_FLOOR, 16'(floor_amplitude));
    command(4'(1 << b), OP_SCALE, 16'(scale));
    command(4'(1 << b), OP_SECOND_BIN, 16'd0);
    shape_peak[b] = 11'(peak);
    shape_level[b] = 16'(level);
    shape_floor[b] = 8'(floor_amplitude);
    shape_scale[b] = 16'(scale);
    shape_second_on[b] = 1'b0;
  endtask

  task automatic second_peak(input int b, input int bin);
    command(4'(1 << b), OP_SECOND_BIN, 16'h8000 | 16'(bin));
    shape_second[b] = 11'(bin);
    shape_second_on[b] = 1'b1;
  endtask

  task automatic estimate(input int b, input int weight, input int delay);
    command(4'(1 << b), OP_DELAY, 16'(delay));
    command(4'(1 << b), OP_EST, 16'(weight));
    shape_weight[b] = 8'(weight);
  endtask

  // control link, one word at a time
  task automatic send_word(input logic first, input logic last, input logic [31:0] data);
    int limit;
    @(negedge clk);
    ctl_in_valid = 1'b1;
    ctl_in_first = first;
    ctl_in_last = last;
    ctl_in_data = data;
    limit = 0;
    @(posedge clk);
    while (!ctl_in_ready) begin
      @(posedge clk);
      limit++;
      if (limit > 2000) begin
        fail("ctl_in_ready stuck low");
        break;
      end
    end
    @(negedge clk);
    ctl_in_valid = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    send_word(1'b1, 1'b0, {TYPE_WRITE, 4'd1, 8'd1, addr});
    send_word(1'b0, 1'b1, data);
  endtask

  task automatic next_packet(input string what, output logic [31:0] words[$]);
    int limit;
    int length;
    words.delete();
    limit = 0;
    while (out_lengths.size() == 0) begin
      @(posedge clk);
      limit++;
      if (limit > 4000) begin
        fail($sformatf("%s: no packet", what));
        return;
      end
    end
    length = out_lengths.pop_front();
    repeat (length) words.push_back(out_words.pop_front());
  endtask

  task automatic read_check(input string what, input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] words[$];
    send_word(1'b1, 1'b1, {TYPE_READ, 4'd2, 8'd1, addr});
    next_packet(what, words);
    if (words.size() != 2 || words[0] != {TYPE_RESPONSE, 4'd2, 8'd1, addr} || words[1] !== expected) begin
      fail($sformatf("%s: read of %h gave %p, expected %h", what, addr, words, expected));
    end
  endtask

  task automatic expect_result(input string what, input logic [3:0] symbol, input int bin, input int bits_used);
    int limit;
    logic [14:0] expected;
    logic [31:0] words[$];
    expected = {symbol, decode(bin, bits_used)};
    limit = 0;
    while (results.size() == 0) begin
      @(posedge clk);
      limit++;
      if (limit > 2000 + 2 * bdc_pkg::FFT_SIZE / bdc_pkg::POINTS) begin
        fail($sformatf("%s: no result", what));
        return;
      end
    end
    if (results[0] !== expected || res_data !== expected) begin
      fail($sformatf("%s: result %h, expected %h (bin %0d)", what, results[0], expected, bin));
    end
    void'(results.pop_front());
    void'(result_cycles.pop_front());
    if (results.size() != 0) begin
      fail($sformatf("%s: more than one result", what));
      results.delete();
    end
    next_packet(what, words);
    if (words.size() != 2 || words[0] != {TYPE_RESULT, 4'd0, 8'd1, 16'd0}
        || words[1] != {5'd0, 11'(bin), 1'b0, expected}) begin
      fail($sformatf("%s: result packet %p", what, words));
    end
  endtask

  task automatic expect_no_result(input string what, input int count);
    wait_cycles(count);
    if (results.size() != 0) begin
      fail($sformatf("%s: unexpected result %h", what, results[0]));
      results.delete();
    end
    if (out_lengths.size() != 0) begin
      fail($sformatf("%s: unexpected packet", what));
      out_lengths.delete();
      out_words.delete();
    end
  endtask

  // a group from the given branches with one symbol index, checked against the prediction
  task automatic group_result(input string what, input logic [3:0] ready, input logic [3:0] group,
                              input logic [3:0] symbol, input int threshold, input int bits_used);
    int bin;
    logic pass;
    longint peak;
    longint total;
    predict(group, threshold, bin, pass, peak, total);
    expect_group = group;
    command(ready, OP_READY, 16'(symbol));
    if (pass) begin
      expect_result(what, symbol, bin, bits_used);
    end else begin
      expect_no_result(what, 1800);
    end
  endtask

  task automatic wait_quiet();
    wait_cycles(1100);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    if ({ctl_out_valid, ctl_in_ready, res_valid, res_data, ctl_out_data, ctl_out_first, ctl_out_last, scan_out} !== '0) begin
      fail("outputs not 0 during reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ({ctl_out_valid, ctl_in_ready, res_valid, res_data, ctl_out_data, ctl_out_first, ctl_out_last} !== '0) begin
      fail("outputs not 0 in the first cycle after reset");
    end
    wait_cycles(3);
    @(negedge clk);
    if (!ctl_in_ready) begin
      fail("ctl_in_ready not up four cycles after reset");
    end
  endtask

  initial begin
    int bin;
    int start;
    int first_ready;
    int gos;
    logic pass;
    longint peak;
    longint total;
    int threshold;
    int values_8[5];
    int offsets_8[5];
    int values_11[4];

    values_8 = '{0, 1, 77, 128, 255};
    offsets_8 = '{0, 3, -4, 2, -1};
    values_11 = '{5, 1024, 2047, 1365};
    apply_reset();

    // weights and automatic offsets
    estimate(0, 3, 20);
    estimate(1, 5, -40);
    estimate(2, 7, 1000);
    estimate(3, 9, -1000);
    wait_cycles(10);
    read_check("estimate 0", 16'h0014, {5'd0, 11'd20, 8'd0, 8'd3});
    read_check("estimate 3", 16'h0017, {5'd0, 11'(-1000), 8'd0, 8'd9});
    read_check("offset 0", 16'h0010, 32'd12);
    read_check("offset 1", 16'h0011, {22'd0, 10'(-48)});
    read_check("offset 2, held high", 16'h0012, 32'd255);
    read_check("offset 3, held low", 16'h0013, {22'd0, 10'(-256)});
    read_check("branch 1 window", 16'h0113, {6'd0, 10'(-48), 16'd0});
    read_check("branch 2 window", 16'h0123, {6'd0, 10'd255, 16'd0});
    estimate(0, 3, 30);
    wait_cycles(10);
    read_check("offset 0 accumulates", 16'h0010, 32'd34);
    estimate(0, 3, 300);
    wait_cycles(10);
    read_check("offset 0 held at 255", 16'h0010, 32'd255);
    estimate(0, 3, -300);
    wait_cycles(10);
    read_check("offset 0 from 255 down", 16'h0010, {22'd0, 10'(-53)});
    write_register(16'h0005, 32'd2);
    write_register(16'h0001, 32'h2F);
    estimate(1, 5, 7);
    wait_cycles(10);
    read_check("offsets off", 16'h0011, {22'd0, 10'(-48)});
    write_register(16'h0001, 32'h3F);
    estimate(1, 5, 7);
    wait_cycles(10);
    read_check("guard of 2", 16'h0011, {22'd0, 10'(-43)});
    write_register(16'h0010, 32'h3FF);
    read_check("written offset", 16'h0010, 32'h3FF);
    read_check("branch 0 window", 16'h0103, {6'd0, 10'h3FF, 16'd0});

    // all four ready together
    shape(0, 100, 20000, 10);
    shape(1, 100, 15000, 12);
    shape(2, 900, 9000, 8);
    shape(3, 100, 3000, 9);
    start = cycle;
    group_result("all ready", 4'b1111, 4'b1111, 4'd1, 64, 8);
    if (go_count != 1 || go_cycle - start > 12) begin
      fail($sformatf("all ready: %0d gos, %0d cycles after ready", go_count, go_cycle - start));
    end
    wait_quiet();

    // late branch joins within the time-out
    shape(2, 1500, 30000, 10);
    expect_group = 4'b1111;
    command(4'b0111, OP_READY, 16'd2);
    wait_cycles(300);
    if (go_count != 1) begin
      fail("late branch: prof_go before the last branch was ready");
    end
    start = cycle;
    predict(4'b1111, 64, bin, pass, peak, total);
    command(4'b1000, OP_READY, 16'd2);
    expect_result("late branch", 4'd2, bin, 8);
    if (go_count != 2 || go_cycle - start > 12) begin
      fail($sformatf("late branch: prof_go %0d cycles after the last ready", go_cycle - start));
    end
    wait_quiet();

    // time-out, then the late branch's repeat of the symbol is discarded
    write_register(16'h0003, 32'd200);
    shape(3, 2000, 32000, 10);
    predict(4'b0111, 64, bin, pass, peak, total);
    expect_group = 4'b0111;
    first_ready = cycle;
    command(4'b0111, OP_READY, 16'd3);
    expect_result("time-out", 4'd3, bin, 8);
    if (go_cycle - first_ready < 200 || go_cycle - first_ready > 212) begin
      fail($sformatf("time-out: prof_go %0d cycles after the first ready", go_cycle - first_ready));
    end
    wait_quiet();
    gos = go_count;
    expect_group = 4'b1000;
    command(4'b1000, OP_READY, 16'd3);
    expect_no_result("repeated symbol", 1800);
    if (go_count != gos + 1) begin
      fail("repeated symbol: no prof_go");
    end

    // a new bootstrap allows the same symbol index again
    command(4'b0001, OP_DET, 16'd1234);
    wait_cycles(10);
    // The stand-in's metric has its top bit set, which the top does not keep.
    read_check("sync start", 16'h0018, {4'd0, 12'd1234, 4'h2, 12'd1234});
    write_register(16'h0003, 32'd6000);
    group_result("new bootstrap", 4'b1111, 4'b1111, 4'd3, 64, 8);
    wait_quiet();

    // a branch with another symbol index stays out of the group
    write_register(16'h0003, 32'd150);
    shape(2, 700, 32000, 10);
    predict(4'b1011, 64, bin, pass, peak, total);
    expect_group = 4'b1011;
    first_ready = cycle;
    command(4'b1011, OP_READY, 16'd1);
    command(4'b0100, OP_READY, 16'd2);
    expect_result("other symbol", 4'd1, bin, 8);
    if (go_cycle - first_ready < 150) begin
      fail("other symbol: prof_go before the time-out");
    end
    wait_quiet();

    // ready in the same cycle with two indices: the lowest branch sets the group
    shape(0, 1700, 25000, 10);
    predict(4'b0011, 64, bin, pass, peak, total);
    expect_group = 4'b0011;
    command_each(4'b1111, OP_READY, {16'd3, 16'd3, 16'd2, 16'd2});
    expect_result("lowest branch first", 4'd2, bin, 8);
    wait_quiet();

    // a dropped profile ends the wait, and the next symbol starts afresh
    gos = go_count;
    command(4'b0001, OP_READY, 16'd2);
    wait_cycles(50);
    command(4'b0001, OP_DROP, 16'd0);
    wait_cycles(400);
    if (go_count != gos) begin
      fail("dropped profile: prof_go");
    end
    start = cycle;
    group_result("after a dropped profile", 4'b1111, 4'b1111, 4'd3, 64, 8);
    if (go_cycle - start > 12) begin
      fail("after a dropped profile: prof_go late");
    end
    wait_quiet();
    write_register(16'h0003, 32'd6000);

    // a branch ready during a stream waits for the hold after prof_go
    write_register(16'h0003, 32'd0);
    shape(3, 1111, 32000, 10);
    predict(4'b0111, 64, bin, pass, peak, total);
    expect_group = 4'b0111;
    gos = go_count;
    command(4'b0111, OP_READY, 16'd1);
    while (go_count == gos) begin
      @(posedge clk);
    end
    start = go_cycle;
    wait_cycles(100);
    command(4'b1000, OP_READY, 16'd2);
    expect_result("before a ready during the stream", 4'd1, bin, 8);
    predict(4'b1000, 64, bin, pass, peak, total);
    expect_group = 4'b1000;
    expect_result("ready during the stream", 4'd2, bin, 8);
    if (go_cycle - start < 2 * bdc_pkg::FFT_SIZE / bdc_pkg::POINTS) begin
      fail($sformatf("ready during the stream: prof_go %0d cycles after the one before", go_cycle - start));
    end
    wait_quiet();
    write_register(16'h0003, 32'd6000);

    // a stream cut short leaves no result and does not upset the next one
    gos = go_count;
    command(4'b1111, OP_CUT, 16'd99);
    expect_group = 4'b1111;
    command(4'b1111, OP_READY, 16'd1);
    expect_no_result("cut stream", 1300 + bdc_pkg::FFT_SIZE / bdc_pkg::POINTS);
    if (go_count != gos + 1) begin
      fail("cut stream: no prof_go");
    end
    group_result("after a cut stream", 4'b1111, 4'b1111, 4'd2, 64, 8);
    wait_quiet();

    // all disabled
    gos = go_count;
    write_register(16'h0001, 32'h20);
    command(4'b1111, OP_READY, 16'd2);
    expect_no_result("all disabled", 7000);
    if (go_count != gos) begin
      fail("all disabled: prof_go");
    end
    command(4'b1111, OP_DROP, 16'd0);

    // single branch
    write_register(16'h0001, 32'h24);
    start = cycle;
    group_result("single branch", 4'b0100, 4'b0100, 4'd1, 64, 8);
    if (go_cycle - start > 12) begin
      fail("single branch: prof_go late");
    end
    wait_quiet();
    write_register(16'h0001, 32'h3F);

    // wide values and weights of 16 and above
    estimate(0, 200, 0);
    estimate(1, 255, 0);
    estimate(2, 17, 0);
    estimate(3, 128, 0);
    shape(0, 333, 32767, 255, 256);
    shape(1, 1333, -32768, 200, 257);
    shape(2, 33, 30001, 255, 255);
    shape(3, 2047, -20001, 100, 131);
    group_result("wide values", 4'b1111, 4'b1111, 4'd2, 64, 8);
    wait_quiet();

    // ties go to the lowest bin
    for (int b = 0; b < 4; b++) begin
      shape(b, 0, 0, 0);
    end
    shape(0, 1000, 8000, 0);
    second_peak(0, 300);
    group_result("tie, one lane", 4'b1111, 4'b1111, 4'd1, 64, 8);
    wait_quiet();
    shape(0, 302, 8000, 0);
    second_peak(0, 301);
    group_result("tie, one beat", 4'b1111, 4'b1111, 4'd2, 64, 8);
    wait_quiet();
    shape(0, 1200, 8000, 0);
    second_peak(0, 303);
    group_result("tie, high lane first", 4'b1111, 4'b1111, 4'd3, 64, 8);
    wait_quiet();
    estimate(0, 51, 0);
    estimate(1, 200, 0);
    shape(0, 8, 4000, 0);
    shape(1, 7, 1020, 0);
    group_result("tie across branches", 4'b1111, 4'b1111, 4'd4, 64, 8);
    predict(4'b1111, 64, bin, pass, peak, total);
    if (combined(4'b1111, 7) != combined(4'b1111, 8)) begin
      fail("tie across branches: bench shapes give no tie");
    end
    wait_quiet();
    shape(1, 7, 1019, 0);
    group_result("no tie across branches", 4'b1111, 4'b1111, 4'd5, 64, 8);
    wait_quiet();

    // threshold at equality, one above, and a flat profile
    for (int b = 1; b < 4; b++) begin
      shape(b, 0, 0, 0);
    end
    shape(0, 777, 1140, 143);
    predict(4'b1111, 0, bin, pass, peak, total);
    if (32768 * peak != 190 * total) begin
      fail("threshold case is not at equality");
    end
    write_register(16'h0002, 32'd190);
    group_result("threshold 190 at equality", 4'b1111, 4'b1111, 4'd6, 190, 8);
    wait_quiet();
    write_register(16'h0002, 32'd191);
    group_result("threshold 191", 4'b1111, 4'b1111, 4'd7, 191, 8);
    wait_quiet();
    shape(0, 777, 622, 201);
    write_register(16'h0002, 32'd74);
    group_result("threshold 74 at equality", 4'b1111, 4'b1111, 4'd8, 74, 8);
    wait_quiet();
    write_register(16'h0002, 32'd75);
    group_result("threshold 75", 4'b1111, 4'b1111, 4'd9, 75, 8);
    wait_quiet();
    estimate(0, 3, 0);
    estimate(1, 5, 0);
    estimate(2, 7, 0);
    estimate(3, 9, 0);
    shape(0, 517, 3000, 120);
    shape(1, 517, 2000, 100);
    shape(2, 9, 1500, 110);
    shape(3, 1999, 900, 90);
    predict(4'b1111, 0, bin, pass, peak, total);
    threshold = int'((32768 * peak) / total);
    if (threshold > 255 || threshold < 2) begin
      fail("threshold case out of range");
    end
    write_register(16'h0002, 32'(threshold));
    group_result("threshold met", 4'b1111, 4'b1111, 4'd10, threshold, 8);
    wait_quiet();
    write_register(16'h0002, 32'(threshold + 1));
    group_result("threshold missed", 4'b1111, 4'b1111, 4'd11, threshold + 1, 8);
    wait_quiet();
    write_register(16'h0002, 32'd64);
    for (int b = 0; b < 4; b++) begin
      shape(b, 5, 300, 200, 2);
    end
    group_result("flat profile", 4'b1111, 4'b1111, 4'd12, 64, 8);
    wait_quiet();
    write_register(16'h0002, 32'd16);
    group_result("flat profile, threshold 16", 4'b1111, 4'b1111, 4'd13, 16, 8);
    wait_quiet();
    write_register(16'h0002, 32'd64);

    // decoder, 8 and 11 bits
    for (int b = 1; b < 4; b++) begin
      shape(b, 0, 0, 0);
    end
    for (int i = 0; i < 5; i++) begin
      bin = (int'(gray_encode(values_8[i])) << 3) + offsets_8[i];
      if (bin < 0) begin
        bin += 2048;
      end
      if (decode(bin, 8) != 11'(values_8[i])) begin
        fail($sformatf("bench decode of %0d", values_8[i]));
      end
      shape(0, bin, 20000, 10);
      command(4'b0001, OP_DET, 16'd5);
      group_result($sformatf("8 bits, value %0d", values_8[i]), 4'b1111, 4'b1111, 4'd1, 64, 8);
      wait_quiet();
    end
    shape(0, 2045, 20000, 10);
    command(4'b0001, OP_DET, 16'd5);
    group_result("8 bits, wrap", 4'b1111, 4'b1111, 4'd1, 64, 8);
    wait_quiet();
    write_register(16'h0004, 32'd11);
    for (int i = 0; i < 4; i++) begin
      shape(0, int'(gray_encode(values_11[i])), 20000, 10);
      command(4'b0001, OP_DET, 16'd5);
      group_result($sformatf("11 bits, value %0d", values_11[i]), 4'b1111, 4'b1111, 4'd2, 64, 11);
      if (decode(int'(gray_encode(values_11[i])), 11) != 11'(values_11[i])) begin
        fail($sformatf("bench decode of %0d", values_11[i]));
      end
      wait_quiet();
    end

    // settings are taken at prof_go
    shape(0, 1234, 20000, 10);
    predict(4'b1111, 64, bin, pass, peak, total);
    expect_group = 4'b1111;
    gos = go_count;
    command(4'b1111, OP_READY, 16'd3);
    while (go_count == gos) begin
      @(posedge clk);
    end
    write_register(16'h0004, 32'd8);
    expect_result("bits held at prof_go", 4'd3, bin, 11);
    wait_quiet();

    // scan chains of the branches, top chains left to the flow
    scan_en = 1'b1;
    for (int i = 0; i < 8; i++) begin
      scan_in = 20'($urandom);
      #1;
      if (scan_out != {scan_in[19:4], 4'b0}) begin
        fail($sformatf("scan_out %h for scan_in %h", scan_out, scan_in));
      end
    end
    scan_en = 1'b0;
    scan_in = '0;

    // reset clears results but not the pass-through
    apply_reset();
    read_check("status after reset", 16'h0007, 32'd0);
    read_check("result after reset", 16'h0006, 32'd0);
    read_check("weight after reset", 16'h0014, 32'd0);

    if (sd_checked < 1000 || beats_checked < 20 * (bdc_pkg::FFT_SIZE / bdc_pkg::POINTS) || depth_checked < 20) begin
      fail($sformatf("checks hardly ran: %0d soft-decision cycles, %0d beats, %0d depths", sd_checked, beats_checked,
                     depth_checked));
    end
    failures += dut.u_branch0.protocol_errors + dut.u_branch1.protocol_errors
        + dut.u_branch2.protocol_errors + dut.u_branch3.protocol_errors;
    if (failures == 0) begin
      $display("TOP TB PASS (%0d beats checked)", beats_checked);
    end else begin
      $display("TOP TB FAIL: %0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000000;
    $error("watchdog");
    $finish;
  end

endmodule
