// Runs of the A/321 bootstrap, the detector and the profile lockstep
`timescale 1ns/1ps

module bdc_bootstrap_cases;

  localparam int ADDR_CTRL = 'h001;
  localparam int ADDR_EST = 'h014;
  localparam int ADDR_DET = 'h018;
  localparam int POLL_CYCLES = 300;

  // the bursts of the interface's bound: tuner, strobes and their spacing
  localparam int BURST_TUNER [2] = '{0, 2};
  localparam int BURST_STROBES [2] = '{16, 60};
  localparam int BURST_SPACING [2] = '{4, 14};

  // A CTRL write must be taken this soon after its marked strobe.
  localparam int WRITE_LATE = 200;

  // '# mark NAME TUNER SAMPLE [VALUE]' lines of expected.txt
  string mark_name [$];
  int    mark_tuner [$];
  int    mark_sample [$];
  int    mark_value [$];

  // words of a line, split at blanks
  function automatic void split(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int n = 0; n < line.len(); n++) begin
      byte letter = line.getc(n);
      if (letter == " " || letter == "\t" || letter == "\n" || letter == "\r") begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(letter)};
      end
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  function automatic void read_marks(string name);
    string path = {kielce_bdc_tb.case_root, "/", name, "/expected.txt"};
    string line;
    string words [$];
    int    fd;

    mark_name.delete();
    mark_tuner.delete();
    mark_sample.delete();
    mark_value.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      kielce_bdc_tb.fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      split(line, words);
      if (words.size() < 2 || words[0] != "#" || words[1] != "mark") continue;
      if (words.size() < 5 || words.size() > 6 || words[3].atoi() < 0 || words[3].atoi() > 3) begin
        kielce_bdc_tb.fail($sformatf("%s: unreadable mark line: %s", path, line));
        continue;
      end
      mark_name.push_back(words[2]);
      mark_tuner.push_back(words[3].atoi());
      mark_sample.push_back(words[4].atoi());
      mark_value.push_back(words.size() == 6 ? words[5].atoi() : 0);
    end
    $fclose(fd);
  endfunction

  function automatic int find_mark(string name, int tuner);
    foreach (mark_name[n]) if (mark_name[n] == name && (tuner < 0 || mark_tuner[n] == tuner)) return n;
    return -1;
  endfunction

  function automatic void begin_case(string name, int mode);
    kielce_bdc_tb.load_case(name);
    read_marks(name);
    kielce_bdc_tb.set_watchdog(kielce_bdc_tb.case_cycles() + 200000);
    kielce_bdc_tb.check.tuner_activity = 1'b1;
    kielce_bdc_tb.check.result_mode = mode;
  endfunction

  task automatic settings();
    kielce_bdc_tb.configure({26'd0, 1'b1, 1'b1, 4'(kielce_bdc_tb.check.config_enable)},
                            kielce_bdc_tb.check.config_go_timeout);
  endtask

  // EST and DET of every branch, read every 300 cycles, must hold their last
  // value until the next estimate or start of expected.txt (as in
  // syncreset), and a marked CTRL write goes out when its tuner strobes the
  // marked sample.
  task automatic watch(string name);
    longint next_poll = kielce_bdc_tb.cycle;
    int     ctrl = find_mark("ctrl", -1);
    longint strobed = -1;

    while (!kielce_bdc_tb.check.case_done(kielce_bdc_tb.finished_cycle)) begin
      if (ctrl >= 0 && strobed < 0 && kielce_bdc_tb.tuner_index[mark_tuner[ctrl]] >= mark_sample[ctrl]) begin
        strobed = kielce_bdc_tb.cycle;
        kielce_bdc_tb.check.ctrl_value = 32'(mark_value[ctrl]);
        kielce_bdc_tb.write_reg(ADDR_CTRL, kielce_bdc_tb.check.ctrl_value);
        $display("%s: CTRL %h taken in cycle %0d, %0d cycles after tuner %0d passed sample %0d", name,
                 mark_value[ctrl], kielce_bdc_tb.taken_log[kielce_bdc_tb.taken_log.size() - 1], kielce_bdc_tb.taken_log[kielce_bdc_tb.taken_log.size() - 1] - strobed, mark_tuner[ctrl],
                 mark_sample[ctrl]);
        if (kielce_bdc_tb.taken_log[kielce_bdc_tb.taken_log.size() - 1] - strobed > WRITE_LATE) begin
          kielce_bdc_tb.fail($sformatf("%s: CTRL write taken %0d cycles after its strobe", name,
                                       kielce_bdc_tb.taken_log[kielce_bdc_tb.taken_log.size() - 1] - strobed));
        end
      end
      if (kielce_bdc_tb.cycle >= next_poll) begin
        kielce_bdc_tb.read_regs(ADDR_EST, 8);
        kielce_bdc_tb.check.check_progress(name);
        next_poll = kielce_bdc_tb.cycle + POLL_CYCLES;
      end
      @(posedge kielce_bdc_tb.clk);
    end
    if (ctrl >= 0 && strobed < 0) kielce_bdc_tb.fail($sformatf("%s: tuner %0d never strobed sample %0d for the CTRL write",
                                                               name, mark_tuner[ctrl], mark_sample[ctrl]));
  endtask

  // DET of every branch against the last start of expected.txt
  task automatic check_detection(string what);
    kielce_bdc_tb.read_regs(ADDR_DET, 4);
    kielce_bdc_tb.check.compare_top(ADDR_DET, what);
  endtask

  // ---------------------------------------------------------------------
  // a321: the bootstrap as A/321 sends it, every register at its reset value

  task automatic run_a321();
    begin_case("a321", kielce_bdc_tb.MODE_EXACT);
    kielce_bdc_tb.start_case(0, 1'b0);
    kielce_bdc_tb.check.reset_model();
    kielce_bdc_tb.wait_link_ready();
    kielce_bdc_tb.read_regs(ADDR_CTRL, 5);
    kielce_bdc_tb.check.compare_top(ADDR_CTRL, "a321: reset values");
    for (int k = 0; k < 4; k++) begin
      kielce_bdc_tb.read_regs(kielce_bdc_tb.branch_address(k, 0), 2);
      kielce_bdc_tb.check.compare_branch(k, 0, "a321: reset values");
    end
    watch("a321");
    check_detection("a321: sync of every branch");
    kielce_bdc_tb.check_case_end("a321");
  endtask

  // ---------------------------------------------------------------------
  // mute: 5,000 samples of (0, 0) ahead of the bootstrap must give no start

  task automatic run_mute();
    begin_case("mute", kielce_bdc_tb.MODE_EXACT);
    kielce_bdc_tb.start_case(0, 1'b0);
    settings();
    watch("mute");
    kielce_bdc_tb.check_case_end("mute");
  endtask

  // ---------------------------------------------------------------------
  // retune: every tuner mutes from sample 6,000 to 10,999 after a live
  // signal, and the sync's A ends at sample 14,567. A start taken as the
  // last live samples leave the window shows in DET long before that sync,
  // so the first nonzero DET of each branch is checked ahead of the case's
  // own DET order, which would stop the run first.

  localparam int RETUNE_MUTE_END = 11000;
  localparam int RETUNE_SYNC_END = 14567;
  localparam int CHECK_DELAY = 504;

  task automatic run_retune();
    longint next_poll;
    int     first_seen [4] = '{-1, -1, -1, -1};

    begin_case("retune", kielce_bdc_tb.MODE_EXACT);
    kielce_bdc_tb.start_case(0, 1'b0);
    kielce_bdc_tb.check.reset_model();
    kielce_bdc_tb.wait_link_ready();
    for (int k = 0; k < 4; k++) begin
      kielce_bdc_tb.read_regs(kielce_bdc_tb.branch_address(k, 0), 2);
      kielce_bdc_tb.check.compare_branch(k, 0, "retune: reset values");
    end

    next_poll = kielce_bdc_tb.cycle;
    while (!kielce_bdc_tb.check.case_done(kielce_bdc_tb.finished_cycle)) begin
      if (kielce_bdc_tb.cycle >= next_poll) begin
        kielce_bdc_tb.read_regs(ADDR_EST, 8);
        for (int k = 0; k < 4; k++) begin
          if (first_seen[k] < 0 && kielce_bdc_tb.check.read_data.size() == 8 &&
              kielce_bdc_tb.check.read_data[4 + k] != 0) begin
            first_seen[k] = kielce_bdc_tb.tuner_index[k];
            $display("retune: DET%0d reads %h with tuner %0d at sample %0d", k,
                     kielce_bdc_tb.check.read_data[4 + k], k, first_seen[k]);
            if (first_seen[k] < RETUNE_SYNC_END + CHECK_DELAY - 64) begin
              kielce_bdc_tb.fail($sformatf("retune: DET%0d shows a start at tuner sample %0d, before the sync's A ends at %0d%s",
                                           k, first_seen[k], RETUNE_SYNC_END,
                                           first_seen[k] < RETUNE_MUTE_END + CHECK_DELAY ? " (a start in the silence)" : ""));
            end
          end
        end
        kielce_bdc_tb.check.check_progress("retune");
        next_poll = kielce_bdc_tb.cycle + POLL_CYCLES;
      end
      @(posedge kielce_bdc_tb.clk);
    end

    for (int k = 0; k < 4; k++) begin
      if (first_seen[k] < 0) kielce_bdc_tb.fail($sformatf("retune: branch %0d never showed a start", k));
    end
    check_detection("retune: sync of every branch");
    kielce_bdc_tb.check_case_end("retune");
  endtask

  // ---------------------------------------------------------------------
  // burst: tuners 0 and 2 strobe a burst about 1,000 samples before their
  // sync symbols, and every branch must detect as with even strobes

  longint burst_first [2];
  longint burst_last [2];
  bit     burst_watch = 1'b0;

  always @(posedge kielce_bdc_tb.clk) begin
    int k;
    int n;
    if (burst_watch && kielce_bdc_tb.rst_n) begin
      for (int b = 0; b < 2; b++) begin
        k = BURST_TUNER[b];
        n = find_mark("burst", k);
        if (n >= 0 && kielce_bdc_tb.tuner_valid[k]) begin
          if (kielce_bdc_tb.tuner_index[k] == mark_sample[n]) burst_first[b] = kielce_bdc_tb.cycle;
          if (kielce_bdc_tb.tuner_index[k] == mark_sample[n] + BURST_STROBES[b] - 1) burst_last[b] = kielce_bdc_tb.cycle;
        end
      end
    end
  end

  // DET of every branch, polled until all four hold a start
  task automatic detected(string what, output bit found);
    int polls = 0;
    found = 1'b0;
    while (!found) begin
      kielce_bdc_tb.wait_cycles(1000);
      kielce_bdc_tb.read_regs(ADDR_DET, 4);
      found = kielce_bdc_tb.check.read_data.size() == 4 && kielce_bdc_tb.check.read_data[0] != 0 &&
              kielce_bdc_tb.check.read_data[1] != 0 && kielce_bdc_tb.check.read_data[2] != 0 &&
              kielce_bdc_tb.check.read_data[3] != 0;
      polls++;
      if (!found && polls > kielce_bdc_tb.case_cycles() / 1000) begin
        kielce_bdc_tb.fail($sformatf("%s: no start in every branch", what));
        return;
      end
    end
  endtask

  localparam int SYNC_BURST_LEAD = 260;

  task automatic run_burst();
    logic [31:0] even [4];
    int          sync_end [2];
    bit          found;

    // even strobes, until every branch has detected
    begin_case("burst", kielce_bdc_tb.MODE_NONE);
    for (int b = 0; b < 2; b++) begin
      if (find_mark("burst", BURST_TUNER[b]) < 0) begin
        kielce_bdc_tb.fail($sformatf("burst: the case marks no burst of tuner %0d", BURST_TUNER[b]));
        return;
      end
    end
    kielce_bdc_tb.start_case(0, 1'b0);
    settings();
    detected("burst: even strobes", found);
    if (!found) return;
    for (int k = 0; k < 4; k++) even[k] = kielce_bdc_tb.check.read_data[k];
    kielce_bdc_tb.check.compare_top(ADDR_DET, "burst: even strobes");
    $display("burst: even strobes detected in every branch by cycle %0d", kielce_bdc_tb.cycle);

    // the same case with the bursts, from its own reset
    begin_case("burst", kielce_bdc_tb.MODE_EXACT);
    kielce_bdc_tb.u_tuner0.burst_at(mark_sample[find_mark("burst", 0)], BURST_STROBES[0], BURST_SPACING[0]);
    kielce_bdc_tb.u_tuner2.burst_at(mark_sample[find_mark("burst", 2)], BURST_STROBES[1], BURST_SPACING[1]);
    burst_first = '{-1, -1};
    burst_last = '{-1, -1};
    burst_watch = 1'b1;
    kielce_bdc_tb.start_case(0, 1'b0);
    settings();
    watch("burst");
    burst_watch = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (burst_first[b] < 0 || burst_last[b] - burst_first[b] != (BURST_STROBES[b] - 1) * BURST_SPACING[b]) begin
        kielce_bdc_tb.fail($sformatf("burst: tuner %0d strobed its burst from cycle %0d to %0d, not %0d strobes %0d cycles apart",
                                     BURST_TUNER[b], burst_first[b], burst_last[b], BURST_STROBES[b], BURST_SPACING[b]));
      end
    end
    kielce_bdc_tb.read_regs(ADDR_DET, 4);
    for (int k = 0; k < 4; k++) begin
      if (kielce_bdc_tb.check.read_data.size() == 4 && kielce_bdc_tb.check.read_data[k] !== even[k]) begin
        kielce_bdc_tb.fail($sformatf("burst: DET%0d reads %h with the bursts, %h with even strobes", k,
                                     kielce_bdc_tb.check.read_data[k], even[k]));
      end
    end
    kielce_bdc_tb.check_case_end("burst");

    // Tuners 0 and 2 again, each with 16 strobes 4 cycles apart inside the
    // 520 samples before its n0, where every sample is a term of the
    // correlation at the sync: a skipped or misread one shows in the metric.
    begin_case("burst", kielce_bdc_tb.MODE_NONE);
    for (int b = 0; b < 2; b++) begin
      int k = BURST_TUNER[b];
      int n = kielce_bdc_tb.check.capture_position(k, 1);
      sync_end[b] = kielce_bdc_tb.check.capture_sample[n] - kielce_bdc_tb.SYNC_TO_FIRST;
    end
    kielce_bdc_tb.u_tuner0.burst_at(sync_end[0] - SYNC_BURST_LEAD, BURST_STROBES[0], BURST_SPACING[0]);
    kielce_bdc_tb.u_tuner2.burst_at(sync_end[1] - SYNC_BURST_LEAD, BURST_STROBES[0], BURST_SPACING[0]);
    kielce_bdc_tb.start_case(0, 1'b0);
    settings();
    detected("burst: bursts before n0", found);
    if (!found) return;
    for (int k = 0; k < 4; k++) begin
      if (kielce_bdc_tb.check.read_data[k] !== even[k]) begin
        kielce_bdc_tb.fail($sformatf("burst: DET%0d reads %h with a burst before its n0, %h with even strobes", k,
                                     kielce_bdc_tb.check.read_data[k], even[k]));
      end
    end
    kielce_bdc_tb.tuners_halt(1'b0);
  endtask

  // ---------------------------------------------------------------------
  // stale, stale4: branch 3 disabled and late, enabled by a CTRL write
  // between bootstraps; timeout: GO_TIMEOUT 65,535 with branch 3 a member
  // that gives no profile

  task automatic run_lockstep_case(string name);
    begin_case(name, kielce_bdc_tb.MODE_EXACT);
    kielce_bdc_tb.start_case(0, 1'b0);
    settings();
    watch(name);
    kielce_bdc_tb.check_case_end(name);
  endtask

  // The stale case again, from its own reset, with tuner 3 turning to
  // full-scale noise 1,000 samples after its first window, so that branch 3
  // never sees the second sync. Its profile of the first bootstrap still
  // waits when CTRL enables it, and it must join no group of the second
  // bootstrap: branch 3 still belongs to the first start, whose group of
  // that profile is discarded, the second start's group goes without it,
  // and only the bits of its result are checked, since the case's group
  // held branch 3.
  localparam int LOST_AFTER = 1000;

  task automatic run_stale_lost();
    int last = -1;

    begin_case("stale", kielce_bdc_tb.MODE_BITS);
    foreach (kielce_bdc_tb.check.capture_branch[n]) begin
      if (kielce_bdc_tb.check.capture_branch[n] == 3) last = n;
    end
    if (last < 0 || kielce_bdc_tb.check.det_start[3].size() != 2 || kielce_bdc_tb.check.est_weight[3].size() != 2) begin
      kielce_bdc_tb.fail("stale, second sync lost: the case does not give branch 3 two bootstraps");
      return;
    end
    kielce_bdc_tb.u_tuner3.refill(kielce_bdc_tb.check.capture_sample[kielce_bdc_tb.check.capture_position(3, 1)] + LOST_AFTER,
                                  kielce_bdc_tb.tuner_length[3], 1'b1);
    kielce_bdc_tb.check.drop_capture(last);
    void'(kielce_bdc_tb.check.det_start[3].pop_back());
    void'(kielce_bdc_tb.check.det_metric[3].pop_back());
    void'(kielce_bdc_tb.check.est_weight[3].pop_back());
    void'(kielce_bdc_tb.check.est_delay[3].pop_back());
    kielce_bdc_tb.publish_weights();
    kielce_bdc_tb.partial_groups = 1'b1;
    kielce_bdc_tb.start_case(0, 1'b0);
    settings();
    watch("stale, second sync lost");
    kielce_bdc_tb.check_case_end("stale, second sync lost");
    kielce_bdc_tb.partial_groups = 1'b0;
  endtask

  // CTRL enables branch 3 while it still belongs to the earlier start with
  // that start's profile of symbol 1 ready, so a group of branch 3 alone
  // goes, is discarded as a repeat, and sets STATUS bit 9.
  task automatic run_stale();
    kielce_bdc_tb.partial_groups = 1'b1;
    run_lockstep_case("stale");
    kielce_bdc_tb.partial_groups = 1'b0;
    run_stale_lost();
  endtask

  task automatic run_stale4();
    kielce_bdc_tb.partial_groups = 1'b1;
    run_lockstep_case("stale4");
    kielce_bdc_tb.partial_groups = 1'b0;
  endtask

  task automatic run_timeout();
    kielce_bdc_tb.partial_groups = 1'b1;
    run_lockstep_case("timeout");
  endtask

  // ---------------------------------------------------------------------
  // falsestart: tuner 3 stops in the sync symbol and branch 3 takes a later
  // A part for a sync, alone and long after the others' start; then tuner 3
  // ahead of the others by more than GO_TIMEOUT, and the falseahead cases

  task automatic run_falsestart();
    kielce_bdc_tb.partial_groups = 1'b1;
    run_lockstep_case("falsestart");
    kielce_bdc_tb.partial_groups = 1'b0;

    // The case's det lines give branch 3 its own start, and DET must show it.
    kielce_bdc_tb.read_regs(ADDR_DET, 4);
    if (kielce_bdc_tb.check.read_data.size() != 4) return;
    $display("falsestart: DET0 to DET3 read %h %h %h %h", kielce_bdc_tb.check.read_data[0],
             kielce_bdc_tb.check.read_data[1], kielce_bdc_tb.check.read_data[2], kielce_bdc_tb.check.read_data[3]);
    if (kielce_bdc_tb.check.det_start[3].size() != 1 || kielce_bdc_tb.check.det_start[0].size() != 1 ||
        kielce_bdc_tb.check.det_start[3][0] == kielce_bdc_tb.check.det_start[0][0]) begin
      kielce_bdc_tb.fail("falsestart: the case does not give branch 3 a start of its own");
    end else if (kielce_bdc_tb.check.read_data[3][27:16] == kielce_bdc_tb.check.read_data[0][27:16]) begin
      kielce_bdc_tb.fail($sformatf("falsestart: DET3 reads %h, the start of the sync that branch 0 took",
                                   kielce_bdc_tb.check.read_data[3]));
    end
    kielce_bdc_tb.check.compare_top(ADDR_DET, "falsestart: starts at the end");

    // Tuner 3 600 samples ahead, from its own reset: branch 3's lone start
    // and the start of branches 0 to 2 each give their own groups, so every
    // symbol may give two results.
    kielce_bdc_tb.partial_groups = 1'b1;
    run_lockstep_case("earlystart");
    kielce_bdc_tb.partial_groups = 1'b0;

    run_falseahead();
  endtask

  // ---------------------------------------------------------------------
  // falseahead, falseahead4: branch 1, or branches 1 to 3 together, take a
  // sync in the frame data 2,000 to 6,000 samples ahead of the real one,
  // which branch 0 takes alone. The false start's groups give no result, and
  // branch 0's start must give its three. Each case runs from its own reset.

  task automatic run_falseahead();
    kielce_bdc_tb.partial_groups = 1'b1;
    run_lockstep_case("falseahead");
    run_lockstep_case("falseahead4");
    kielce_bdc_tb.partial_groups = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // falsepeak, falsetwice, fade, heldprofile: false starts beside the real
  // one, each case from its own reset. Every case has groups that leave out
  // an enabled branch of another start.

  task automatic run_ownstarts();
    kielce_bdc_tb.partial_groups = 1'b1;
    run_lockstep_case("falsepeak");
    run_lockstep_case("falsetwice");
    run_lockstep_case("fade");
    run_lockstep_case("heldprofile");
    kielce_bdc_tb.partial_groups = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // lategroup: a group that starts just before branch 0 captures its next
  // window

  // Branch 0 stays disabled, so its profile of symbol 1 waits in the branch
  // without a time-out. The branch furthest behind it opens the bootstrap
  // alone, and the mask is 0 from that branch's first window on, so no group
  // starts. LATE_LEAD samples before branch 0 captures window 2 the mask
  // enables that branch again, whose profile of symbol 1 still waits: its
  // group starts at once, and branch 0 streams on the same prof_go and
  // captures window 2 while it streams. Branch 0 must then work on symbol 2,
  // and end the bootstrap back in its search at symbol 3.
  localparam int LATE_LEAD = 25;
  localparam int LATE_LOOK = 40;
  localparam int LATE_AFTER = 100;

  // cycles from the CTRL word to the capture strobe of branch 0's window 2:
  // the group's prof_go must reach the branch first, and its stream of 1,029
  // cycles must still run when the window is captured
  localparam int LATE_GAP_MIN = 100;
  localparam int LATE_GAP_MAX = 900;

  task automatic state_of_branch0(string what, int symbol, bit searching);
    logic [31:0] value;
    string       wanted = searching ? "searching" : "at work";
    kielce_bdc_tb.read_regs(kielce_bdc_tb.branch_address(0, kielce_bdc_tb.BRANCH_STATE), 1);
    if (kielce_bdc_tb.check.read_data.size() != 1) return;
    value = kielce_bdc_tb.check.read_data[0];
    $display("lategroup: %s, branch 0 STATE %h at cycle %0d", what, value, kielce_bdc_tb.cycle);
    if (value[7:4] != 4'(symbol) || (value[3:0] == 4'd0) != searching) begin
      kielce_bdc_tb.fail($sformatf("lategroup: %s, branch 0 STATE reads %h, expected symbol %0d and %s", what, value,
                                   symbol, wanted));
    end
  endtask

  task automatic run_lategroup();
    int          behind = -1;
    int          first_window;
    int          next_window;
    int          step = 0;
    longint      taken = -1;
    longint      captured = -1;
    logic [31:0] settings_ctrl;

    begin_case("workload", kielce_bdc_tb.MODE_BITS);
    next_window = kielce_bdc_tb.check.capture_sample[kielce_bdc_tb.check.capture_position(0, 2)];
    for (int k = 1; k < 4; k++) begin
      int n = kielce_bdc_tb.check.capture_position(k, 2);
      if (kielce_bdc_tb.check.capture_sample[n] >= next_window &&
          (behind < 0 || kielce_bdc_tb.check.capture_sample[n] > kielce_bdc_tb.check.capture_sample[kielce_bdc_tb.check.capture_position(behind, 2)])) begin
        behind = k;
      end
    end
    if (behind < 0) begin
      kielce_bdc_tb.fail("lategroup: no branch of the workload case is behind branch 0");
      return;
    end
    first_window = kielce_bdc_tb.check.capture_sample[kielce_bdc_tb.check.capture_position(behind, 1)];
    kielce_bdc_tb.check.symbol_index[0] = 3;
    kielce_bdc_tb.start_case(0, 1'b0);
    settings_ctrl = {26'd0, 1'b1, 1'b1, 4'(1 << behind)};
    kielce_bdc_tb.configure(settings_ctrl, 6000);

    while (!kielce_bdc_tb.check.case_done(kielce_bdc_tb.finished_cycle)) begin
      // no group from the first windows on
      if (step == 0 && kielce_bdc_tb.tuner_index[behind] >= first_window) begin
        kielce_bdc_tb.check.ctrl_value = {settings_ctrl[31:4], 4'd0};
        kielce_bdc_tb.write_reg(ADDR_CTRL, kielce_bdc_tb.check.ctrl_value);
        step++;
      end

      // branch 0 holds symbol 1
      if (step == 1 && kielce_bdc_tb.tuner_index[0] >= next_window - LATE_LEAD - LATE_LOOK) begin
        state_of_branch0("before the group", 1, 1'b0);
        step++;
      end

      // the late group
      if (step == 2 && kielce_bdc_tb.tuner_index[0] >= next_window - LATE_LEAD) begin
        kielce_bdc_tb.check.ctrl_value = settings_ctrl;
        kielce_bdc_tb.write_reg(ADDR_CTRL, kielce_bdc_tb.check.ctrl_value);
        taken = kielce_bdc_tb.taken_log[kielce_bdc_tb.taken_log.size() - 1];
        step++;
      end

      if (step == 3 && kielce_bdc_tb.tuner_index[0] >= next_window) begin
        if (kielce_bdc_tb.tuner_valid[0] && kielce_bdc_tb.tuner_index[0] == next_window) captured = kielce_bdc_tb.cycle;
        $display("lategroup: CTRL %h taken in cycle %0d, branch 0 strobes window 2 in cycle %0d, %0d cycles later",
                 settings_ctrl, taken, captured, captured - taken);
        if (captured - taken < LATE_GAP_MIN || captured - taken > LATE_GAP_MAX) begin
          kielce_bdc_tb.fail($sformatf("lategroup: window 2 of branch 0 strobed %0d cycles after the CTRL word, outside %0d to %0d",
                                       captured - taken, LATE_GAP_MIN, LATE_GAP_MAX));
        end
        step++;
      end

      // branch 0 on symbol 2 from the end of the stream
      if (step == 4 && kielce_bdc_tb.tuner_index[0] >= next_window + LATE_AFTER) begin
        state_of_branch0("after the group", 2, 1'b0);
        step++;
      end
      @(posedge kielce_bdc_tb.clk);
    end
    if (step != 5) kielce_bdc_tb.fail($sformatf("lategroup: the case ended at step %0d of 5", step));
    state_of_branch0("at the end", 3, 1'b1);
    kielce_bdc_tb.check_case_end("lategroup");
  endtask

endmodule
