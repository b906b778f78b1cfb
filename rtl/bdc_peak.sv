// Peak search over one combined profile of 2,048 bins. Each lane keeps its
// own running peak in stage 8 and the beat sums build the total behind it.
// After the last beat we reduce the four lane peaks, lowest bin first on a
// tie, and test 16 * 2,048 * peak >= threshold * total bit-serially.
module bdc_peak (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               sum_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [bdc_pkg::POINTS-1:0][30:0]   sum,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                         threshold,
  output logic                               done,
  output logic                               pass,
  output logic [10:0]                        bin
);

  import bdc_pkg::*;

  localparam int BEATS = FFT_SIZE / POINTS;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int LANE_BITS = $clog2(POINTS);
  localparam int SUM_BITS = 27;
  localparam int TOTAL_LOW = 21;
  localparam int TOTAL_HIGH = 17;
  localparam int PRODUCT_BITS = 50;
  localparam int PEAK_SHIFT = 15;

  typedef enum logic [1:0] {
    IDLE,
    REDUCE,
    COMPARE
  } state_t;

  state_t                              state;
  logic [BEAT_BITS-1:0]                beat;
  logic [SUM_BITS-1:0]                 lane_peak [POINTS];
  logic [BEAT_BITS-1:0]                lane_beat [POINTS];
  logic [SUM_BITS:0]                   pair_low;
  logic [SUM_BITS:0]                   pair_high;
  logic [SUM_BITS+1:0]                 beat_total;
  logic [TOTAL_HIGH-1:0]               total_high;
  logic [TOTAL_LOW-1:0]                total_low;
  logic [SUM_BITS-TOTAL_LOW+1:0]       high_part;
  logic                                low_carry;
  logic                                valid_8;
  logic                                valid_9;
  logic                                valid_10;
  logic                                first_8;
  logic                                first_9;
  logic                                first_10;
  logic                                last_8;
  logic                                last_9;
  logic                                last_10;
  logic                                last_11;
  logic [LANE_BITS-1:0]                lane;
  logic [5:0]                          step;
  logic [SUM_BITS-1:0]                 best_value;
  logic [10:0]                         best_bin;
  logic [6:0]                          history;
  logic [2:0]                          carry;
  logic                                greater_equal;
  logic                                peak_nonzero;
  logic [SUM_BITS-1:0]                 candidate_value;
  logic [10:0]                         candidate_bin;
  logic                                candidate_wins;
  logic [7:0]                          taps;
  logic [3:0]                          column;
  logic                                peak_bit;
  logic                                product_bit;
  logic [POINTS-1:0]                   lane_load;
  logic                                pair_clk;
  logic                                beat_clk;
  logic [TOTAL_LOW:0]                  low_sum;
  logic                                low_load;
  logic                                low_clk;
  logic                                part_load;
  logic                                part_clk;
  logic                                high_load;
  logic                                high_clk;

  // stage 8: lane peaks and pair sums. The sum chain's values fit 27 bits
  // (17-bit profile parts), so the port's top bits are not kept.
  for (genvar p = 0; p < POINTS; p++) begin : g_lane
    logic                 lane_clk;
    logic [SUM_BITS-1:0]  peak_value;
    logic [BEAT_BITS-1:0] peak_beat;

    assign lane_load[p] = sum_valid && (beat == '0 || sum[p][SUM_BITS-1:0] > lane_peak[p]);

    clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_load[p]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      peak_value <= sum[p][SUM_BITS-1:0];
      peak_beat <= beat;
    end

    assign lane_peak[p] = peak_value;
    assign lane_beat[p] = peak_beat;
  end

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low <= (SUM_BITS + 1)'(sum[0][SUM_BITS-1:0]) + (SUM_BITS + 1)'(sum[1][SUM_BITS-1:0]);
    pair_high <= POINTS > 2 ? (SUM_BITS + 1)'(sum[POINTS-2][SUM_BITS-1:0]) + (SUM_BITS + 1)'(sum[POINTS-1][SUM_BITS-1:0]) : '0;
  end

  // stage 9: beat total
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(valid_8),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_total <= (SUM_BITS + 2)'(pair_low) + (SUM_BITS + 2)'(pair_high);
  end

  // beat position and stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      first_8 <= 1'b0;
      first_9 <= 1'b0;
      first_10 <= 1'b0;
      last_8 <= 1'b0;
      last_9 <= 1'b0;
      last_10 <= 1'b0;
      last_11 <= 1'b0;
    end else begin
      beat <= sum_valid ? beat + 1'b1 : '0;
      valid_8 <= sum_valid;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
      first_8 <= sum_valid && beat == '0;
      first_9 <= first_8;
      first_10 <= first_9;
      last_8 <= sum_valid && beat == BEAT_BITS'(BEATS - 1);
      last_9 <= last_8;
      last_10 <= last_9;
      last_11 <= last_10;
    end
  end

  // lane reduction candidate
  always_comb begin
    candidate_value = lane_peak[lane];
    candidate_bin = {lane_beat[lane], lane};
    candidate_wins = candidate_value > best_value || (candidate_value == best_value && candidate_bin < best_bin);
  end

  // one product bit and one peak bit per step
  always_comb begin
    taps = {history, total_low[0]};
    column = 4'(carry);
    for (int i = 0; i < 8; i++) begin
      column = column + 4'(threshold[i] & taps[i]);
    end
    product_bit = column[0];
    peak_bit = step >= 6'(PEAK_SHIFT) && best_value[0];
  end

  // Stages 10 and 11 split the 38-bit total into two parts with a registered
  // carry between them. After the last beat the same registers shift right
  // one bit per step to feed the bit-serial threshold product.
  assign low_sum = (first_9 ? 22'd0 : 22'(total_low)) + 22'(beat_total[TOTAL_LOW-1:0]);
  assign low_load = state == COMPARE || valid_9;
  assign part_load = state != COMPARE && valid_9;
  assign high_load = state == COMPARE || valid_10;

  clock_gate u_low_gate (
    .clk(clk),
    .enable(low_load),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_part_gate (
    .clk(clk),
    .enable(part_load),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  clock_gate u_high_gate (
    .clk(clk),
    .enable(high_load),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (state == COMPARE) begin
      total_low <= {total_high[0], total_low[TOTAL_LOW-1:1]};
    end else begin
      total_low <= low_sum[TOTAL_LOW-1:0];
    end
  end

  always_ff @(posedge part_clk) begin
    low_carry <= low_sum[TOTAL_LOW];
    high_part <= beat_total[SUM_BITS+1:TOTAL_LOW];
  end

  always_ff @(posedge high_clk) begin
    if (state == COMPARE) begin
      total_high <= total_high >> 1;
    end else begin
      total_high <= (first_10 ? '0 : total_high) + TOTAL_HIGH'(high_part) + TOTAL_HIGH'(low_carry);
    end
  end

  // reduction and threshold test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= '0;
      step <= '0;
      best_value <= '0;
      best_bin <= '0;
      history <= '0;
      carry <= '0;
      greater_equal <= 1'b0;
      peak_nonzero <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      bin <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (last_11) begin
            best_value <= lane_peak[0];
            best_bin <= {lane_beat[0], LANE_BITS'(0)};
            lane <= LANE_BITS'(1);
            state <= REDUCE;
          end
        end
        REDUCE: begin
          if (candidate_wins) begin
            best_value <= candidate_value;
            best_bin <= candidate_bin;
          end
          lane <= lane + 1'b1;
          if (lane == LANE_BITS'(POINTS - 1)) begin
            step <= '0;
            history <= '0;
            carry <= '0;
            greater_equal <= 1'b1;
            state <= COMPARE;
          end
        end
        COMPARE: begin
          if (step == '0) begin
            peak_nonzero <= |best_value;
          end
          history <= {history[5:0], total_low[0]};
          carry <= column[3:1];
          if (step >= 6'(PEAK_SHIFT)) begin
            best_value <= best_value >> 1;
          end
          if (peak_bit != product_bit) begin
            greater_equal <= peak_bit;
          end
          step <= step + 1'b1;
          if (step == 6'(PRODUCT_BITS - 1)) begin
            done <= 1'b1;
            // an all-zero profile meets the ratio test as 0 >= 0 and must not report
            pass <= peak_nonzero & (peak_bit != product_bit ? peak_bit : greater_equal);
            bin <= best_bin;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
