// Profile lockstep. A sync start from an enabled branch opens a new start,
// and the branches whose starts come within the time-out of it join it. At
// the end of that window the new start becomes the current bootstrap, unless
// the current one is in progress with an enabled member left; then the new
// start waits until one of its branches is ready with a profile, and replaces
// the current bootstrap only if that has given no result for 131,072 cycles.
// So a false start, before or during a bootstrap, costs only its own
// branches' profiles.
// We take the symbol index of the first enabled branch of the bootstrap to
// raise prof_ready and start the time-out; prof_go is raised when every
// enabled branch is ready with that index, or when the time-out runs out.
// The group mask goes out with prof_go so that each slice can pick its
// weight. The mask and the settings that the profile uses are held from
// prof_go until the next group, and a repeat of the last group's index is
// marked for discarding. A group that starts without every enabled branch
// is flagged to STATUS.
module bdc_lockstep (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [3:0]                                 prof_ready,
  input  logic [3:0][bdc_pkg::SYMBOL_BITS-1:0]       prof_symbol,
  input  logic [3:0]                                 det_valid,
  input  logic [3:0]                                 enable,
  input  logic [15:0]                                go_timeout,
  input  logic [7:0]                                 peak_threshold,
  input  logic [3:0]                                 signal_bits,
  input  logic                                       result_packets,
  input  logic                                       group_result,
  output logic                                       prof_go,
  output logic                                       group_partial,
  output logic [3:0]                                 prof_group,
  output logic [bdc_pkg::SYMBOL_BITS-1:0]            group_symbol,
  output logic                                       group_discard,
  output logic [7:0]                                 group_threshold,
  output logic [3:0]                                 group_signal_bits,
  output logic                                       group_packets
);

  import bdc_pkg::*;

  // The profile, its peak search and the threshold test finish within about
  // 90 cycles after the stream's last beat. We hold off the next group for
  // twice the stream's length so that the held group settings stay valid for
  // all of it.
  localparam int HOLD_BITS = $clog2(FFT_SIZE / POINTS) + 1;

  // The time-out, and with it the window of a new start, is at most 16,384
  // cycles, less than a ready profile is held (plan, Lockstep). A bootstrap
  // is in progress for 131,072 cycles after it became current and after
  // each of its groups, more than two symbols.
  localparam logic [15:0] TIMEOUT_LIMIT = 16'd16384;
  localparam int PROGRESS_BITS = 17;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HOLD
  } state_t;

  state_t                  state;
  logic [15:0]             timer;
  logic [HOLD_BITS-1:0]    hold;
  logic [SYMBOL_BITS-1:0]  wait_symbol;
  logic [SYMBOL_BITS-1:0]  first_symbol;
  logic [SYMBOL_BITS-1:0]  candidate;
  logic [SYMBOL_BITS-1:0]  last_symbol;
  logic                    last_valid;
  logic [3:0]              ready_enabled;
  logic [3:0]              member;
  logic [3:0]              joining;
  logic                    window;
  logic [15:0]             window_left;
  logic                    opening;
  logic                    closing;
  logic                    promote;
  logic                    window_clk;
  logic [PROGRESS_BITS:0]  since_current;
  logic                    progress;
  logic                    progress_clk;
  logic [3:0]              pending;
  logic                    members_left;
  logic                    defer;
  logic                    promote_now;
  logic                    pending_ready;
  logic                    promote_pending;
  logic [PROGRESS_BITS:0]  since_result;
  logic                    result_recent;
  logic                    result_clk;
  logic                    group_current;
  logic [15:0]             timeout_used;
  logic [3:0]              group;
  logic                    all_ready;
  logic                    expired;
  logic                    go;
  logic                    wait_start;
  logic                    timer_load;
  logic                    timer_clk;
  logic                    hold_load;
  logic                    hold_clk;
  logic                    group_clk;

  // Bootstrap membership. A start takes its branch out of the current
  // bootstrap and out of a waiting start at once. A waiting start is decided
  // outside the hold-off, so that the last group's result is known.
  assign opening = (det_valid & enable) != '0 && !window;
  assign closing = window && window_left <= 16'd1;
  assign members_left = (member & ~det_valid & enable) != '0;
  assign progress = !since_current[PROGRESS_BITS];
  assign result_recent = !since_result[PROGRESS_BITS];
  assign defer = closing && progress && members_left;
  assign promote_now = closing && !defer;
  assign pending_ready = (prof_ready & pending & enable) != '0 && state != HOLD && !closing;
  assign promote_pending = pending_ready && !(result_recent && members_left);
  assign promote = promote_now || promote_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= '0;
      pending <= '0;
    end else begin
      if (promote_now) begin
        member <= joining | det_valid;
      end else if (promote_pending) begin
        member <= pending & ~det_valid;
      end else begin
        member <= member & ~det_valid;
      end

      if (defer) begin
        pending <= joining | det_valid;
      end else if (pending_ready) begin
        pending <= '0;
      end else begin
        pending <= pending & ~det_valid;
      end
    end
  end

  clock_gate u_window_gate (
    .clk(clk),
    .enable(opening || window || !rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // the window of a new start lasts the time-out taken at its opening
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      window_left <= '0;
      joining <= '0;
    end else if (opening) begin
      window <= 1'b1;
      window_left <= timeout_used;
      joining <= det_valid;
    end else if (closing) begin
      window <= 1'b0;
      joining <= '0;
    end else begin
      window_left <= window_left - 1'b1;
      joining <= joining | det_valid;
    end
  end

  // progress of the current bootstrap, counted from its promotion or its
  // last group start
  clock_gate u_progress_gate (
    .clk(clk),
    .enable(promote || go || progress || !rst_n),
    .test_enable(scan_en),
    .gated_clk(progress_clk)
  );

  always_ff @(posedge progress_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_current <= {1'b1, {PROGRESS_BITS{1'b0}}};
    end else if (promote || go) begin
      since_current <= '0;
    end else begin
      since_current <= since_current + 1'b1;
    end
  end

  // time since the current bootstrap's last result
  clock_gate u_result_gate (
    .clk(clk),
    .enable(promote || group_result || result_recent || !rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_result <= {1'b1, {PROGRESS_BITS{1'b0}}};
    end else if (promote) begin
      since_result <= {1'b1, {PROGRESS_BITS{1'b0}}};
    end else if (group_result && group_current) begin
      since_result <= '0;
    end else begin
      since_result <= since_result + 1'b1;
    end
  end

  // group forming
  always_comb begin
    ready_enabled = prof_ready & enable & member;
    first_symbol = '0;
    for (int b = 3; b >= 0; b--) begin
      if (ready_enabled[b]) begin
        first_symbol = prof_symbol[b];
      end
    end
    candidate = state == WAIT ? wait_symbol : first_symbol;
    for (int b = 0; b < 4; b++) begin
      group[b] = ready_enabled[b] && prof_symbol[b] == candidate;
    end
    all_ready = group != '0 && group == enable;
    expired = state == WAIT && timer <= 16'd1;
    go = state != HOLD && group != '0 && (all_ready || expired);
    wait_start = state == IDLE && ready_enabled != '0 && !go;
    timer_load = wait_start || state == WAIT;
    hold_load = go || state == HOLD;
  end

  // group start without some enabled branch, for STATUS bit 9
  assign group_partial = go && group != enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_symbol <= '0;
      last_valid <= 1'b0;
      group_current <= 1'b0;
      prof_go <= 1'b0;
    end else begin
      prof_go <= go;

      case (state)
        IDLE: begin
          if (wait_start) begin
            wait_symbol <= first_symbol;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (group == '0) begin
            state <= IDLE;
          end
        end
        HOLD: begin
          if (hold == '1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (go) begin
        state <= HOLD;
      end

      // A promotion wins over a group start in the same cycle so that the new
      // bootstrap's first group is never taken for a repeat.
      if (promote) begin
        last_valid <= 1'b0;
        group_current <= 1'b0;
      end else if (go) begin
        last_valid <= 1'b1;
        group_current <= 1'b1;
      end
    end
  end

  // time-out from the first ready branch
  assign timeout_used = go_timeout > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : go_timeout;
  clock_gate u_timer_gate (
    .clk(clk),
    .enable(timer_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else begin
      timer <= state == WAIT ? timer - 1'b1 : timeout_used;
    end
  end

  // hold-off after a group start
  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= go ? '0 : hold + 1'b1;
    end
  end

  // group start: the mask and the settings that the profile uses
  clock_gate u_group_gate (
    .clk(clk),
    .enable(go || !rst_n),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_group <= '0;
      group_symbol <= '0;
      group_discard <= 1'b0;
      group_threshold <= '0;
      group_signal_bits <= '0;
      group_packets <= 1'b0;
      last_symbol <= '0;
    end else begin
      prof_group <= group;
      group_symbol <= candidate;
      group_discard <= last_valid && last_symbol == candidate;
      group_threshold <= peak_threshold;
      group_signal_bits <= signal_bits;
      group_packets <= result_packets;
      last_symbol <= candidate;
    end
  end

endmodule
