// Unit bench of reference_store
`timescale 1ns / 1ps

// Each pass uses the 1,498 carriers of an exchange, as branch_reference does:
// a carrier is used in a cycle where the store has it available. Even passes
// use one every cycle that the store allows, odd passes draw random gaps. Every
// pass after the first must read back the carriers of the pass before, and a
// pass at the full rate must not wait for the store after its first carrier.
module reference_store_tb;

  localparam int CARRIERS = 1498;
  localparam int PASSES = 7;
  localparam int START_WAIT = 8;
  localparam int WORDS = 500;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        start = 1'b0;
  logic        reuse = 1'b0;
  logic        consume = 1'b0;
  logic        final_carrier = 1'b0;
  logic [20:0] fresh = '0;
  logic        available;
  logic [20:0] stored;

  int          errors = 0;
  int          checked = 0;

  always #4 clk = ~clk;

  // Reset falls just after time 0, so that the asynchronous resets of the
  // registers behind clock gates, which see no clock edge in reset, take it.
  initial #1 rst_n = 1'b0;

  // The store's schedule never asks for a read and a write in the same cycle.
  always @(negedge clk) begin
    if (rst_n && u_dut.read_next && u_dut.write_next) begin
      $display("ERROR: a read and a write asked for the same cycle");
      errors++;
    end
  end

  reference_store u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .reuse(reuse),
    .consume(consume),
    .final_carrier(final_carrier),
    .fresh(fresh),
    .available(available),
    .stored(stored)
  );

  function automatic logic [20:0] carrier_value(input int pass, input int index);
    carrier_value = 21'((index * 2654435 + pass * 40503) ^ (index << 7));
  endfunction

  task automatic run_pass(input int pass);
    int  used = 0;
    int  cycles = 0;
    int  waits = 0;
    bit  full_rate;

    full_rate = (pass % 2 == 0);
    @(negedge clk);
    start = 1'b1;
    reuse = (pass != 0);
    @(negedge clk);
    start = 1'b0;
    reuse = $urandom_range(0, 1);

    while (used < CARRIERS) begin
      bit want;
      want = full_rate || $urandom_range(0, 2) != 0;
      consume = want && available;
      final_carrier = (used == CARRIERS - 1);
      fresh = consume ? carrier_value(pass, used) : 21'h1fffff;
      #1;
      if (consume && pass != 0) begin
        if (stored !== carrier_value(pass - 1, used)) begin
          if (errors < 10) begin
            $display("ERROR pass %0d carrier %0d: stored %h, expected %h", pass, used, stored,
                     carrier_value(pass - 1, used));
          end
          errors++;
        end
        checked++;
      end
      if (want && !available && used != 0) begin
        waits++;
      end
      used += int'(consume);
      cycles++;
      @(negedge clk);
    end
    consume = 1'b0;
    final_carrier = 1'b0;
    repeat (START_WAIT) @(negedge clk);

    // every word written back, every word read used, nothing in flight
    if (u_dut.requested || u_dut.flushing || u_dut.slot != 2'd0 || u_dut.write_address != 9'(WORDS)
        || u_dut.read_address != ((pass != 0) ? 9'(WORDS) : 9'd0)) begin
      $display("ERROR pass %0d: after the pass, requested %b, slot %0d, %0d words written, %0d read",
               pass, u_dut.requested, u_dut.slot, u_dut.write_address, u_dut.read_address);
      errors++;
    end
    if (full_rate && waits != 0) begin
      $display("ERROR pass %0d: %0d waits for the store at the full rate", pass, waits);
      errors++;
    end
    $display("pass %0d: %0d carriers in %0d cycles, %0d waits%s", pass, used, cycles, waits,
             full_rate ? " (full rate)" : "");
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int pass = 0; pass < PASSES; pass++) begin
      run_pass(pass);
    end
    if (checked != (PASSES - 1) * CARRIERS) begin
      $display("ERROR: %0d carriers checked, expected %0d", checked, (PASSES - 1) * CARRIERS);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS (%0d carriers read back)", checked);
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $error("BENCH FAIL: time-out");
    $finish;
  end

endmodule
