// Coarse sync detector. Each written sample is read back from the ring with
// the samples 504, 520, 2,048 and 2,568 before it, and twelve products on one
// 10x10 multiplier and one accumulator bring the exact running sums E and S up
// to date, energy terms first. While the correlation terms go in, a shift-add
// unit forms T E from the finished E, and the signs of the products at lag
// 504 since the candidate are summed. The zero samples (I and Q both 0) in
// the window are counted. A two-cycle decision then forms
// M = max + min / 2 of |Re S| and |Im S| from the held sums, finds the end of
// the ramp in a 520-sample region, and 504 samples later checks that the
// correlation has fallen and that the sync symbol's B repeats the end of A.
module branch_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [19:0] sample_data,
  input  logic [11:0] write_pos,
  input  logic        run_start,
  input  logic        arm,
  input  logic [7:0]  threshold,

  output logic        det_read_req,
  output logic [11:0] det_read_pos,
  input  logic        det_read_grant,
  input  logic        det_read_valid,
  input  logic [19:0] det_read_data,

  output logic        det_valid,
  output logic [11:0] det_start,
  output logic [15:0] det_metric,
  output logic        det_reject
);

  import bdc_pkg::*;

  localparam int WARM_NEW = PART_A;
  localparam int WARM_FULL = PART_A + PART_C;
  localparam int REGION_MAX = PART_C;
  localparam int CHECK_DISTANCE = PART_B;
  localparam logic [3:0] STEPS_DONE = 4'd12;

  // reads of a sample n: x[n], the signs of x[n-504] and x[n-520] into registers, then
  // x[n-2048] and x[n-2568], which the steps take straight from the ring's
  // read register
  localparam logic [2:0] READ_NEW = 3'd0;
  localparam logic [2:0] READ_REPEAT = 3'd1;
  localparam logic [2:0] READ_NEAR = 3'd2;
  localparam logic [2:0] READ_MIDDLE = 3'd3;
  localparam logic [2:0] READ_FAR = 3'd4;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] REGION = 2'd1;
  localparam logic [1:0] CHECK = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // samples in work
  logic [4:0]  backlog;
  logic [11:0] run_index;
  logic        finish;
  logic        work_valid;
  logic        work_empty;
  logic        work_full;
  logic        work_evaluated;
  logic [12:0] work_difference;
  logic [11:0] work_pos;

  assign work_valid = backlog != 5'd0;
  assign work_empty = run_index < 12'(WARM_NEW);
  assign work_full = run_index >= 12'(WARM_FULL);
  assign work_evaluated = run_index >= 12'(WARM_FULL - 1);

  // the oldest unfinished sample is backlog samples behind the write position
  assign work_difference = {1'b0, write_pos} - 13'(backlog);
  assign work_pos = work_difference[12] ? 12'(work_difference + 13'(SYMBOL_SAMPLES)) : work_difference[11:0];

  logic run_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= 5'd0;
    end else if (run_start) begin
      backlog <= 5'd1;
    end else begin
      backlog <= backlog + 5'(sample_valid) - 5'(finish);
    end
  end

  // A gate of registers with a reset also opens during the reset, since a
  // simulation that starts in reset sees no falling edge to clear them.
  clock_gate u_run_gate (
    .clk(clk),
    .enable(run_start | (finish & ~work_full) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_index <= 12'd0;
    end else if (run_start) begin
      run_index <= 12'd0;
    end else begin
      run_index <= run_index + 12'd1;
    end
  end

  // read front: the sample in work, or the next one once all reads of the
  // sample in work are out
  logic        front_ahead;
  logic [2:0]  read_kind;
  logic        front_valid;
  logic        front_empty;
  logic        front_full;
  logic        front_advance;
  logic        read_wanted;
  logic        read_allowed;
  logic        read_issue;
  logic [8:0]  read_eighths;
  logic [11:0] read_distance;
  logic [12:0] read_difference;

  assign front_valid = backlog > 5'(front_ahead);
  assign front_empty = front_ahead ? run_index < 12'(WARM_NEW - 1) : work_empty;
  assign front_full = front_ahead ? work_evaluated : work_full;
  assign front_advance = ~front_ahead & work_valid & ~work_empty & (read_kind == READ_FAR) & (read_issue | ~work_full);

  always_comb begin
    case (read_kind)
      READ_NEW: read_wanted = 1'b1;
      READ_REPEAT: read_wanted = 1'b1;
      READ_NEAR: read_wanted = 1'b1;
      READ_MIDDLE: read_wanted = 1'b1;
      default: read_wanted = front_full & ~front_ahead;
    endcase
    read_wanted = read_wanted & front_valid & ~front_empty;
  end

  // step numbers that have issued by the end of this cycle
  logic [3:0] step;
  logic       step_issue;
  logic       through_2;
  logic       through_4;
  logic       through_8;
  logic       have_new;
  logic       have_repeat;
  logic       have_near;
  logic       have_lag;

  assign through_2 = (step > 4'd2) | ((step == 4'd2) & step_issue);
  assign through_4 = (step > 4'd4) | ((step == 4'd4) & step_issue);
  assign through_8 = (step > 4'd8) | ((step == 4'd8) & step_issue);

  // A read decided in cycle t changes the ring's read register no earlier
  // than t + 6. x[n-2568] may be asked for once the steps on x[n-2048] cannot
  // stall, which is from step 2 with x[n-2048] in place; the next sample's
  // reads likewise wait until the steps on the present register are stall-free.
  always_comb begin
    if (!front_ahead) begin
      read_allowed = (read_kind != READ_FAR) | (step > 4'd7) | (through_2 & have_lag & have_new);
    end else if (work_full) begin
      read_allowed = through_8;
    end else begin
      read_allowed = through_4;
    end
  end

  assign read_issue = read_wanted & read_allowed & (~det_read_req | det_read_grant);

  // read distance from the write position
  always_comb begin
    case (read_kind)
      READ_NEW: read_eighths = 9'd0;
      READ_REPEAT: read_eighths = 9'(PART_B / 8);
      READ_NEAR: read_eighths = 9'(PART_C / 8);
      READ_MIDDLE: read_eighths = 9'(PART_A / 8);
      default: read_eighths = 9'((PART_A + PART_C) / 8);
    endcase
  end

  assign read_distance = {read_eighths, 3'd0} + 12'(backlog - 5'(front_ahead));
  assign read_difference = {1'b0, write_pos} - {1'b0, read_distance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_read_req <= 1'b0;
      front_ahead <= 1'b0;
      read_kind <= READ_NEW;
    end else if (run_start) begin
      det_read_req <= 1'b0;
      front_ahead <= 1'b0;
      read_kind <= READ_NEW;
    end else begin
      if (read_issue) begin
        det_read_req <= 1'b1;
      end else if (det_read_grant) begin
        det_read_req <= 1'b0;
      end

      if (front_advance) begin
        front_ahead <= 1'b1;
        read_kind <= READ_NEW;
      end else if (finish) begin
        front_ahead <= 1'b0;
      end

      if (read_issue && read_kind != READ_FAR) begin
        read_kind <= (read_kind == READ_NEW && !front_full) ? READ_MIDDLE : read_kind + 3'd1;
      end
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issue),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    det_read_pos <= read_difference[12] ? 12'(read_difference + 13'(SYMBOL_SAMPLES)) : read_difference[11:0];
  end

  // Kinds of the reads in flight, oldest first. The first four reads of a
  // sample can issue in four cycles, so four can be in flight.
  logic [2:0] flight_kind [4];
  logic [2:0] flight_count;
  logic [2:0] flight_slot;
  logic       return_new;
  logic       return_repeat;
  logic       return_near;
  logic       return_lag;

  assign flight_slot = flight_count - 3'(det_read_valid);
  assign return_new = det_read_valid & (flight_kind[0] == READ_NEW);
  assign return_repeat = det_read_valid & (flight_kind[0] == READ_REPEAT);
  assign return_near = det_read_valid & (flight_kind[0] == READ_NEAR);
  assign return_lag = det_read_valid & ((flight_kind[0] == READ_MIDDLE) | (flight_kind[0] == READ_FAR));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= 3'd0;
    end else if (run_start) begin
      flight_count <= 3'd0;
    end else begin
      flight_count <= flight_slot + 3'(read_issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (read_issue && flight_slot == 3'(i)) begin
        flight_kind[i] <= read_kind;
      end else if (det_read_valid && i < 3) begin
        flight_kind[i] <= flight_kind[i + 1];
      end
    end
  end

  // operands
  logic [19:0] sample_new;
  logic [1:0]  repeat_signs;
  logic        repeat_nonzero;
  logic [19:0] sample_near;
  logic        new_clk;
  logic        near_clk;

  clock_gate u_new_gate (
    .clk(clk),
    .enable(return_new),
    .test_enable(scan_en),
    .gated_clk(new_clk)
  );

  clock_gate u_near_gate (
    .clk(clk),
    .enable(return_near),
    .test_enable(scan_en),
    .gated_clk(near_clk)
  );

  always_ff @(posedge new_clk) begin
    sample_new <= det_read_data;
  end

  always_ff @(posedge clk) begin
    if (return_repeat) begin
      repeat_signs <= {det_read_data[19], det_read_data[9]};
      repeat_nonzero <= det_read_data != 20'd0;
    end
  end

  always_ff @(posedge near_clk) begin
    sample_near <= det_read_data;
  end

  // steps: 0-1 x[n]^2, 2-3 x[n-520]^2, 4-7 x[n] x[n-2048]*, 8-11 x[n-520] x[n-2568]*,
  // and with step 4 the signs of x[n] x[n-504]*
  logic step_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_new <= 1'b0;
      have_repeat <= 1'b0;
      have_near <= 1'b0;
      have_lag <= 1'b0;
    end else if (run_start) begin
      have_new <= 1'b0;
      have_repeat <= 1'b0;
      have_near <= 1'b0;
      have_lag <= 1'b0;
    end else begin
      if (return_new) begin
        have_new <= 1'b1;
      end else if (step_issue && step == 4'd7) begin
        have_new <= 1'b0;
      end
      if (return_repeat) begin
        have_repeat <= 1'b1;
      end else if (step_issue && step == 4'd7) begin
        have_repeat <= 1'b0;
      end
      if (return_near) begin
        have_near <= 1'b1;
      end else if (step_issue && step == 4'd11) begin
        have_near <= 1'b0;
      end
      if (return_lag) begin
        have_lag <= 1'b1;
      end else if (step_issue && (step == 4'd7 || step == 4'd11)) begin
        have_lag <= 1'b0;
      end
    end
  end

  always_comb begin
    case (step)
      4'd0, 4'd1: step_ready = have_new;
      4'd2, 4'd3: step_ready = have_near;
      4'd4, 4'd5, 4'd6, 4'd7: step_ready = have_new & have_lag & (have_repeat | ~work_full);
      4'd8, 4'd9, 4'd10, 4'd11: step_ready = have_near & have_lag;
      default: step_ready = 1'b0;
    endcase
  end

  assign step_issue = work_valid & ~work_empty & step_ready;

  // operand select
  logic signed [9:0]  left;
  logic signed [9:0]  right;
  logic [1:0]         destination;
  logic               subtract;

  always_comb begin
    case (step)
      4'd0, 4'd4, 4'd7: left = sample_new[19:10];
      4'd1, 4'd5, 4'd6: left = sample_new[9:0];
      4'd2, 4'd8, 4'd11: left = sample_near[19:10];
      default: left = sample_near[9:0];
    endcase
    if (step < 4'd4) begin
      right = left;
    end else if (step[0] == 1'b0) begin
      right = det_read_data[19:10];
    end else begin
      right = det_read_data[9:0];
    end
  end

  // destination 0 energy, 1 real part, 2 imaginary part
  always_comb begin
    case (step)
      4'd0, 4'd1: begin
        destination = 2'd0;
        subtract = 1'b0;
      end
      4'd2, 4'd3: begin
        destination = 2'd0;
        subtract = 1'b1;
      end
      4'd4, 4'd5: begin
        destination = 2'd1;
        subtract = 1'b0;
      end
      4'd8, 4'd9: begin
        destination = 2'd1;
        subtract = 1'b1;
      end
      4'd6, 4'd11: begin
        destination = 2'd2;
        subtract = 1'b0;
      end
      default: begin
        destination = 2'd2;
        subtract = 1'b1;
      end
    endcase
  end

  // multiply and accumulate
  logic signed [19:0] product;
  logic [28:0]        energy;
  logic [29:0]        sum_real;
  logic [29:0]        sum_imag;
  logic [29:0]        accumulate_in;
  logic [29:0]        accumulate_out;
  logic               energy_clk;
  logic               real_clk;
  logic               imag_clk;

  assign product = left * right;

  always_comb begin
    case (destination)
      2'd1: accumulate_in = sum_real;
      2'd2: accumulate_in = sum_imag;
      default: accumulate_in = {1'b0, energy};
    endcase
    if (subtract) begin
      accumulate_out = accumulate_in - 30'(product);
    end else begin
      accumulate_out = accumulate_in + 30'(product);
    end
  end

  // one gate for each sum, open on a run start or a term for that sum
  clock_gate u_energy_gate (
    .clk(clk),
    .enable(run_start | (step_issue & (destination == 2'd0)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(energy_clk)
  );

  clock_gate u_real_gate (
    .clk(clk),
    .enable(run_start | (step_issue & (destination == 2'd1)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(real_clk)
  );

  clock_gate u_imag_gate (
    .clk(clk),
    .enable(run_start | (step_issue & (destination == 2'd2)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(imag_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= 29'd0;
    end else if (run_start) begin
      energy <= 29'd0;
    end else begin
      energy <= accumulate_out[28:0];
    end
  end

  // Zero samples in the window, counted with the energy terms: x[n] goes in
  // at step 0 and x[n-520] leaves at step 2. A window with 64 or more of
  // them is mostly silence and makes no start.
  logic [9:0] zero_count;
  logic       zero_new;
  logic       zero_near;
  logic       quiet;

  assign zero_new = sample_new == 20'd0;
  assign zero_near = sample_near == 20'd0;
  assign quiet = zero_count >= 10'd64;

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_count <= 10'd0;
    end else if (run_start) begin
      zero_count <= 10'd0;
    end else if (step == 4'd0) begin
      zero_count <= zero_count + 10'(zero_new);
    end else if (step == 4'd2) begin
      zero_count <= zero_count - 10'(zero_near);
    end
  end

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real <= 30'd0;
    end else if (run_start) begin
      sum_real <= 30'd0;
    end else begin
      sum_real <= accumulate_out;
    end
  end

  always_ff @(posedge imag_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_imag <= 30'd0;
    end else if (run_start) begin
      sum_imag <= 30'd0;
    end else begin
      sum_imag <= accumulate_out;
    end
  end

  // Repeat sums: the signs of x[n] x[n-504]* from the sample after the
  // candidate on, each part of a term -1, 0 or 1. A term of a zero sample
  // counts nothing, so silence adds nothing. Signs alone cost no multiplier
  // and need no energy to compare with.
  logic               agree_ii;
  logic               agree_qq;
  logic               agree_qi;
  logic               agree_iq;
  logic               counted;
  logic signed [9:0]  repeat_real;
  logic signed [9:0]  repeat_imag;
  logic               repeat_step;
  logic               candidate_load;
  logic               repeat_clk;
  logic [1:0]         search_state;

  assign agree_ii = ~(sample_new[19] ^ repeat_signs[1]);
  assign agree_qq = ~(sample_new[9] ^ repeat_signs[0]);
  assign agree_qi = ~(sample_new[9] ^ repeat_signs[1]);
  assign agree_iq = ~(sample_new[19] ^ repeat_signs[0]);
  assign counted = ~zero_new & repeat_nonzero;
  assign repeat_step = step_issue & work_full & (step == 4'd4) & (search_state != SEARCH);

  clock_gate u_repeat_gate (
    .clk(clk),
    .enable(candidate_load | (repeat_step & counted) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(repeat_clk)
  );

  always_ff @(posedge repeat_clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_real <= 10'sd0;
      repeat_imag <= 10'sd0;
    end else if (candidate_load) begin
      repeat_real <= 10'sd0;
      repeat_imag <= 10'sd0;
    end else begin
      repeat_real <= repeat_real + 10'(agree_ii) + 10'(agree_qq) - 10'sd1;
      repeat_imag <= repeat_imag + 10'(agree_qi) - 10'(agree_iq);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (run_start || finish) begin
      step <= 4'd0;
    end else if (step_issue) begin
      if (step == 4'd1 && !work_full) begin
        step <= 4'd4;
      end else if (step == 4'd7 && !work_full) begin
        step <= STEPS_DONE;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // threshold product T E, shift and add from the low bit of T; E holds
  // still from its last term until the next sample's first
  logic        scale_start;
  logic        scale_busy;
  logic [2:0]  scale_count;
  logic [28:0] scale_high;
  logic [7:0]  scale_low;
  logic [29:0] scale_sum;

  assign scale_start = step_issue & work_evaluated & (step == (work_full ? 4'd3 : 4'd1));
  assign scale_sum = {1'b0, scale_high} + (scale_low[0] ? {1'b0, energy} : 30'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_busy <= 1'b0;
      scale_count <= 3'd0;
    end else if (run_start) begin
      scale_busy <= 1'b0;
      scale_count <= 3'd0;
    end else if (scale_start) begin
      scale_busy <= 1'b1;
      scale_count <= 3'd0;
    end else if (scale_busy) begin
      scale_count <= scale_count + 3'd1;
      if (scale_count == 3'd7) begin
        scale_busy <= 1'b0;
      end
    end
  end

  // the last energy term goes in while the unit loads T
  logic scale_clk;

  clock_gate u_scale_gate (
    .clk(clk),
    .enable(scale_start | scale_busy),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (scale_start) begin
      scale_high <= 29'd0;
      scale_low <= threshold;
    end else begin
      scale_high <= scale_sum[29:1];
      scale_low <= {scale_sum[0], scale_low[7:1]};
    end
  end

  // decision: tests in the first cycle, search in the second, sums held
  logic        decide_first;
  logic        decide_second;
  logic [20:0] magnitude_real;
  logic [20:0] magnitude_imag;
  logic        real_larger;
  logic [20:0] magnitude_large;
  logic [20:0] magnitude_small;
  logic [21:0] metric;
  logic        rule;
  logic        greater;
  logic [22:0] bar;
  logic [13:0] bar_slope;
  logic [22:0] bar_step;
  logic [14:0] best_metric;
  logic [11:0] best_pos;

  // A negative part is complemented rather than negated, to save the carry.
  assign magnitude_real = 21'((sum_real ^ {30{sum_real[29]}}) >> 8);
  assign magnitude_imag = 21'((sum_imag ^ {30{sum_imag[29]}}) >> 8);
  assign real_larger = magnitude_real >= magnitude_imag;
  assign magnitude_large = real_larger ? magnitude_real : magnitude_imag;
  assign magnitude_small = real_larger ? magnitude_imag : magnitude_real;
  assign metric = {1'b0, magnitude_large} + {2'd0, magnitude_small[20:1]};

  logic [8:0]  repeat_magnitude_real;
  logic [8:0]  repeat_magnitude_imag;
  logic [8:0]  repeat_large;
  logic [8:0]  repeat_small;
  logic [9:0]  repeat_metric;
  logic [12:0] repeat_bar;
  logic        repeat_rule;

  // The repeat rule wants 2 M_R >= 21 T, a share of T / 48 of the 504 terms.
  assign repeat_magnitude_real = 9'(repeat_real ^ {10{repeat_real[9]}});
  assign repeat_magnitude_imag = 9'(repeat_imag ^ {10{repeat_imag[9]}});
  assign repeat_large = repeat_magnitude_real >= repeat_magnitude_imag ? repeat_magnitude_real : repeat_magnitude_imag;
  assign repeat_small = repeat_magnitude_real >= repeat_magnitude_imag ? repeat_magnitude_imag : repeat_magnitude_real;
  assign repeat_metric = {1'b0, repeat_large} + {2'd0, repeat_small[8:1]};
  assign repeat_bar = {1'b0, threshold, 4'd0} + {3'd0, threshold, 2'd0} + {5'd0, threshold};

  // The bar starts at M[n0] and grows by 1 / 1,024 + 1 / 4,096 of itself a
  // sample.
  assign bar_slope = {1'b0, bar[22:10]} + {3'd0, bar[22:12]};
  assign bar_step = bar + 23'(bar_slope);

  assign decide_first = work_valid & ~work_empty & (step == STEPS_DONE) & ~scale_busy & ~decide_second;
  assign finish = work_valid & (work_empty | decide_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_second <= 1'b0;
    end else begin
      decide_second <= decide_first & ~run_start;
    end
  end

  // the tests load every cycle; the search takes them the cycle after the first
  // A run of zero samples gives M = E = 0, which must not count as a start,
  // and nor may a window that is mostly silence.
  always_ff @(posedge clk) begin
    rule <= ({3'd0, metric, 12'd0} >= {scale_high, scale_low}) & (metric != 22'd0) & ~quiet;
    repeat_rule <= ({2'd0, repeat_metric, 1'b0} >= repeat_bar) & (repeat_metric != 10'd0);
    greater <= {1'b0, metric} > bar_step;
  end

  // region search and fall check
  logic [9:0]  region_length;
  logic [12:0] since_difference;
  logic [11:0] since_next;
  logic        check_passed;
  logic        evaluate;
  logic        region_end;
  logic        accept;
  logic        reject;
  logic        decide;
  logic        decide_pass;

  assign evaluate = decide_second & work_evaluated & arm & ~run_start;
  assign region_end = region_length == 10'(REGION_MAX);

  // Inside a region and its check every sample is evaluated, so the
  // distance from the best sample's position counts the samples since it.
  assign since_difference = {1'b0, work_pos} - {1'b0, best_pos};
  assign since_next = since_difference[12] ? 12'(since_difference + 13'(SYMBOL_SAMPLES)) : since_difference[11:0];

  // At n0 + 504 the window holds only 16 products of C with the end of A, so
  // the rule fails there, and a plateau such as a tone keeps it. Only the
  // sync symbol's B repeats the 504 samples before it, which the repeat rule
  // tests.
  always_comb begin
    decide = 1'b0;
    decide_pass = 1'b0;
    if (evaluate) begin
      case (search_state)
        REGION: begin
          if (region_end) begin
            if (since_next == 12'(CHECK_DISTANCE)) begin
              decide = 1'b1;
              decide_pass = ~rule & repeat_rule;
            end else if (since_next > 12'(CHECK_DISTANCE)) begin
              decide = 1'b1;
              decide_pass = check_passed;
            end
          end
        end
        CHECK: begin
          if (since_next == 12'(CHECK_DISTANCE)) begin
            decide = 1'b1;
            decide_pass = ~rule & repeat_rule;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign accept = decide & decide_pass;
  assign reject = decide & ~decide_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH;
      det_valid <= 1'b0;
      det_reject <= 1'b0;
    end else begin
      det_valid <= accept;
      det_reject <= reject;
      if (!arm || run_start) begin
        search_state <= SEARCH;
      end else if (evaluate) begin
        case (search_state)
          SEARCH: begin
            if (rule) begin
              search_state <= REGION;
            end
          end
          REGION: begin
            if (accept) begin
              search_state <= DONE;
            end else if (reject) begin
              search_state <= SEARCH;
            end else if (region_end) begin
              search_state <= CHECK;
            end
          end
          CHECK: begin
            if (accept) begin
              search_state <= DONE;
            end else if (reject) begin
              search_state <= SEARCH;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The candidate's position and metric drive det_start and det_metric
  // directly. They hold from the acceptance until the next region starts.
  logic best_clk;

  assign candidate_load = evaluate & (search_state == SEARCH ? rule : (search_state == REGION & ~region_end & greater));

  clock_gate u_best_gate (
    .clk(clk),
    .enable(candidate_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= 15'd0;
      best_pos <= 12'd0;
    end else begin
      best_metric <= metric[21:7];
      best_pos <= work_pos;
    end
  end

  // bar and region length, counted on from any state but read only in a region
  logic evaluate_clk;

  clock_gate u_evaluate_gate (
    .clk(clk),
    .enable(evaluate),
    .test_enable(scan_en),
    .gated_clk(evaluate_clk)
  );

  always_ff @(posedge evaluate_clk) begin
    if (search_state == SEARCH || greater) begin
      bar <= {1'b0, metric};
    end else begin
      bar <= bar_step;
    end
    if (search_state == SEARCH) begin
      region_length <= 10'd1;
    end else begin
      region_length <= region_length + 10'd1;
    end
  end

  // stored check
  always_ff @(posedge clk) begin
    if (evaluate && search_state == REGION && !region_end && !greater && since_next == 12'(CHECK_DISTANCE)) begin
      check_passed <= ~rule & repeat_rule;
    end
  end

  assign det_start = best_pos;
  assign det_metric = {1'b0, best_metric};

endmodule
