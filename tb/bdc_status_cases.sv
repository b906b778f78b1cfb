// STATUS bits 8 and 9: runs status_group and status_result of the bench
`timescale 1ns/1ps

module bdc_status_cases;

  localparam int ADDR_SIGNAL_BITS = 'h004;
  localparam int ADDR_RESULT = 'h006;
  localparam int ADDR_STATUS = 'h007;
  localparam logic [31:0] CLEAR_RESULT = 32'h100;
  localparam logic [31:0] CLEAR_GROUP = 32'h200;
  localparam logic [31:0] OTHER_BITS = ~32'h300;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;

  // Cycles from the edge that raises prof_go to res_valid: two to the
  // branches, 1,024 beats, the combiner, the peak search and the decoder.
  // This is the design's latency, not the interface's.
  localparam int RESULT_DELAY = 1097;

  localparam int SYMBOL = 3072;
  localparam int RESET_CYCLES = 10;

  // On an idle link without gaps, the data word of a write queued at a
  // rising edge is taken two edges later.
  task automatic write_status_at(longint taken, logic [31:0] value, string what);
    kielce_bdc_tb.link_gaps = 1'b0;
    if (kielce_bdc_tb.cycle > taken - 2) kielce_bdc_tb.fail($sformatf("%s: write for cycle %0d queued too late", what, taken));
    while (kielce_bdc_tb.cycle < taken - 2) @(posedge kielce_bdc_tb.clk);
    kielce_bdc_tb.queue_write(ADDR_STATUS, {value});
    while (kielce_bdc_tb.words_sent < kielce_bdc_tb.words_queued) @(posedge kielce_bdc_tb.clk);
    if (kielce_bdc_tb.taken_log[kielce_bdc_tb.taken_log.size() - 1] != taken) begin
      kielce_bdc_tb.fail($sformatf("%s: STATUS word taken in cycle %0d, not %0d", what,
                                   kielce_bdc_tb.taken_log[kielce_bdc_tb.taken_log.size() - 1], taken));
    end
    kielce_bdc_tb.link_gaps = 1'b1;
  endtask

  task automatic check_status(string what);
    kielce_bdc_tb.read_regs(ADDR_STATUS, 1);
    kielce_bdc_tb.check.compare_top(ADDR_STATUS, what);
  endtask

  // a write that must change nothing
  task automatic write_kept(int address, logic [31:0] values [$], string what);
    kielce_bdc_tb.write_regs(address, values);
    kielce_bdc_tb.read_regs(ADDR_RESULT, 2);
    kielce_bdc_tb.check.compare_top(ADDR_RESULT, what);
  endtask

  function automatic longint capture_of(int branch, int symbol);
    return kielce_bdc_tb.capture_cycle_of(branch, symbol);
  endfunction

  // The timeout case, whose branch 3 joins the start and gives no profile,
  // with a fifth window of zeros in the other branches. Each group waits for
  // GO_TIMEOUT and leaves branch 3 out.
  task automatic load_partial();
    int capture;

    kielce_bdc_tb.load_case("timeout");
    kielce_bdc_tb.check.config_symbols = 5;
    capture = kielce_bdc_tb.check.capture_sample[kielce_bdc_tb.check.capture_position(0, 4)];
    kielce_bdc_tb.u_tuner0.refill(capture + 1, capture + SYMBOL + 100, 1'b0);
    kielce_bdc_tb.check.add_capture(0, 5, capture + SYMBOL);
    capture = kielce_bdc_tb.check.capture_sample[kielce_bdc_tb.check.capture_position(1, 4)];
    kielce_bdc_tb.u_tuner1.refill(capture + 1, capture + SYMBOL + 100, 1'b0);
    kielce_bdc_tb.check.add_capture(1, 5, capture + SYMBOL);
    capture = kielce_bdc_tb.check.capture_sample[kielce_bdc_tb.check.capture_position(2, 4)];
    kielce_bdc_tb.u_tuner2.refill(capture + 1, capture + SYMBOL + 100, 1'b0);
    kielce_bdc_tb.check.add_capture(2, 5, capture + SYMBOL);
    kielce_bdc_tb.tuner_length[0] = kielce_bdc_tb.u_tuner0.length();
    kielce_bdc_tb.tuner_length[1] = kielce_bdc_tb.u_tuner1.length();
    kielce_bdc_tb.tuner_length[2] = kielce_bdc_tb.u_tuner2.length();
  endtask

  // ---------------------------------------------------------------------
  // status_group

  // On load_partial's case, the second result gives the cycle of the second
  // prof_go, and the later ones follow by the distance of the windows: every
  // tuner's strobes repeat exactly from one symbol to the next (62,500
  // cycles at 8 ns). In this case the first symbol's profile is ready 4
  // cycles sooner after its capture than the later ones, so the first group
  // cannot time the others. Group 1 sets bit 9 for the writes that must keep it, and
  // group 2 sets it again. Group 3 gets a clearing write one cycle after its
  // prof_go, group 4 one in the cycle of its prof_go, whose event wins. The
  // fifth window is zeros, and a reset covers its prof_go while bit 9 is
  // still set.
  task automatic run_group();
    longint group_cycle [5];

    load_partial();

    kielce_bdc_tb.set_watchdog(kielce_bdc_tb.case_cycles() + 100000);
    kielce_bdc_tb.check.tuner_activity = 1'b1;
    kielce_bdc_tb.check.result_mode = kielce_bdc_tb.MODE_BITS;
    kielce_bdc_tb.start_case(0, 1'b0);
    kielce_bdc_tb.configure(32'h3F, 6000);

    // group 1: bit 9 set, and writes that keep it
    kielce_bdc_tb.wait_results(1);
    group_cycle[0] = kielce_bdc_tb.check.last_result_cycle - RESULT_DELAY;
    kielce_bdc_tb.check.status_flags[1] = 1'b1;
    check_status("status_group: after a group that timed out without branch 3");
    kielce_bdc_tb.write_reg(ADDR_STATUS, 32'd0);
    check_status("status_group: write of 0");
    kielce_bdc_tb.write_reg(ADDR_STATUS, CLEAR_RESULT);
    check_status("status_group: write of bit 8 alone");
    write_kept(ADDR_RESULT, {ALL_BITS, OTHER_BITS, ALL_BITS}, "status_group: burst with 0 in bits 9 and 8");
    kielce_bdc_tb.write_reg(ADDR_STATUS, CLEAR_GROUP);
    kielce_bdc_tb.check.status_flags[1] = 1'b0;
    check_status("status_group: write of bit 9");

    // group 2 sets bit 9 again and times the later ones
    kielce_bdc_tb.wait_results(2);
    group_cycle[1] = kielce_bdc_tb.check.last_result_cycle - RESULT_DELAY;
    kielce_bdc_tb.check.status_flags[1] = 1'b1;
    check_status("status_group: after the second group");

    for (int j = 3; j <= 5; j++) begin
      while (capture_of(1, j) < 0) @(posedge kielce_bdc_tb.clk);
      group_cycle[j - 1] = group_cycle[1] + capture_of(1, j) - capture_of(1, 2);
      $display("status_group: prof_go of group %0d expected at cycle %0d", j, group_cycle[j - 1]);
      if (j == 5) break;
      if (j == 3) begin
        write_status_at(group_cycle[2] + 1, CLEAR_GROUP, "status_group: write after prof_go");
        kielce_bdc_tb.check.status_flags[1] = 1'b0;
      end else begin
        write_status_at(group_cycle[3], CLEAR_GROUP, "status_group: write with prof_go");
        kielce_bdc_tb.check.status_flags[1] = 1'b1;
      end
      kielce_bdc_tb.wait_results(j);
      if (kielce_bdc_tb.check.last_result_cycle != group_cycle[j - 1] + RESULT_DELAY) begin
        kielce_bdc_tb.fail($sformatf("status_group: result %0d at cycle %0d, expected at %0d", j,
                                     kielce_bdc_tb.check.last_result_cycle, group_cycle[j - 1] + RESULT_DELAY));
      end
      check_status(j == 3 ? "status_group: bit 9 written one cycle after its event" :
                            "status_group: bit 9 written in the cycle of its event");
    end

    // reset across the fifth prof_go
    while (kielce_bdc_tb.cycle < group_cycle[4] - RESET_CYCLES / 2) @(posedge kielce_bdc_tb.clk);
    kielce_bdc_tb.tuners_halt(1'b0);
    kielce_bdc_tb.apply_reset(RESET_CYCLES);
    kielce_bdc_tb.check.tuner_activity = 1'b0;
    kielce_bdc_tb.check.reset_model();
    kielce_bdc_tb.check.clear_expected();
    kielce_bdc_tb.check.clear_results();
    kielce_bdc_tb.wait_link_ready();
    check_status("status_group: after a reset across prof_go");
    kielce_bdc_tb.check_registers("status_group: after the reset");
  endtask

  // ---------------------------------------------------------------------
  // status_result

  // The workload case with ctl_out_ready low from the configuration to the
  // third result: the first result's packet starts and waits, the second
  // result stays unsent, and the third replaces it. The link takes a result
  // in the cycle of its res_valid, so the clearing write of bit 8 is taken
  // in that cycle, which follows the second result's by the distance of
  // the windows. Group 1 holds all four branches. Tuner 2 then stops, and
  // CTRL disables branch 2 before the groups of symbols 2 and 3, which
  // leave out no enabled branch either.
  task automatic run_result();
    kielce_bdc_tb.load_case("workload");
    kielce_bdc_tb.u_tuner2.truncate(kielce_bdc_tb.check.capture_sample[kielce_bdc_tb.check.capture_position(2, 1)] + 1);
    kielce_bdc_tb.tuner_length[2] = kielce_bdc_tb.u_tuner2.length();
    for (int j = 2; j <= 3; j++) kielce_bdc_tb.check.drop_capture(kielce_bdc_tb.check.capture_position(2, j));
    kielce_bdc_tb.set_watchdog(kielce_bdc_tb.case_cycles() + 100000);
    kielce_bdc_tb.check.tuner_activity = 1'b1;
    kielce_bdc_tb.check.result_mode = kielce_bdc_tb.MODE_BITS;
    kielce_bdc_tb.start_case(0, 1'b0);
    kielce_bdc_tb.configure(32'h3F, 6000);
    kielce_bdc_tb.ready_mode = kielce_bdc_tb.READY_LOW;

    kielce_bdc_tb.wait_results(1);
    kielce_bdc_tb.check.ctrl_value = 32'h3B;
    kielce_bdc_tb.write_reg(kielce_bdc_tb.ADDR_CTRL, kielce_bdc_tb.check.ctrl_value);
    replace_second(1, 0, CLEAR_RESULT, "status_result");
    kielce_bdc_tb.check.status_flags[0] = 1'b1;
    send_packets("status_result");
    check_status("status_result: bit 8 written in the cycle of its event, groups of every enabled branch");

    kielce_bdc_tb.write_reg(ADDR_STATUS, 32'd0);
    check_status("status_result: write of 0");
    kielce_bdc_tb.write_reg(ADDR_STATUS, CLEAR_GROUP);
    check_status("status_result: write of bit 9 alone");
    write_kept(ADDR_RESULT, {ALL_BITS, OTHER_BITS, ALL_BITS}, "status_result: burst with 0 in bits 9 and 8");

    // a burst from SIGNAL_BITS past STATUS, whose STATUS word clears bit 8
    kielce_bdc_tb.check.signal_bits_value = 11;
    kielce_bdc_tb.check.status_flags[0] = 1'b0;
    kielce_bdc_tb.write_regs(ADDR_SIGNAL_BITS, {kielce_bdc_tb.check.signal_bits_value, kielce_bdc_tb.check.win_guard_value,
                                                ALL_BITS, ~CLEAR_GROUP, ALL_BITS});
    kielce_bdc_tb.read_regs(ADDR_SIGNAL_BITS, 4);
    kielce_bdc_tb.check.compare_top(ADDR_SIGNAL_BITS, "status_result: burst across STATUS");
    kielce_bdc_tb.check_case_end("status_result");
  endtask

  // ---------------------------------------------------------------------
  // replaced results

  // Results 1 to 3 with ctl_out_ready low: the third replaces the unsent
  // second, and a write of value is taken offset cycles after the third
  // result's res_valid (none for value 0). The distance of the windows in
  // branch gives the cycle of the third result. The cycles from a capture
  // to prof_ready vary by a few from symbol to symbol, so a run without a
  // write does not hold the third result to that cycle.
  task automatic replace_second(int branch, int offset, logic [31:0] value, string name);
    longint expected;

    kielce_bdc_tb.wait_results(2);
    while (capture_of(branch, 3) < 0) @(posedge kielce_bdc_tb.clk);
    expected = kielce_bdc_tb.check.last_result_cycle + capture_of(branch, 3) - capture_of(branch, 2);
    if (value != 0) write_status_at(expected + offset, value, $sformatf("%s: write %0d cycles after the third result", name, offset));
    kielce_bdc_tb.wait_results(3);
    if (value != 0 && kielce_bdc_tb.check.last_result_cycle != expected) begin
      kielce_bdc_tb.fail($sformatf("%s: result 3 at cycle %0d, expected at %0d", name,
                                   kielce_bdc_tb.check.last_result_cycle, expected));
    end
  endtask

  // The first result's packet goes, then the third's. The second result
  // never gets one, and stands in the checker's list of packets so that
  // the others pair with their results.
  task automatic send_packets(string name);
    logic [31:0] replaced;

    kielce_bdc_tb.ready_mode = kielce_bdc_tb.READY_RANDOM;
    while (kielce_bdc_tb.check.result_words.size() < 1) @(posedge kielce_bdc_tb.clk);
    replaced = {16'd0, 1'b0, kielce_bdc_tb.check.result_seen[1]};
    kielce_bdc_tb.check.result_words.push_back(replaced);
    kielce_bdc_tb.check.match_result_packets();
    while (kielce_bdc_tb.check.result_words.size() < 3) @(posedge kielce_bdc_tb.clk);
    kielce_bdc_tb.wait_cycles(100);
    if (kielce_bdc_tb.check.result_words.size() != 3) kielce_bdc_tb.fail($sformatf("%s: a packet for the replaced result", name));
  endtask

  // ---------------------------------------------------------------------
  // status_cross and status_edge, in the status_group run

  localparam int CROSS = 0;
  localparam int EDGE = 1;
  localparam int BOTH = 2;

  // load_partial's case with ctl_out_ready low up to the third result, so
  // bit 9 is set at every prof_go and bit 8 when the third result replaces
  // the second. CROSS clears bit 9 in the cycle of bit 8's event and bit 8
  // in the cycle of the fourth prof_go. EDGE clears bit 8 one cycle after
  // the third result's res_valid. Bit 8 must then read 0, because the
  // result was taken at the edge that ends its res_valid cycle, where
  // status_result's write of that cycle left the bit set. BOTH writes
  // nothing, so both bits are set after the third result, and a reset then
  // clears both.
  task automatic run_crossing(int plan);
    string  name = plan == CROSS ? "status_cross" : plan == EDGE ? "status_edge" : "status_both";
    longint second_go;
    longint fourth_go;

    load_partial();
    kielce_bdc_tb.set_watchdog(kielce_bdc_tb.case_cycles() + 100000);
    kielce_bdc_tb.check.tuner_activity = 1'b1;
    kielce_bdc_tb.check.result_mode = kielce_bdc_tb.MODE_BITS;
    kielce_bdc_tb.start_case(0, 1'b0);
    kielce_bdc_tb.configure(32'h3F, 6000);
    kielce_bdc_tb.ready_mode = kielce_bdc_tb.READY_LOW;

    kielce_bdc_tb.wait_results(2);
    second_go = kielce_bdc_tb.check.last_result_cycle - RESULT_DELAY;
    kielce_bdc_tb.check.status_flags[1] = 1'b1;
    if (plan == CROSS) begin
      replace_second(1, 0, CLEAR_GROUP, name);
      kielce_bdc_tb.check.status_flags = 2'b01;
    end else if (plan == EDGE) begin
      replace_second(1, 1, CLEAR_RESULT, name);
    end else begin
      replace_second(1, 0, 32'd0, name);
      kielce_bdc_tb.check.status_flags = 2'b11;
    end
    send_packets(name);
    check_status(plan == CROSS ? "status_cross: bit 9 written in the cycle of bit 8's event" :
                 plan == EDGE ? "status_edge: bit 8 written one cycle after the replacing result" :
                                "status_both: bit 9 from the groups and bit 8 from the replacing result");
    if (plan == EDGE) return;

    if (plan == BOTH) begin
      kielce_bdc_tb.tuners_halt(1'b0);
      kielce_bdc_tb.apply_reset(RESET_CYCLES);
      kielce_bdc_tb.check.tuner_activity = 1'b0;
      kielce_bdc_tb.check.reset_model();
      kielce_bdc_tb.check.clear_expected();
      kielce_bdc_tb.check.clear_results();
      kielce_bdc_tb.wait_link_ready();
      check_status("status_both: after a reset with both bits set");
      kielce_bdc_tb.wait_cycles(2000);
      check_status("status_both: 2,000 cycles after the reset");
      return;
    end

    while (capture_of(1, 4) < 0) @(posedge kielce_bdc_tb.clk);
    fourth_go = second_go + capture_of(1, 4) - capture_of(1, 2);
    write_status_at(fourth_go, CLEAR_RESULT, "status_cross: write with the fourth prof_go");
    kielce_bdc_tb.check.status_flags = 2'b10;
    kielce_bdc_tb.wait_cycles(RESULT_DELAY + 200);
    check_status("status_cross: bit 8 written in the cycle of bit 9's event");
  endtask

  // ---------------------------------------------------------------------
  // status_masked, in the status_result run

  // The workload case with CTRL disabling branch 1, whose tuner runs on and
  // which is ready first, and ctl_out_ready low up to the third result.
  // Every group waits for branches 0, 2 and 3 alone and must leave bit 9
  // clear while bit 8 is set. A reset then clears bit 8, and it stays
  // clear with the tuners halted.
  task automatic run_masked();
    kielce_bdc_tb.load_case("workload");
    kielce_bdc_tb.set_watchdog(kielce_bdc_tb.case_cycles() + 100000);
    kielce_bdc_tb.check.tuner_activity = 1'b1;
    kielce_bdc_tb.check.result_mode = kielce_bdc_tb.MODE_BITS;
    kielce_bdc_tb.start_case(0, 1'b0);
    kielce_bdc_tb.configure(32'h3D, 6000);
    kielce_bdc_tb.ready_mode = kielce_bdc_tb.READY_LOW;

    replace_second(0, 0, 32'd0, "status_masked");
    kielce_bdc_tb.check.status_flags = 2'b01;
    send_packets("status_masked");
    check_status("status_masked: groups without the ready branch that CTRL disables");

    kielce_bdc_tb.tuners_halt(1'b0);
    kielce_bdc_tb.apply_reset(RESET_CYCLES);
    kielce_bdc_tb.check.tuner_activity = 1'b0;
    kielce_bdc_tb.check.reset_model();
    kielce_bdc_tb.check.clear_expected();
    kielce_bdc_tb.check.clear_results();
    kielce_bdc_tb.wait_link_ready();
    check_status("status_masked: after a reset with bit 8 set");
    kielce_bdc_tb.wait_cycles(2000);
    check_status("status_masked: 2,000 cycles after the reset");
  endtask

endmodule
