// Ready profiles of enabled members against the window captures behind them
`timescale 1ns/1ps

module bdc_hold_probe;

  import bdc_bench_pkg::*;

  logic [3:0] ready;
  logic [3:0] go;
  logic [3:0] capture;
  logic [3:0] enable;
  logic [3:0] member;
  logic [3:0] waiting = '0;
  logic [3:0] ready_before = '0;
  longint     ready_tick [4];
  int         symbol [4];
  longint     tick = 0;
  int         held = 0;
  longint     longest = 0;
  int         expired_groups = 0;

  assign ready = {kielce_bdc_tb.dut.u_branch3.prof_ready, kielce_bdc_tb.dut.u_branch2.prof_ready,
                  kielce_bdc_tb.dut.u_branch1.prof_ready, kielce_bdc_tb.dut.u_branch0.prof_ready};
  assign go = {kielce_bdc_tb.dut.u_branch3.prof_go, kielce_bdc_tb.dut.u_branch2.prof_go,
               kielce_bdc_tb.dut.u_branch1.prof_go, kielce_bdc_tb.dut.u_branch0.prof_go};
  assign capture = {kielce_bdc_tb.dut.u_branch3.u_control.capture, kielce_bdc_tb.dut.u_branch2.u_control.capture,
                    kielce_bdc_tb.dut.u_branch1.u_control.capture, kielce_bdc_tb.dut.u_branch0.u_control.capture};
  assign enable = kielce_bdc_tb.dut.u_lockstep.enable;
  assign member = kielce_bdc_tb.dut.u_lockstep.member;

  logic [3:0] branch_symbol [4];
  assign branch_symbol[0] = kielce_bdc_tb.dut.u_branch0.prof_symbol;
  assign branch_symbol[1] = kielce_bdc_tb.dut.u_branch1.prof_symbol;
  assign branch_symbol[2] = kielce_bdc_tb.dut.u_branch2.prof_symbol;
  assign branch_symbol[3] = kielce_bdc_tb.dut.u_branch3.prof_symbol;

  // groups that the lockstep starts when a time-out runs out
  always @(posedge kielce_bdc_tb.clk) begin
    if (kielce_bdc_tb.rst_n && kielce_bdc_tb.dut.u_lockstep.go && kielce_bdc_tb.dut.u_lockstep.expired) begin
      expired_groups++;
    end
  end

  // A branch holds a ready profile from the rise of prof_ready to the
  // prof_go that streams it. For an enabled member of a start the lockstep
  // must start a group before the branch captures its next window, which
  // would drop the profile, whatever GO_TIMEOUT holds. The profiles of
  // branches in no start join no group and are dropped.
  always @(posedge kielce_bdc_tb.clk) begin
    tick++;
    for (int k = 0; k < 4; k++) begin
      if (!kielce_bdc_tb.rst_n || kielce_bdc_tb.unreset) begin
        waiting[k] = 1'b0;
      end else if (waiting[k] && (go[k] || !ready[k])) begin
        if (go[k] && tick - ready_tick[k] > longest) longest = tick - ready_tick[k];
        waiting[k] = 1'b0;
      end else if (ready[k] && !ready_before[k] && !go[k]) begin
        waiting[k] = 1'b1;
        ready_tick[k] = tick;
        symbol[k] = int'(branch_symbol[k]);
        held++;
      end
      if (waiting[k] && capture[k] && enable[k] && member[k]) begin
        probe_errors++;
        $display("BENCH FAIL profile hold: branch %0d captures a window while its profile of symbol %0d, ready for %0d cycles, waits for its group (probe cycle %0d)",
                 k, symbol[k], tick - ready_tick[k], tick);
        $error("profile hold: branch %0d", k);
        waiting[k] = 1'b0;
      end
      ready_before[k] = ready[k];
    end
  end

  final begin
    $display("profile hold: %0d ready profiles checked, longest wait for prof_go %0d cycles", held, longest);
    $display("profile hold: %0d groups started when the time-out ran out", expired_groups);
  end

endmodule

bind kielce_bdc_tb bdc_hold_probe u_hold_probe ();
