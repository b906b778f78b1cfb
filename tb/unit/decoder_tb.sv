// Unit bench of bdc_decoder: every peak bin at every SIGNAL_BITS setting
`timescale 1ns / 1ps

module decoder_tb;

  localparam int BINS = 2048;
  localparam int LATENCY_LIMIT = 4;
  localparam int REPORTED = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        peak_done = 1'b0;
  logic        peak_pass = 1'b0;
  logic [10:0] peak_bin = '0;
  logic [3:0]  group_symbol = '0;
  logic        group_discard = 1'b0;
  logic [3:0]  group_signal_bits = '0;
  logic        group_packets = 1'b0;
  logic        res_valid;
  logic [14:0] res_data;
  logic        result_valid;
  logic        result_packet;
  logic [10:0] result_bin;

  int          errors = 0;
  int          checked = 0;

  always #4 clk = ~clk;

  bdc_decoder u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .peak_done(peak_done),
    .peak_pass(peak_pass),
    .peak_bin(peak_bin),
    .group_symbol(group_symbol),
    .group_discard(group_discard),
    .group_signal_bits(group_signal_bits),
    .group_packets(group_packets),
    .res_valid(res_valid),
    .res_data(res_data),
    .result_valid(result_valid),
    .result_packet(result_packet),
    .result_bin(result_bin)
  );

  function automatic void fail(string reason);
    if (errors < REPORTED) $display("BENCH FAIL decoder: %s", reason);
    errors++;
  endfunction

  // A/321: x = ((2048 - d) mod 2048) >> (11 - b) and the bits are its Gray code
  function automatic int decode(int bin, int setting);
    int used = setting > 11 ? 11 : setting;
    int x = ((BINS - bin) % BINS) >> (11 - used);
    return x ^ (x >> 1);
  endfunction

  // The sender's side: the relative shift of a symbol carrying value, whose
  // top bits are the number with that Gray code, and the half step below.
  function automatic int shift_of(int value, int used);
    int x = 0;
    for (int i = used - 1; i >= 0; i--) x |= (((x >> (i + 1)) ^ (value >> i)) & 1) << i;
    return used == 11 ? x : (x << (11 - used)) | (1 << (10 - used));
  endfunction

  // The decoding must undo the shift of every value with the peak up to half
  // a step to either side of its ideal bin 2048 - R.
  function automatic void check_round_trip();
    for (int used = 1; used <= 11; used++) begin
      int low = used == 11 ? 0 : 1 - (1 << (10 - used));
      int high = used == 11 ? 0 : 1 << (10 - used);
      for (int value = 0; value < (1 << used); value++) begin
        int ideal = (BINS - shift_of(value, used)) % BINS;
        for (int offset = low; offset <= high; offset++) begin
          int bin = (ideal + offset + BINS) % BINS;
          if (decode(bin, used) != value) begin
            $display("BENCH FAIL decoder: the bench's decoding of bin %0d at %0d bits gives %0d, not the sent %0d",
                     bin, used, decode(bin, used), value);
            errors++;
            return;
          end
        end
      end
    end
  endfunction

  task automatic one_result(int bin, int setting, int symbol, bit pass, bit discard);
    int waited = 0;
    int expected;
    @(negedge clk);
    peak_done = 1'b1;
    peak_pass = pass;
    peak_bin = 11'(bin);
    group_symbol = 4'(symbol);
    group_signal_bits = 4'(setting);
    group_discard = discard;
    @(negedge clk);
    peak_done = 1'b0;
    peak_pass = 1'($urandom);
    peak_bin = 11'($urandom);
    group_symbol = 4'($urandom);
    group_signal_bits = 4'($urandom);
    group_discard = 1'($urandom);
    while (!res_valid && waited < LATENCY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!pass || discard) begin
      if (res_valid) fail($sformatf("res_valid for a peak that %s", pass ? "is discarded" : "fails the threshold"));
      return;
    end
    expected = decode(bin, setting);
    if (!res_valid) begin
      fail($sformatf("no res_valid within %0d cycles of peak_done (bin %0d, SIGNAL_BITS %0d)", LATENCY_LIMIT, bin, setting));
    end else if (res_data[10:0] !== 11'(expected)) begin
      fail($sformatf("SIGNAL_BITS %0d bin %0d: bits %03h, expected %03h", setting, bin, res_data[10:0], expected));
    end else if (res_data[14:11] !== 4'(symbol) || result_bin !== 11'(bin)) begin
      fail($sformatf("SIGNAL_BITS %0d bin %0d: symbol %0d and bin %0d, expected %0d and %0d", setting, bin, res_data[14:11],
                     result_bin, symbol, bin));
    end
    checked++;
    @(negedge clk);
    if (res_valid) fail("res_valid high for more than one cycle");
  endtask

  initial begin
    check_round_trip();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int setting = 0; setting < 16; setting++) begin
      for (int bin = 0; bin < BINS; bin++) one_result(bin, setting, (bin + setting) % 16, 1'b1, 1'b0);
    end
    one_result(100, 8, 3, 1'b0, 1'b0);
    one_result(100, 8, 3, 1'b1, 1'b1);

    $display("decoder: %0d results checked", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("decoder: %0d errors", errors);
    end
    $finish;
  end

endmodule
