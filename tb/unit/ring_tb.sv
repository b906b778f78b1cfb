// Unit bench of branch_ring: writes, run starts, detector reads and window read-outs against a sample history
`timescale 1ns / 1ps

module ring_tb;

  localparam int RING = 3072;
  localparam int MAX_SAMPLES = 40000;
  localparam int WINDOW_BUDGET = 1300;
  localparam int READ_LATENCY = 5;
  localparam int WINDOW_LIMIT = 20000;
  localparam int GAP_LIMIT = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic [19:0] sample_data = '0;
  logic        det_read_req = 1'b0;
  logic [11:0] det_read_pos = '0;
  logic        window_start = 1'b0;
  logic [11:0] window_pos = '0;
  logic        load_ready = 1'b0;

  logic [11:0] write_pos;
  logic        run_start;
  logic        sample_stored;
  logic        det_read_grant;
  logic        det_read_valid;
  logic [19:0] det_read_data;
  logic        load_valid;
  logic [19:0] load_first;
  logic [19:0] load_second;
  logic        window_done;

  always #4 clk = ~clk;

  // Reset falls just after time 0, so that the asynchronous resets of the
  // registers behind clock gates, which see no clock edge in reset, take it.
  initial #1 rst_n = 1'b0;

  branch_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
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

  // sample history and bench state
  logic [19:0] history [MAX_SAMPLES];
  int          written = 0;
  int          idle_before = 1000;
  logic        expect_run_start = 1'b0;
  logic [11:0] expect_pos = '0;
  logic        stored_due = 1'b0;
  int          errors = 0;
  int          cycle = 0;
  int          seed = 1;

  // detector-style reads: positions waiting to go out, samples waiting to come back
  logic [11:0] request_pos [$];
  logic [19:0] request_data [$];
  logic [19:0] return_data [$];
  int          return_asked [$];
  int          reads_checked = 0;
  int          asked_at = 0;
  int          shortest_read = 1000;

  // window read-out
  logic        window_busy = 1'b0;
  int          window_base = 0;
  int          window_pairs = 0;
  int          window_began = 0;
  int          window_longest = 0;
  int          windows_checked = 0;
  int          windows_timed = 0;
  int          ready_percent = 100;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // queue a read of the sample that is age samples old (1 is the newest)
  task automatic queue_read(input int age);
    int index;
    index = written - age;
    request_pos.push_back(12'(index % RING));
    request_data.push_back(history[index]);
  endtask

  // One sample after idle cycles, with the detector's four reads behind it.
  // The tasks drive on the falling edge. Verilator commits a nonblocking
  // assignment made just after a rising edge ahead of that edge's registers,
  // which the clock gates' latches, already closed, would not follow.
  task automatic send_sample(input int idle, input bit with_reads);
    int index;
    for (int c = 0; c < idle; c++) begin
      @(negedge clk);
    end
    index = written;
    history[index] = 20'($urandom(seed));
    seed = seed + 1;
    sample_valid <= 1'b1;
    sample_data <= history[index];
    expect_run_start <= (index == 0) || (idle > GAP_LIMIT);
    expect_pos <= 12'(index % RING);
    @(negedge clk);
    sample_valid <= 1'b0;
    written = index + 1;
    if (with_reads && written > 2600) begin
      queue_read(1 + $urandom_range(0, 2));
      queue_read(520 + $urandom_range(0, 8));
      queue_read(2048 + $urandom_range(0, 8));
      queue_read(2568 + $urandom_range(0, 8));
    end
  endtask

  // a window whose last sample is already stored, up to 700 samples back
  task automatic start_window(input int back);
    @(negedge clk);
    window_base = written - 2048 - back;
    window_pos <= 12'(window_base % RING);
    window_start <= 1'b1;
    window_busy = 1'b1;
    window_pairs = 0;
    window_began = cycle;
    @(negedge clk);
    window_start <= 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // writes and run starts
  always @(posedge clk) begin
    if (rst_n) begin
      if (sample_valid && write_pos != expect_pos) begin
        fail($sformatf("write_pos %0d, expected %0d", write_pos, expect_pos));
      end
      if (sample_valid && run_start != expect_run_start) begin
        fail($sformatf("run_start %0d at ring position %0d", run_start, expect_pos));
      end
      if (!sample_valid && run_start) begin
        fail("run_start without a sample");
      end
      if (sample_stored != stored_due) begin
        fail($sformatf("sample_stored %0d, expected %0d", sample_stored, stored_due));
      end
      stored_due <= sample_valid;
    end
  end

  // Detector read port. The detector counts on a read taking at least
  // READ_LATENCY cycles from its request to its data, so that is checked too.
  always @(posedge clk) begin
    if (rst_n) begin
      if (det_read_req && det_read_grant) begin
        void'(request_pos.pop_front());
        return_data.push_back(request_data.pop_front());
        return_asked.push_back(asked_at);
      end
      if (det_read_valid) begin
        if (return_data.size() == 0) begin
          fail("detector read data without a request");
        end else begin
          if (det_read_data !== return_data[0]) begin
            fail($sformatf("detector read %h, expected %h", det_read_data, return_data[0]));
          end else begin
            reads_checked++;
          end
          if (cycle - return_asked[0] < READ_LATENCY) begin
            fail($sformatf("detector read back after %0d cycles", cycle - return_asked[0]));
          end
          if (cycle - return_asked[0] < shortest_read) begin
            shortest_read = cycle - return_asked[0];
          end
          void'(return_data.pop_front());
          void'(return_asked.pop_front());
        end
      end
      if (request_pos.size() > 0) begin
        if (!det_read_req || det_read_grant) begin
          asked_at = cycle + 1;
        end
        det_read_req <= 1'b1;
        det_read_pos <= request_pos[0];
      end else begin
        det_read_req <= 1'b0;
      end
    end
  end

  // window pairs
  always @(posedge clk) begin
    if (rst_n) begin
      if (load_valid && !window_busy) begin
        fail("load_valid outside a read-out");
      end
      if (load_valid && load_ready) begin
        if (load_first !== history[window_base + window_pairs]
            || load_second !== history[window_base + window_pairs + 1024]) begin
          fail($sformatf("pair %0d of window at %0d: %h %h, expected %h %h", window_pairs, window_base % RING,
                         load_first, load_second, history[window_base + window_pairs],
                         history[window_base + window_pairs + 1024]));
        end
        window_pairs++;
      end
      if (window_done) begin
        if (!window_busy || window_pairs != 1024) begin
          fail($sformatf("window_done after %0d pairs", window_pairs));
        end
        if (ready_percent == 100) begin
          windows_timed++;
          if (cycle - window_began > window_longest) begin
            window_longest = cycle - window_began;
          end
          if (cycle - window_began > WINDOW_BUDGET) begin
            fail($sformatf("read-out took %0d cycles", cycle - window_began));
          end
        end
        window_busy = 1'b0;
        windows_checked++;
      end
      load_ready <= ($urandom_range(0, 99) < ready_percent);
      if ($isunknown({run_start, sample_stored, det_read_grant, det_read_valid, load_valid, window_done})) begin
        fail("unknown control output");
      end
    end
  end

  // a read-out that never ends fails the run rather than hanging it
  always @(posedge clk) begin
    if (window_busy && cycle - window_began > WINDOW_LIMIT) begin
      $display("cycle %0d: window at %0d not finished after %0d cycles, %0d pairs", cycle, window_base % RING,
               WINDOW_LIMIT, window_pairs);
      $display("BENCH FAIL (read-out stuck)");
      $fatal(1, "ring_tb failed");
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // fill at the tuner rate, with the detector's traffic
    for (int n = 0; n < 3000; n++) begin
      send_sample(19 + $urandom_range(0, 1), 1'b1);
    end

    // full-rate windows at every start lane, timed against the budget
    for (int w = 0; w < 12; w++) begin
      fork
        begin
          for (int n = 0; n < 120; n++) begin
            send_sample(19 + $urandom_range(0, 1), 1'b1);
          end
        end
        begin
          repeat ($urandom_range(0, 40)) @(posedge clk);
          start_window(w * 37 % 700);
          wait (!window_busy);
        end
      join
    end

    // windows with a stalling consumer; samples go on until the window is
    // out, so that no gap opens at the join
    ready_percent = 40;
    for (int w = 0; w < 6; w++) begin
      fork
        begin
          for (int n = 0; n < 200 || window_busy; n++) begin
            send_sample(19 + $urandom_range(0, 1), 1'b1);
          end
        end
        begin
          repeat ($urandom_range(0, 40)) @(posedge clk);
          start_window($urandom_range(0, 700));
          wait (!window_busy);
        end
      join
    end
    ready_percent = 100;

    // irregular strobes and the run-start boundary
    for (int n = 0; n < 2000; n++) begin
      case ($urandom_range(0, 199))
        0: send_sample(GAP_LIMIT, 1'b1);
        1: send_sample(GAP_LIMIT + 1, 1'b1);
        2: send_sample(300, 1'b1);
        default: send_sample(3 + $urandom_range(0, 30), 1'b1);
      endcase
    end
    repeat (100) @(posedge clk);

    if (request_pos.size() != 0 || return_data.size() != 0) begin
      fail($sformatf("%0d reads never granted, %0d never returned", request_pos.size(), return_data.size()));
    end
    $display("ring_tb: %0d samples, %0d detector reads checked (shortest %0d cycles), %0d windows checked, longest timed read-out %0d cycles of %0d",
             written, reads_checked, shortest_read, windows_checked, window_longest, WINDOW_BUDGET);
    if (errors == 0 && windows_checked == 18 && windows_timed == 12) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "ring_tb failed");
    end
  end

endmodule
