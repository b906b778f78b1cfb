// First-path search over the inverse transform of the channel estimate. The
// first scan keeps the largest g[t] = |y_I[t]| + |y_Q[t]|, the second the
// first t, in the order 1,920 to 2,047 and then 0 to 1,919, whose 4 g[t]
// reaches it. Each beat is compared as it arrives: we register its largest g
// and its first point that reaches the peak, and take them into the results a
// cycle later.
module reference_search (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          scan_start,
  input  logic                          scan_second,
  input  logic                          stream_valid,
  input  logic [bdc_pkg::POINTS*34-1:0] stream_data,
  output logic                          finished,
  output logic [10:0]                   delay
);

  import bdc_pkg::*;

  localparam int BEAT_BITS = $clog2(FFT_SIZE / POINTS);
  localparam int POINT_INDEX_BITS = $clog2(POINTS);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(FFT_SIZE / POINTS - 1);
  localparam int EARLIEST = 128;
  localparam logic [BEAT_BITS-1:0] BEFORE_BEAT = BEAT_BITS'((FFT_SIZE - EARLIEST) / POINTS);

  // scan control
  logic                        scanning;
  logic                        second;
  logic                        taking;
  logic [BEAT_BITS-1:0]        beat;

  // comparisons of the arriving beat
  logic [POINTS-1:0][17:0]     magnitude;
  logic [17:0]                 largest;
  logic [POINTS-1:0]           reach;
  logic [POINT_INDEX_BITS-1:0] first;

  // the beat a cycle later
  logic                        valid_1;
  logic                        second_1;
  logic                        last_1;
  logic [BEAT_BITS-1:0]        beat_1;
  logic [17:0]                 beat_peak;
  logic                        hit;
  logic [POINT_INDEX_BITS-1:0] hit_point;

  // results
  logic [17:0]                 peak;
  logic                        found_after;
  logic                        found_before;

  // gated clocks
  logic                        scan_clk;
  logic                        peak_clk;
  logic                        found_clk;

  // |I| + |Q| as (I ^ s) + (Q ^ s') + s + s'
  function automatic logic [17:0] magnitude_of(input logic [33:0] point);
    logic [16:0] ones_re;
    logic [16:0] ones_im;
    ones_re = point[33:17] ^ {17{point[33]}};
    ones_im = point[16:0] ^ {17{point[16]}};
    magnitude_of = 18'(ones_re) + 18'(ones_im) + 18'(point[33]) + 18'(point[16]);
  endfunction

  assign taking = scanning && stream_valid;

  // A gate of registers with a reset also opens during the reset, since a
  // simulation that starts in reset sees no falling edge to clear them.
  clock_gate u_scan_gate (
    .clk(clk),
    .enable(scan_start | taking | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      second <= 1'b0;
      beat <= '0;
    end else if (scan_start) begin
      scanning <= 1'b1;
      second <= scan_second;
      beat <= '0;
    end else begin
      beat <= beat + 1'b1;
      if (beat == LAST_BEAT) begin
        scanning <= 1'b0;
      end
    end
  end

  // The second scan's first beat meets the peak complete as long as a cycle
  // separates the two scans, as scan_start does.
  always_comb begin
    largest = 18'd0;
    first = '0;
    for (int p = POINTS - 1; p >= 0; p--) begin
      magnitude[p] = magnitude_of(stream_data[34 * p +: 34]);
      reach[p] = {magnitude[p], 2'b00} >= 20'(peak);
      if (reach[p]) begin
        first = POINT_INDEX_BITS'(p);
      end
    end
    for (int p = 0; p < POINTS; p++) begin
      if (magnitude[p] > largest) begin
        largest = magnitude[p];
      end
    end
  end

  // beat results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= taking;
      last_1 <= taking && beat == LAST_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    second_1 <= second;
    beat_peak <= largest;
    hit <= |reach;
    hit_point <= first;
  end

  // the counter has moved on by one
  assign beat_1 = beat - 1'b1;

  // first scan: largest g
  clock_gate u_peak_gate (
    .clk(clk),
    .enable((scan_start & ~scan_second) | (valid_1 & ~second_1 & (beat_peak > peak))),
    .test_enable(scan_en),
    .gated_clk(peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak <= (scan_start && !scan_second) ? 18'd0 : beat_peak;
  end

  // Second scan: the first hit below 1,920 is kept until a hit at 1,920 or
  // above replaces it, and the first of those is kept for good.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= valid_1 && second_1 && last_1;
    end
  end

  clock_gate u_found_gate (
    .clk(clk),
    .enable((scan_start & scan_second) | (valid_1 & second_1 & hit) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(found_clk)
  );

  always_ff @(posedge found_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_after <= 1'b0;
      found_before <= 1'b0;
      delay <= 11'd0;
    end else if (scan_start && scan_second) begin
      found_after <= 1'b0;
      found_before <= 1'b0;
      delay <= 11'd0;
    end else if (beat_1 >= BEFORE_BEAT) begin
      if (!found_before) begin
        found_before <= 1'b1;
        delay <= {beat_1, hit_point};
      end
    end else if (!found_after) begin
      found_after <= 1'b1;
      delay <= {beat_1, hit_point};
    end
  end

endmodule
