// Unit bench of branch_detector with branch_ring against detector_vectors.py
`timescale 1ns / 1ps

module detector_tb;

  localparam int MAX_SAMPLES = 40000;
  localparam int MAX_EVENTS = 64;
  localparam int ARM_DELAY = 10;
  localparam int DECISION_LAG = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic [19:0] sample_data = '0;
  logic        arm = 1'b0;
  logic [7:0]  threshold = '0;

  logic [11:0] write_pos;
  logic        run_start;
  logic        sample_stored;
  logic        det_read_req;
  logic [11:0] det_read_pos;
  logic        det_read_grant;
  logic        det_read_valid;
  logic [19:0] det_read_data;
  logic        load_valid;
  logic [19:0] load_first;
  logic [19:0] load_second;
  logic        window_done;
  logic        det_valid;
  logic [11:0] det_start;
  logic [15:0] det_metric;
  logic        det_reject;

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
    .window_start(1'b0),
    .window_pos(12'd0),
    .load_valid(load_valid),
    .load_ready(1'b0),
    .load_first(load_first),
    .load_second(load_second),
    .window_done(window_done)
  );

  branch_detector u_detector (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .write_pos(write_pos),
    .run_start(run_start),
    .arm(arm),
    .threshold(threshold),
    .det_read_req(det_read_req),
    .det_read_pos(det_read_pos),
    .det_read_grant(det_read_grant),
    .det_read_valid(det_read_valid),
    .det_read_data(det_read_data),
    .det_valid(det_valid),
    .det_start(det_start),
    .det_metric(det_metric),
    .det_reject(det_reject)
  );

  // stimulus and expected events
  logic [19:0] words [MAX_SAMPLES];
  int          idles [MAX_SAMPLES];
  int          arms [MAX_SAMPLES];
  int          sample_count;
  logic [63:0] expect_kind [MAX_EVENTS];
  int          expect_sample [MAX_EVENTS];
  int          expect_start [MAX_EVENTS];
  int          expect_metric [MAX_EVENTS];
  int          expect_count;
  int          check_sample [MAX_EVENTS];
  int          check_metric [MAX_EVENTS];
  int          check_count;

  string       folder;
  int          errors = 0;
  int          seen = 0;
  int          checks_seen = 0;
  int          strobes = 0;
  int          largest_lag = 0;
  int          busiest_queue = 0;
  logic [11:0] decided_pos;

  task automatic load_vectors();
    int file;
    int items;
    int value;
    logic [19:0] word;
    int idle;
    int level;
    logic [63:0] kind;
    int n;
    int start;
    int metric;

    file = $fopen({folder, "/samples.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/samples.txt", folder);
    end
    items = $fscanf(file, "%d %d\n", value, sample_count);
    if (items != 2 || sample_count > MAX_SAMPLES) begin
      $fatal(1, "bad header in %s/samples.txt", folder);
    end
    threshold = 8'(value);
    for (int k = 0; k < sample_count; k++) begin
      items = $fscanf(file, "%h %d %d\n", word, idle, level);
      if (items != 3) begin
        $fatal(1, "bad sample line %0d in %s/samples.txt", k + 2, folder);
      end
      words[k] = word;
      idles[k] = idle;
      arms[k] = level;
    end
    $fclose(file);

    file = $fopen({folder, "/expected.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/expected.txt", folder);
    end
    items = $fscanf(file, "%d\n", expect_count);
    if (items != 1 || expect_count > MAX_EVENTS) begin
      $fatal(1, "bad header in %s/expected.txt", folder);
    end
    for (int k = 0; k < expect_count; k++) begin
      items = $fscanf(file, "%s %d %d %d\n", kind, n, start, metric);
      if (items != 4) begin
        $fatal(1, "bad event line %0d in %s/expected.txt", k + 2, folder);
      end
      expect_kind[k] = kind;
      expect_sample[k] = n;
      expect_start[k] = start;
      expect_metric[k] = metric;
    end
    $fclose(file);

    file = $fopen({folder, "/checks.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/checks.txt", folder);
    end
    items = $fscanf(file, "%d\n", check_count);
    if (items != 1 || check_count > MAX_EVENTS) begin
      $fatal(1, "bad header in %s/checks.txt", folder);
    end
    for (int k = 0; k < check_count; k++) begin
      items = $fscanf(file, "%d %d\n", n, metric);
      if (items != 2) begin
        $fatal(1, "bad check line %0d in %s/checks.txt", k + 2, folder);
      end
      check_sample[k] = n;
      check_metric[k] = metric;
    end
    $fclose(file);
  endtask

  // samples, with the arm level of sample n applied a little after its strobe
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    load_vectors();
    $display("detector_tb: %s, %0d samples, threshold %0d, %0d events expected",
             folder, sample_count, threshold, expect_count);

    // Reset is released on a falling edge. Released just after a rising edge,
    // the gates that open during reset pass that edge too, and Verilator
    // counts it in the ring's write position.
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    arm <= arms[0] != 0;
    repeat (4) @(posedge clk);

    // The samples are driven on the falling edge. Verilator commits a
    // nonblocking assignment made just after a rising edge ahead of that
    // edge's registers, which the clock gates' latches would not follow.
    for (int n = 0; n < sample_count; n++) begin
      for (int c = 0; c < idles[n]; c++) begin
        @(negedge clk);
        if (n > 0 && (c == ARM_DELAY - 1 || c == idles[n] - 1)) begin
          arm <= arms[n - 1] != 0;
        end
      end
      sample_valid <= 1'b1;
      sample_data <= words[n];
      strobes = n + 1;
      @(negedge clk);
      sample_valid <= 1'b0;
    end
    repeat (ARM_DELAY) @(posedge clk);
    arm <= arms[sample_count - 1] != 0;
    repeat (200) @(posedge clk);

    if (seen != expect_count) begin
      $display("event count: %0d seen, %0d expected", seen, expect_count);
      errors++;
    end
    if (checks_seen != check_count) begin
      $display("checks at n0 + 504: %0d seen, %0d expected", checks_seen, check_count);
      errors++;
    end
    $display("detector_tb: %0d events, %0d checks, largest decision lag %0d samples, backlog up to %0d",
             seen, checks_seen, largest_lag, busiest_queue);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "detector_tb failed");
    end
  end

  // event check
  always @(posedge clk) begin
    if (rst_n && (det_valid || det_reject)) begin
      int lag;
      if (seen >= expect_count) begin
        $display("unexpected %s at strobe %0d", det_valid ? "det" : "reject", strobes);
        errors++;
      end else begin
        lag = strobes - 1 - expect_sample[seen];
        if (lag > largest_lag) begin
          largest_lag = lag;
        end
        if (det_valid && expect_kind[seen] != "det") begin
          $display("event %0d: det (start %0d metric %0d), expected %0s at sample %0d",
                   seen, det_start, det_metric, expect_kind[seen], expect_sample[seen]);
          errors++;
        end else if (det_reject && expect_kind[seen] != "reject") begin
          $display("event %0d: reject, expected det at sample %0d", seen, expect_sample[seen]);
          errors++;
        end else if (det_valid && (det_start != 12'(expect_start[seen]) || det_metric != 16'(expect_metric[seen]))) begin
          $display("event %0d: det start %0d metric %0d, expected start %0d metric %0d",
                   seen, det_start, det_metric, expect_start[seen], expect_metric[seen]);
          errors++;
        end else if (decided_pos != 12'(expect_sample[seen] % 3072)) begin
          $display("event %0d: decided on ring position %0d, expected sample %0d (position %0d)",
                   seen, decided_pos, expect_sample[seen], expect_sample[seen] % 3072);
          errors++;
        end else if (lag < 0 || lag > DECISION_LAG) begin
          $display("event %0d: decided %0d samples after sample %0d", seen, lag, expect_sample[seen]);
          errors++;
        end else begin
          $display("event %0d: %s at sample %0d%s", seen, det_valid ? "det" : "reject",
                   expect_sample[seen], det_valid ? $sformatf(" start %0d metric %0d", det_start, det_metric) : "");
        end
      end
      seen++;
    end
  end

  // M_R at every check at n0 + 504, stored or decided (states 1 and 2 are
  // the region and the check)
  logic check_now;

  assign check_now = u_detector.evaluate && u_detector.since_next == 12'd504
                     && (u_detector.search_state == 2'd2
                         || (u_detector.search_state == 2'd1 && (u_detector.region_end || !u_detector.greater)));

  always @(posedge clk) begin
    if (rst_n && check_now) begin
      if (checks_seen >= check_count) begin
        $display("unexpected check at n0 + 504, M_R %0d, strobe %0d", u_detector.repeat_metric, strobes);
        errors++;
      end else if (u_detector.work_pos != 12'(check_sample[checks_seen] % 3072)
                   || u_detector.repeat_metric != 10'(check_metric[checks_seen])) begin
        $display("check %0d: M_R %0d on ring position %0d, expected %0d at sample %0d",
                 checks_seen, u_detector.repeat_metric, u_detector.work_pos,
                 check_metric[checks_seen], check_sample[checks_seen]);
        errors++;
      end
      checks_seen++;
    end
  end

  // the sample that the search is deciding on
  always @(posedge clk) begin
    decided_pos <= u_detector.work_pos;
  end

  // det_start and det_metric hold while the detector is disarmed; a change
  // comes from a decision in the cycle before, with that cycle's arm level
  logic [11:0] held_start;
  logic [15:0] held_metric;
  logic        held_arm;

  always @(posedge clk) begin
    held_start <= det_start;
    held_metric <= det_metric;
    held_arm <= arm;
  end

  // Internal hazards. A return must not land in an operand that steps still
  // need (the read timing rests on the ring's shortest latency), E must hold
  // still while T E is formed, the sums while the decision reads them, and
  // the backlog and the reads in flight must stay within their counters.
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_detector.backlog > busiest_queue) begin
        busiest_queue = u_detector.backlog;
      end
      if (det_read_valid && u_detector.have_lag) begin
        $display("read returned over x[n-2048] or x[n-2568] still in use, strobe %0d", strobes);
        errors++;
      end
      if (u_detector.return_new && u_detector.have_new) begin
        $display("read returned over x[n] still in use, strobe %0d", strobes);
        errors++;
      end
      if (u_detector.return_repeat && u_detector.have_repeat) begin
        $display("read returned over x[n-504] still in use, strobe %0d", strobes);
        errors++;
      end
      if (u_detector.return_near && u_detector.have_near) begin
        $display("read returned over x[n-520] still in use, strobe %0d", strobes);
        errors++;
      end
      if (det_read_valid && u_detector.flight_count == 3'd0) begin
        $display("read returned with none in flight, strobe %0d", strobes);
        errors++;
      end
      if (u_detector.read_issue && !det_read_valid && u_detector.flight_count == 3'd4) begin
        $display("more than four reads in flight, strobe %0d", strobes);
        errors++;
      end
      if (u_detector.decide_first && u_detector.scale_busy) begin
        $display("threshold product not ready at the decision, strobe %0d", strobes);
        errors++;
      end
      if (u_detector.scale_busy && u_detector.step_issue && u_detector.destination == 2'd0) begin
        $display("energy changed while T E was formed, strobe %0d", strobes);
        errors++;
      end
      if ((u_detector.decide_first || u_detector.decide_second) && u_detector.step_issue) begin
        $display("sums changed during the decision, strobe %0d", strobes);
        errors++;
      end
      if (sample_valid && !run_start && u_detector.backlog == 5'd31 && !u_detector.finish) begin
        $display("sample backlog overflow at strobe %0d", strobes);
        errors++;
      end
      if (run_start && (u_detector.backlog != 5'd0 || det_read_req || u_detector.flight_count != 3'd0
                        || u_detector.scale_busy || u_detector.decide_second)) begin
        $display("run start with the previous run still in the detector, strobe %0d", strobes);
        errors++;
      end
      if (!held_arm && (det_start != held_start || det_metric != held_metric)) begin
        $display("det_start or det_metric moved while disarmed, strobe %0d", strobes);
        errors++;
      end
      if ($isunknown({det_valid, det_reject, det_read_req, det_read_valid, det_start, det_metric})) begin
        $display("unknown output at strobe %0d", strobes);
        errors++;
      end
    end
  end

endmodule
