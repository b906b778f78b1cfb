// Unit bench of branch_reference against the vectors of reference_vectors.py
`timescale 1ns / 1ps

module reference_tb;

  import bdc_pkg::*;

  localparam int STEPS = 512;
  localparam int BEATS = FFT_SIZE / POINTS;
  localparam int PASS_BUDGET = 3100;
  localparam int MAX_CASES = 8;
  localparam int SIGN_SYMBOLS = 4;
  localparam int SIGNS_REPORTED = 8;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b1;
  logic                          pass_start = 1'b0;
  logic [SYMBOL_BITS-1:0]        symbol_index = '0;
  logic                          scan_start = 1'b0;
  logic                          scan_second = 1'b0;
  logic                          carrier_valid = 1'b0;
  logic                          carrier_ready;
  logic                          carrier_high;
  logic                          carrier_select;
  logic [127:0]                  carrier_word = '0;
  bit                            carriers_on = 0;
  bit                            carriers_done = 0;
  bit                            hold_final = 0;
  logic                          product_valid;
  logic                          product_ready = 1'b0;
  logic [1:0]                    product_lane;
  logic                          product_end;
  logic [31:0]                   product_data;
  logic                          stream_valid = 1'b0;
  logic [POINTS*34-1:0]          stream_value = '0;
  logic [POINTS*34-1:0]          stream_data;
  logic                          pass_done;
  logic                          est_valid;
  logic [EST_WEIGHT_BITS-1:0]    est_weight;
  logic [EST_DELAY_BITS-1:0]     est_delay;

  logic [127:0]                  carriers [STEPS];
  logic [127:0]                  expected [STEPS];
  logic [33:0]                   points [FFT_SIZE];
  // two words a case: passes (15:12), signs (10), scans during the sync pass
  // (9), stall (8) and weight (7:0), then the delay
  logic [15:0]                   manifest [2 * MAX_CASES];

  // PN bit of every bin, symbol by symbol, and the signs that the products
  // of a signs case show
  logic                          pn_bit [SIGN_SYMBOLS * FFT_SIZE];
  int                            shown_sign [FFT_SIZE];
  bit                            signs_case = 0;
  int                            sign_errors = 0;
  int                            signs_checked = 0;

  string                         folder;
  int                            errors = 0;
  int                            stall_cycles = 0;
  int                            done_pulses = 0;
  int                            estimate_pulses = 0;
  logic [EST_WEIGHT_BITS-1:0]    reported_weight = '0;
  logic [EST_DELAY_BITS-1:0]     reported_delay = '0;
  longint                        cycle = 0;
  longint                        start_edge = 0;
  longint                        taken_edge = 0;
  longint                        done_edge = 0;

  // Inputs change and outputs are read on the falling edge, so that both
  // simulators see the same values whatever order they run the rising edge in.
  always #4 clk = ~clk;

  // Reset falls just after time 0, so that the asynchronous resets of the
  // registers behind clock gates, which see no clock edge in reset, take it.
  initial #1 rst_n = 1'b0;

  branch_reference u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pass_start(pass_start),
    .symbol_index(symbol_index),
    .scan_start(scan_start),
    .scan_second(scan_second),
    .carrier_valid(carrier_valid),
    .carrier_ready(carrier_ready),
    .carrier_high(carrier_high),
    .product_valid(product_valid),
    .product_ready(product_ready),
    .product_lane(product_lane),
    .product_end(product_end),
    .product_data(product_data),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .pass_done(pass_done),
    .est_valid(est_valid),
    .est_weight(est_weight),
    .est_delay(est_delay)
  );

  // The transform keeps a copy of bit 0 of the lane and offers that lane of each half on the
  // stream wires while the exchange runs.
  always @(posedge clk) begin
    carrier_select <= carrier_high;
  end

  always_comb begin
    stream_data = stream_value;
    if (carriers_on) begin
      stream_data = '0;
      stream_data[31:0] = carrier_word[32 * carrier_select +: 32];
      stream_data[65:34] = carrier_word[32 * (2 + carrier_select) +: 32];
    end
  end

  // active lanes of step j: bins 2j, 2j + 1,024, 2j + 1 and 2j + 1,025
  function automatic logic [3:0] active_lanes(input int j);
    int bin_of [4];
    bin_of = '{2 * j, 2 * j + 1024, 2 * j + 1, 2 * j + 1025};
    for (int lane = 0; lane < 4; lane++) begin
      active_lanes[lane] = (bin_of[lane] >= 1 && bin_of[lane] <= 749) || bin_of[lane] >= 1299;
    end
  endfunction

  // whether the next product, the first active lane from this one on, is the pass's last
  function automatic bit final_next(input int step, input int lane);
    logic [3:0] active;
    int         next;
    active = active_lanes(step);
    next = lane;
    while (next < 4 && !active[next]) begin
      next++;
    end
    return step == STEPS - 1 && (active >> (next + 1)) == 4'd0;
  endfunction

  // output rules that hold at every edge
  logic         held_valid = 1'b0;
  logic [34:0]  held_data = '0;

  // The checks wait 1 ns past the falling edge, after the driving tasks.
  always @(negedge clk) begin
    #1;
    if (rst_n) begin
      if ($isunknown({carrier_ready, product_valid, pass_done, est_valid})) begin
        $display("ERROR cycle %0d: control output unknown", cycle);
        errors++;
      end
      if (product_valid && $isunknown({product_lane, product_end, product_data})) begin
        $display("ERROR cycle %0d: product unknown", cycle);
        errors++;
      end
      if (held_valid && !product_valid) begin
        $display("ERROR cycle %0d: product_valid withdrawn before it was taken", cycle);
        errors++;
      end
      if (held_valid && {product_lane, product_end, product_data} != held_data) begin
        $display("ERROR cycle %0d: product changed before it was taken", cycle);
        errors++;
      end
      held_valid <= product_valid && !product_ready;
      held_data <= {product_lane, product_end, product_data};
      if (pass_start) begin
        start_edge = cycle;
      end
      if (u_dut.u_store.read_next && u_dut.u_store.write_next) begin
        $display("ERROR cycle %0d: the store asked for a read and a write in the same cycle", cycle);
        errors++;
      end
      // cycles in which a product waits for the word to be taken
      if (!u_dut.flow) begin
        stall_cycles++;
      end
      if (product_valid && product_ready) begin
        taken_edge = cycle;
      end
      if (pass_done) begin
        done_pulses++;
        done_edge = cycle;
      end
      // the top takes both figures with the pulse
      if (est_valid) begin
        estimate_pulses++;
        reported_weight = est_weight;
        reported_delay = est_delay;
      end
    end
    cycle++;
  end

  // a vector file that is missing must not leave the last one in place
  function automatic void need_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("ERROR: cannot read %s", name);
      errors++;
    end else begin
      $fclose(handle);
    end
  endfunction

  task automatic send_carriers(input bit stall);
    int step = 0;
    bit fire = 1'b0;
    carriers_on = 1;
    carriers_done = 0;
    forever begin
      @(negedge clk);
      if (fire) begin
        step++;
      end
      if (step == STEPS) begin
        break;
      end
      if (!carrier_valid || fire) begin
        if (!stall || $urandom_range(0, 3) != 0) begin
          carrier_valid = 1'b1;
          carrier_word = carriers[step];
        end else begin
          carrier_valid = 1'b0;
          carrier_word = {4{32'hdead_beef}};
        end
      end
      // carrier_ready follows product_ready, which the other task drives at
      // the same edge, so we read it once both are in place
      #1;
      fire = carrier_valid && carrier_ready;
    end
    carrier_valid = 1'b0;
    carriers_on = 0;
    carriers_done = 1;
  endtask

  // In a signs case every carrier is the reference itself, so the sync
  // pass's product has the sign c0 and a later one c_n c_(n-1) in its real
  // part. The sign of each carrier follows from those of the symbol before.
  function automatic void check_sign(input int number, input int symbol, input int step, input int lane,
                                     input logic [31:0] product);
    int bin_of [4];
    int bin;
    int carrier;
    int wanted;
    int seen;
    bin_of = '{2 * step, 2 * step + 1024, 2 * step + 1, 2 * step + 1025};
    bin = bin_of[lane];
    carrier = bin < 1024 ? bin : bin - FFT_SIZE;
    seen = $signed(product[31:16]) < 0 ? -1 : 1;
    if (symbol > 0) seen *= shown_sign[bin];
    wanted = pn_bit[symbol * FFT_SIZE + bin] ? -1 : 1;
    if ($signed(product[31:16]) == 0 || seen != wanted) begin
      if (sign_errors < SIGNS_REPORTED) begin
        $display("BENCH FAIL PN sign: case %0d symbol %0d carrier %0d (bin %0d) has sign %0d, expected %0d", number,
                 symbol, carrier, bin, seen, wanted);
      end
      sign_errors++;
      errors++;
    end
    shown_sign[bin] = seen;
    signs_checked++;
  endfunction

  // Products come one at a time in the order of the step's active lanes. Each
  // is checked against its lane of the expected word, with product_end set on
  // lanes 1 and 3 and on a lane 0 or 2 whose partner lane is not active.
  task automatic take_products(input bit stall, input int number, input int symbol);
    int           step = 0;
    int           lane = 0;
    int           hold = 0;
    bit           fire = 1'b0;
    logic [3:0]   active;
    logic [34:0]  taken = '0;
    logic [34:0]  wanted;
    forever begin
      @(negedge clk);
      if (fire) begin
        active = active_lanes(step);
        while (!active[lane]) begin
          lane++;
        end
        wanted = {2'(lane), lane % 2 == 1 || !active[lane + 1], expected[step][32 * lane +: 32]};
        if (signs_case && symbol < SIGN_SYMBOLS) check_sign(number, symbol, step, lane, taken[31:0]);
        if (taken !== wanted) begin
          if (errors < 20) begin
            $display("ERROR case %0d symbol %0d step %0d: product lane %0d end %0d %h, expected lane %0d end %0d %h",
                     number, symbol, step, taken[34:33], taken[32], taken[31:0], wanted[34:33], wanted[32],
                     wanted[31:0]);
          end
          errors++;
        end
        lane++;
        if (lane == 4 || (active >> lane) == 4'd0) begin
          step++;
          lane = 0;
        end
      end
      if (step == STEPS) begin
        break;
      end
      // now and then a long hold fills the product pipeline; hold_final keeps
      // the pass's last product waiting
      if (hold_final && final_next(step, lane)) begin
        product_ready = 1'b0;
      end else if (hold != 0) begin
        hold--;
        product_ready = 1'b0;
      end else if (stall && $urandom_range(0, 99) == 0) begin
        hold = 24;
        product_ready = 1'b0;
      end else begin
        product_ready = !stall || $urandom_range(0, 2) != 0;
      end
      fire = product_valid && product_ready;
      taken = {product_lane, product_end, product_data};
    end
    product_ready = 1'b0;
  endtask

  task automatic run_pass(input int number, input int symbol, input bit stall);
    string  name;
    longint length;
    int     pulses;

    name = $sformatf("%s/case%0d_pass%0d_carriers.hex", folder, number, symbol);
    need_file(name);
    $readmemh(name, carriers);
    name = $sformatf("%s/case%0d_pass%0d_products.hex", folder, number, symbol);
    need_file(name);
    $readmemh(name, expected);

    pulses = done_pulses;
    @(negedge clk);
    pass_start = 1'b1;
    symbol_index = SYMBOL_BITS'(symbol);
    @(negedge clk);
    pass_start = 1'b0;
    symbol_index = stall ? SYMBOL_BITS'($urandom_range(0, 15)) : '0;
    if (stall) begin
      repeat ($urandom_range(0, 6)) @(negedge clk);
    end

    fork
      send_carriers(stall);
      take_products(stall, number, symbol);
    join

    repeat (8) @(negedge clk);
    length = done_edge - start_edge;
    if (done_pulses != pulses + 1) begin
      $display("ERROR case %0d symbol %0d: %0d pass_done pulses", number, symbol, done_pulses - pulses);
      errors++;
    end
    if (done_edge != taken_edge + 1) begin
      $display("ERROR case %0d symbol %0d: pass_done %0d cycles after the last product", number, symbol,
               done_edge - taken_edge);
      errors++;
    end
    if (stall) begin
      $display("case %0d symbol %0d: pass of %0d cycles (with stalls)", number, symbol, length);
    end else begin
      $display("case %0d symbol %0d: pass of %0d cycles", number, symbol, length);
    end
    if (!stall && length > PASS_BUDGET) begin
      $display("ERROR case %0d symbol %0d: pass of %0d cycles is over the budget of %0d", number, symbol,
               length, PASS_BUDGET);
      errors++;
    end
  endtask

  // With tight set, a scan's first beat follows scan_start at once.
  task automatic stream(input bit armed, input bit second, input bit tight);
    if (armed) begin
      scan_start = 1'b1;
      scan_second = second;
      @(negedge clk);
      scan_start = 1'b0;
      scan_second = 1'b0;
    end
    if (!tight) begin
      repeat (3) @(negedge clk);
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      stream_valid = 1'b1;
      for (int p = 0; p < POINTS; p++) begin
        stream_value[34 * p +: 34] = points[POINTS * beat + p];
      end
      @(negedge clk);
    end
    stream_valid = 1'b0;
    stream_value = '0;
  endtask

  task automatic load_stream(input int number);
    string name;
    name = $sformatf("%s/case%0d_stream.hex", folder, number);
    need_file(name);
    $readmemh(name, points);
  endtask

  task automatic scans(input bit stall);
    stream(1'b1, 1'b0, stall);
    if (!stall) begin
      repeat (30) @(negedge clk);
    end
    stream(1'b1, 1'b1, stall);
  endtask

  task automatic check_estimate(input int number, input int pulses, input logic [7:0] weight,
                                input logic [10:0] delay);
    if (estimate_pulses != pulses + 1) begin
      $display("ERROR case %0d: %0d est_valid pulses", number, estimate_pulses - pulses);
      errors++;
    end
    if (reported_weight !== weight || reported_delay !== delay) begin
      $display("ERROR case %0d: weight %0d delay %0d, expected weight %0d delay %0d", number, reported_weight,
               $signed(reported_delay), weight, $signed(delay));
      errors++;
    end else begin
      $display("case %0d: weight %0d delay %0d", number, reported_weight, $signed(reported_delay));
    end
  endtask

  task automatic run_search(input int number, input bit stall, input logic [7:0] weight, input logic [10:0] delay);
    int pulses;
    load_stream(number);
    pulses = estimate_pulses;
    repeat (stall ? 40 : 200) @(negedge clk);
    scans(stall);
    repeat (12) @(negedge clk);
    check_estimate(number, pulses, weight, delay);
  endtask

  // Both scans run while the sync pass is still going, so the second scan
  // ends before the weight is known. The carriers share the stream wires, so
  // the scans start once the last carrier is taken, and the pass's last
  // product waits for them.
  task automatic run_overlap(input int number, input logic [7:0] weight, input logic [10:0] delay);
    int pulses;
    load_stream(number);
    pulses = estimate_pulses;
    hold_final = 1;
    carriers_done = 0;
    fork
      run_pass(number, 0, 1'b1);
      begin
        repeat (2) @(negedge clk);
        wait (carriers_done);
        scans(1'b1);
        hold_final = 0;
      end
    join
    repeat (40) @(negedge clk);
    check_estimate(number, pulses, weight, delay);
  endtask

  initial begin
    int cases;

    cases = 0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/reference";
    end
    for (int entry = 0; entry < 2 * MAX_CASES; entry++) begin
      manifest[entry] = '0;
    end
    $readmemh({folder, "/cases.hex"}, manifest);
    need_file({folder, "/signs.hex"});
    $readmemh({folder, "/signs.hex"}, pn_bit);

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int number = 0; number < MAX_CASES; number++) begin
      int         passes;
      bit         stall;
      logic [7:0] weight;
      int         pulses;

      passes = int'(manifest[2 * number][15:12]);
      stall = manifest[2 * number][8];
      weight = manifest[2 * number][7:0];
      if (passes == 0) begin
        break;
      end
      cases++;
      signs_case = manifest[2 * number][10];
      if (manifest[2 * number][9]) begin
        run_overlap(number, weight, manifest[2 * number + 1][10:0]);
      end else begin
        run_pass(number, 0, stall);
        run_search(number, stall, weight, manifest[2 * number + 1][10:0]);
      end
      for (int symbol = 1; symbol < passes; symbol++) begin
        run_pass(number, symbol, stall);
        pulses = estimate_pulses;
        stream(1'b0, 1'b0, 1'b0);
        repeat (12) @(negedge clk);
        if (estimate_pulses != pulses) begin
          $display("ERROR case %0d symbol %0d: est_valid on a profile stream", number, symbol);
          errors++;
        end
      end
    end

    if (cases == 0) begin
      $display("ERROR: no cases in %s/cases.hex", folder);
      errors++;
    end
    if (signs_checked != SIGN_SYMBOLS * 1498) begin
      $display("ERROR: %0d carrier signs checked, expected %0d", signs_checked, SIGN_SYMBOLS * 1498);
      errors++;
    end else begin
      $display("signs of %0d carriers in symbols 0 to %0d checked, %0d wrong", 1498, SIGN_SYMBOLS - 1, sign_errors);
    end
    if (errors == 0) begin
      $display("BENCH PASS (%0d cases, %0d stalled cycles)", cases, stall_cycles);
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("BENCH FAIL: time-out");
    $finish;
  end

endmodule
