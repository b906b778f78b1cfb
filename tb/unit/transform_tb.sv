// Unit bench of branch_transform against the vectors of transform_vectors.py
`timescale 1ns / 1ps

module transform_tb;

  localparam int POINTS = bdc_pkg::POINTS;
  localparam int WINDOWS = 4;
  localparam int PRODUCT_SETS = 3;
  localparam int STEPS = 512;
  localparam int BEATS = 2048 / POINTS;
  localparam int STREAM_WIDTH = POINTS * 34;
  localparam int LOAD_BUDGET = 1100;
  localparam int FORWARD_BUDGET = POINTS == 2 ? 10500 : 6000;

  // An exchange with a responder that is always ready may add at most one cycle a step, and this
  // margin, to the reference unit's pace of one lane a cycle.
  localparam int EXCHANGE_MARGIN = 60;

  // The sequencer counts on the first stream beat this many cycles after op_start.
  localparam int STREAM_LATENCY = 5;

  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_FORWARD = 3'd1;
  localparam logic [2:0] OP_EXCHANGE = 3'd2;
  localparam logic [2:0] OP_INVERSE = 3'd3;
  localparam logic [2:0] OP_STREAM = 3'd4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         op_start = 1'b0;
  logic [2:0]   op_code = 3'd0;
  logic         op_busy;
  logic         op_done;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [19:0]  load_first = '0;
  logic [19:0]  load_second = '0;
  logic         carrier_valid;
  logic         carrier_ready;
  logic         carrier_high;
  logic [31:0]  carrier_data;
  logic         product_valid = 1'b0;
  logic         product_ready;
  logic [1:0]   product_lane = '0;
  logic         product_end = 1'b0;
  logic [31:0]  product_data = '0;
  logic         stream_valid;
  logic [STREAM_WIDTH-1:0] stream_data;

  always #4 clk = !clk;

  branch_transform dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  // vectors
  logic [19:0]  window [WINDOWS][2048];
  logic [127:0] expected_carriers [WINDOWS][STEPS];
  logic [127:0] products [PRODUCT_SETS][STEPS];
  logic [STREAM_WIDTH-1:0] expected_stream [PRODUCT_SETS][BEATS];
  logic [19:0]  sample_buffer [2048];
  logic [127:0] step_buffer [STEPS];
  logic [STREAM_WIDTH-1:0] beat_buffer [BEATS];
  string        vector_folder;

  int           errors = 0;
  int           cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // load driver
  bit           load_active = 0;
  int           load_window = 0;
  int           load_gap_percent = 0;
  int           load_index = 0;

  always @(posedge clk) begin
    if (load_active) begin
      int next_index;
      next_index = load_index + int'(load_valid && load_ready);
      load_index <= next_index;
      if (next_index < 1024 && (load_valid && !load_ready || $urandom_range(99) >= load_gap_percent)) begin
        load_valid <= 1'b1;
        load_first <= window[load_window][next_index];
        load_second <= window[load_window][next_index + 1024];
      end else begin
        load_valid <= 1'b0;
      end
    end else begin
      load_valid <= 1'b0;
      load_index <= 0;
    end
  end

  // Exchange responder, a model of the reference unit's side of the port. It walks the lanes of
  // each offered step in order, one a cycle when it is ready, reading each lane in the cycle after
  // it named it, and takes the step with its last lane. Each lane read comes back as a product
  // after a delay, in the same order. With echo set it walks all four lanes and returns the
  // carriers; otherwise it walks the lanes that carry a nonzero product and, at random, some that
  // carry zero, with a lane 2 or 3 in every step.
  bit           responder_active = 0;
  bit           responder_echo = 0;
  int           responder_set = 0;
  int           ready_percent = 100;
  int           product_delay = 1;
  int           product_percent = 100;
  logic [127:0] seen_carriers [STEPS];
  int           carriers_seen = 0;
  int           products_sent = 0;
  int           pending_lane [$];
  int           pending_time [$];
  logic [32:0]  pending_product [$];
  logic [3:0]   walk_pattern [STEPS];

  bit           walk_armed = 0;
  int           lanes_walked = 0;
  bit           walking = 0;
  int           walk_step = 0;
  logic [3:0]   walk_lanes = '0;
  logic [1:0]   walk_lane;
  logic         walk_last;
  bit           next_valid = 0;
  logic [1:0]   next_lane = '0;
  logic         next_last = 1'b0;
  int           next_step = 0;
  bit           reader_go = 0;
  logic         reader_issue;
  logic         reader_move;

  function automatic logic [3:0] step_pattern(input int set, input int step, input bit echo);
    logic [3:0] lanes;
    if (echo) begin
      return 4'b1111;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = products[set][step][32 * lane +: 32] != 32'd0 || $urandom_range(3) == 0;
    end
    if (lanes[3:2] == 2'b00) begin
      lanes[2 + $urandom_range(1)] = 1'b1;
    end
    return lanes;
  endfunction

  always_comb begin
    walk_lane = 2'd3;
    for (int lane = 2; lane >= 0; lane--) begin
      if (walk_lanes[lane]) begin
        walk_lane = 2'(lane);
      end
    end
  end

  assign walk_last = (walk_lanes & (walk_lanes - 4'd1)) == 4'd0;
  assign reader_issue = next_valid && carrier_valid && reader_go;
  assign reader_move = !next_valid || reader_issue;
  assign carrier_ready = next_valid && next_last && reader_go;
  assign carrier_high = reader_move ? walk_lane[0] : next_lane[0];
  assign carrier_data = next_lane[1] ? stream_data[65:34] : stream_data[31:0];

  always @(posedge clk) begin
    if (responder_active) begin
      bit product_taken;
      product_taken = product_valid && product_ready;
      if (reader_issue) begin
        logic [31:0] value;
        lanes_walked++;
        seen_carriers[next_step][32 * next_lane +: 32] = carrier_data;
        value = responder_echo ? carrier_data : products[responder_set][next_step][32 * next_lane +: 32];
        pending_lane.push_back(int'(next_lane));
        pending_time.push_back(cycle + product_delay);
        pending_product.push_back({next_lane[0] || !walk_pattern[next_step][next_lane + 2'd1], value});
      end
      if (carrier_valid && carrier_ready) begin
        if (next_step != carriers_seen || int'(dut.u_control.carrier_count) != carriers_seen) begin
          $display("ERROR: carrier step %0d arrived as step %0d", carriers_seen, dut.u_control.carrier_count);
          errors++;
        end
        carriers_seen++;
      end
      if (reader_move) begin
        next_valid <= walking;
        next_lane <= walk_lane;
        next_last <= walk_last;
        next_step <= walk_step;
        if (walking && walk_last) begin
          walking <= walk_step < STEPS - 1;
          walk_step <= walk_step + 1;
          walk_lanes <= walk_step < STEPS - 1 ? walk_pattern[walk_step + 1] : 4'd0;
        end else if (walking) begin
          walk_lanes[walk_lane] <= 1'b0;
        end
      end
      if (walk_armed) begin
        walk_armed = 0;
        walking <= 1;
        walk_step <= 0;
        walk_lanes <= walk_pattern[0];
      end
      reader_go <= $urandom_range(99) < ready_percent;
      if (product_taken) begin
        if (pending_lane[0] == 3 || walk_pattern[products_sent] >> (pending_lane[0] + 1) == 4'd0) begin
          products_sent++;
        end
        void'(pending_lane.pop_front());
        void'(pending_time.pop_front());
        void'(pending_product.pop_front());
      end
      if (pending_lane.size() > 0
          && (product_valid && !product_taken
              || pending_time[0] <= cycle && $urandom_range(99) < product_percent)) begin
        product_valid <= 1'b1;
        product_lane <= 2'(pending_lane[0]);
        product_end <= pending_product[0][32];
        product_data <= pending_product[0][31:0];
      end else begin
        product_valid <= 1'b0;
      end
    end else begin
      product_valid <= 1'b0;
      next_valid <= 0;
      walking <= 0;
      reader_go <= 0;
      pending_lane.delete();
      pending_time.delete();
      pending_product.delete();
    end
  end

  // stream monitor
  bit           stream_active = 0;
  logic [STREAM_WIDTH-1:0] seen_stream [BEATS];
  int           beats_seen = 0;
  int           stream_first_cycle = 0;
  int           stream_last_cycle = 0;
  int           start_cycle = 0;

  always @(posedge clk) begin
    if (op_start) begin
      start_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (stream_valid) begin
      if (!stream_active || beats_seen >= BEATS) begin
        $display("ERROR: stream beat outside a stream operation");
        errors++;
      end else begin
        if (beats_seen == 0) begin
          stream_first_cycle = cycle;
        end
        seen_stream[beats_seen] = stream_data;
        beats_seen++;
        stream_last_cycle = cycle;
      end
    end
  end

  // protocol checks
  always @(posedge clk) begin
    if (rst_n && op_done && op_busy) begin
      $display("ERROR: op_done while op_busy");
      errors++;
    end
    if (rst_n && dut.u_control.read_now && dut.u_control.write_now) begin
      $display("ERROR: bank read and write wanted in the same cycle");
      errors++;
    end
    if (rst_n && carrier_valid && !(op_busy && op_code == OP_EXCHANGE)) begin
      $display("ERROR: carrier_valid outside an exchange");
      errors++;
    end
  end

  // the banks are left alone between operations
  logic         busy_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && dut.bank_request != 2'b00 && !busy_before) begin
      $display("ERROR: bank request outside an operation");
      errors++;
    end
    busy_before = op_busy;
  end

  // A carrier step is neither withdrawn nor changed before it moves: a lane shown again shows the
  // same value. Each half shows lane 2h + dut.carrier_select on point h of the stream wires.
  bit           carrier_waiting = 0;
  logic [127:0] carrier_shown;
  logic [3:0]   carrier_shown_lanes = '0;

  always @(posedge clk) begin
    if (carrier_waiting && !carrier_valid) begin
      $display("ERROR: carrier step %0d withdrawn before it moved", dut.u_control.carrier_count);
      errors++;
    end
    for (int h = 0; h < 2; h++) begin
      int lane;
      lane = 2 * h + int'(dut.carrier_select);
      if (carrier_valid && carrier_shown_lanes[lane] && stream_data[34 * h +: 32] !== carrier_shown[32 * lane +: 32]) begin
        $display("ERROR: carrier step %0d changed before it moved", dut.u_control.carrier_count);
        errors++;
      end
      if (carrier_valid) begin
        carrier_shown[32 * lane +: 32] = stream_data[34 * h +: 32];
        carrier_shown_lanes[lane] = 1'b1;
      end
    end
    carrier_waiting = rst_n && carrier_valid && !carrier_ready;
    if (!carrier_waiting) begin
      carrier_shown_lanes = '0;
    end
  end

  // one operation; returns the cycles from op_start to op_done
  task automatic run_operation(input logic [2:0] code, output int cycles);
    @(negedge clk);
    op_code = code;
    op_start = 1'b1;
    @(negedge clk);
    op_start = 1'b0;
    cycles = 1;
    while (!op_done && cycles < 40000) begin
      if (!op_busy && code <= OP_STREAM) begin
        $display("ERROR: op_busy low before op_done");
        errors++;
      end
      @(negedge clk);
      cycles++;
    end
    if (!op_done) begin
      $display("ERROR: operation %0d did not finish", code);
      errors++;
    end
    @(negedge clk);
    if (op_done || op_busy) begin
      $display("ERROR: op_done longer than one cycle or op_busy after it");
      errors++;
    end
  endtask

  task automatic check_carriers(input int number);
    int mismatches = 0;
    for (int j = 0; j < STEPS; j++) begin
      if (seen_carriers[j] !== expected_carriers[number][j]) begin
        if (mismatches < 4) begin
          $display("ERROR: window %0d step %0d carriers %h, expected %h", number, j,
                   seen_carriers[j], expected_carriers[number][j]);
        end
        mismatches++;
      end
    end
    if (carriers_seen != STEPS) begin
      $display("ERROR: window %0d: %0d carrier steps", number, carriers_seen);
      errors++;
    end
    errors += mismatches;
    $display("window %0d: %0d of %0d carrier steps differ", number, mismatches, STEPS);
  endtask

  task automatic check_stream(input int number, input int pass);
    int mismatches = 0;
    for (int b = 0; b < BEATS; b++) begin
      if (seen_stream[b] !== expected_stream[number][b]) begin
        if (mismatches < 4) begin
          $display("ERROR: products %0d pass %0d beat %0d stream %h, expected %h", number, pass, b,
                   seen_stream[b], expected_stream[number][b]);
        end
        mismatches++;
      end
    end
    if (beats_seen != BEATS || stream_last_cycle - stream_first_cycle != BEATS - 1) begin
      $display("ERROR: products %0d: %0d beats over %0d cycles", number, beats_seen,
               stream_last_cycle - stream_first_cycle + 1);
      errors++;
    end
    if (stream_first_cycle - start_cycle != STREAM_LATENCY) begin
      $display("ERROR: products %0d: first beat %0d cycles after op_start, expected %0d", number,
               stream_first_cycle - start_cycle, STREAM_LATENCY);
      errors++;
    end
    errors += mismatches;
    $display("products %0d pass %0d: %0d of %0d beats differ", number, pass, mismatches, BEATS);
  endtask

  task automatic load_window_operation(input int number, input int gap_percent, output int cycles);
    load_window = number;
    load_gap_percent = gap_percent;
    load_active = 1;
    run_operation(OP_LOAD, cycles);
    load_active = 0;
  endtask

  task automatic exchange_operation(input bit echo, input int set, input int ready, input int delay,
                                    input int answer, output int cycles);
    responder_echo = echo;
    responder_set = set;
    ready_percent = ready;
    product_delay = delay;
    product_percent = answer;
    carriers_seen = 0;
    products_sent = 0;
    lanes_walked = 0;
    for (int j = 0; j < STEPS; j++) begin
      walk_pattern[j] = step_pattern(set, j, echo);
    end
    walk_armed = 1;
    responder_active = 1;
    run_operation(OP_EXCHANGE, cycles);
    if (products_sent != STEPS) begin
      $display("ERROR: exchange ended after %0d product steps", products_sent);
      errors++;
    end
    responder_active = 0;
  endtask

  task automatic stream_operation(output int cycles);
    beats_seen = 0;
    stream_active = 1;
    run_operation(OP_STREAM, cycles);
    stream_active = 0;
  endtask

  initial begin
    int cycles;
    int load_cycles;
    int forward_cycles;
    int exchange_cycles;
    int exchange_lanes;
    int exchange_even_cycles;
    int exchange_even_lanes;
    int inverse_cycles;
    int stream_cycles;
    int window_count;
    int product_count;
    int point_count;
    int counts_file;

    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      vector_folder = "build/transform";
    end
    counts_file = $fopen({vector_folder, "/counts.txt"}, "r");
    if (counts_file == 0) begin
      $display("ERROR: no vectors in %s", vector_folder);
      $display("BENCH FAIL");
      $error("vectors missing");
      $finish;
    end
    if ($fscanf(counts_file, "%d %d %d", window_count, product_count, point_count) != 3) begin
      window_count = 0;
    end
    $fclose(counts_file);
    if (window_count != WINDOWS || product_count != PRODUCT_SETS || point_count != POINTS) begin
      $display("ERROR: vector folder holds %0d windows, %0d product sets and %0d points a beat, expected %0d, %0d and %0d",
               window_count, product_count, point_count, WINDOWS, PRODUCT_SETS, POINTS);
      errors++;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      $readmemh($sformatf("%s/window_%0d.hex", vector_folder, w), sample_buffer);
      $readmemh($sformatf("%s/carriers_%0d.hex", vector_folder, w), step_buffer);
      window[w] = sample_buffer;
      expected_carriers[w] = step_buffer;
    end
    for (int p = 0; p < PRODUCT_SETS; p++) begin
      $readmemh($sformatf("%s/products_%0d.hex", vector_folder, p), step_buffer);
      $readmemh($sformatf("%s/stream_%0d.hex", vector_folder, p), beat_buffer);
      products[p] = step_buffer;
      expected_stream[p] = beat_buffer;
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if (op_busy || op_done || load_ready || carrier_valid || product_ready || stream_valid) begin
      $display("ERROR: outputs active after reset");
      errors++;
    end

    // forward transform: load and forward, carriers read back by an exchange
    for (int w = 0; w < WINDOWS; w++) begin
      load_window_operation(w, w == 0 ? 0 : 30, cycles);
      if (w == 0) begin
        load_cycles = cycles;
      end
      run_operation(OP_FORWARD, cycles);
      forward_cycles = cycles;
      if (w == 0) begin
        exchange_operation(1, 0, 100, 1, 100, cycles);
        exchange_cycles = cycles;
        exchange_lanes = lanes_walked;
      end else begin
        exchange_operation(1, 0, 60, 3 + w, 70, cycles);
      end
      check_carriers(w);
      $display("window %0d: forward %0d cycles, exchange %0d cycles", w, forward_cycles, cycles);
    end

    // inverse transform: known products, inverse, two streams
    for (int p = 0; p < PRODUCT_SETS; p++) begin
      exchange_operation(0, p, p == 0 ? 100 : 50, 2 + p, p == 0 ? 100 : 60, cycles);
      if (p == 0) begin
        exchange_even_cycles = cycles;
        exchange_even_lanes = lanes_walked;
      end
      run_operation(OP_INVERSE, cycles);
      inverse_cycles = cycles;
      for (int pass = 0; pass < 2; pass++) begin
        stream_operation(cycles);
        stream_cycles = cycles;
        check_stream(p, pass);
      end
    end

    // an unknown operation code completes at once
    run_operation(3'd7, cycles);
    if (cycles > 3) begin
      $display("ERROR: unknown operation took %0d cycles", cycles);
      errors++;
    end

    $display("cycles at %0d points: LOAD %0d (one pair a cycle), FORWARD %0d, EXCHANGE %0d for %0d lanes and %0d for %0d lanes (responder always ready, products after 1 and 2 cycles), INVERSE %0d, STREAM %0d",
             POINTS, load_cycles, forward_cycles, exchange_cycles, exchange_lanes, exchange_even_cycles,
             exchange_even_lanes, inverse_cycles, stream_cycles);
    if (load_cycles > LOAD_BUDGET || forward_cycles > FORWARD_BUDGET || inverse_cycles > FORWARD_BUDGET
        || exchange_cycles > exchange_lanes + STEPS + EXCHANGE_MARGIN
        || exchange_even_cycles > exchange_even_lanes + STEPS + EXCHANGE_MARGIN) begin
      $display("ERROR: cycle budget exceeded");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("transform bench failed");
    end
    $finish;
  end

endmodule
