// Reference unit of the branch. In the exchange pass it works through the
// active carriers of each step on a single product lane, one every two
// cycles: the channel estimate against the bootstrap reference on the sync
// symbol, or the differential product with the stored carrier of the previous
// symbol on a signaling symbol, and it stores each carrier for the next
// symbol. The transform offers a carrier of each half on the stream wires, and
// each product goes back with its lane. On the sync symbol it also forms the
// branch weight and, from two scans of the inverse transform, the first-path
// delay.
module branch_reference (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                pass_start,
  input  logic [bdc_pkg::SYMBOL_BITS-1:0]     symbol_index,
  input  logic                                scan_start,
  input  logic                                scan_second,
  input  logic                                carrier_valid,
  output logic                                carrier_ready,
  output logic                                carrier_high,
  output logic                                product_valid,
  input  logic                                product_ready,
  output logic [1:0]                          product_lane,
  output logic                                product_end,
  output logic [31:0]                         product_data,
  input  logic                                stream_valid,
  input  logic [bdc_pkg::POINTS*34-1:0]       stream_data,
  output logic                                pass_done,
  output logic                                est_valid,
  output logic [bdc_pkg::EST_WEIGHT_BITS-1:0] est_weight,
  output logic [bdc_pkg::EST_DELAY_BITS-1:0]  est_delay
);

  import bdc_pkg::*;

  localparam logic [8:0] LAST_STEP = 9'(HALF_SIZE / 2 - 1);

  // steps with active lanes
  localparam logic [8:0] LOWER_LAST = 9'(HALF_BAND / 2);
  localparam logic [8:0] UPPER_FIRST_EVEN = 9'((FFT_SIZE - HALF_BAND - HALF_SIZE + 1) / 2);
  localparam logic [8:0] UPPER_FIRST_ODD = 9'((FFT_SIZE - HALF_BAND - HALF_SIZE) / 2);

  // pass
  logic        sync_pass;
  logic        product_final;

  // carrier order
  logic        walking;
  logic [8:0]  walk_step;
  logic [3:0]  walk_lanes;
  logic [3:0]  step_lanes;
  logic [1:0]  walk_lane;
  logic        walk_last;
  logic        walk_final;
  logic        walk_paired;
  logic        walk_end;
  logic        walk_sign;
  logic        emit;
  logic        move;
  logic        walk_clk;

  // next carrier to issue
  logic        next_valid;
  logic [1:0]  next_lane;
  logic        next_last;
  logic        next_final;
  logic        next_paired;
  logic        next_end;
  logic        next_sign;
  logic [9:0]  reference_re;
  logic [9:0]  reference_im;

  // issue
  logic [31:0] carrier;
  logic        flow;
  logic        lane_free;
  logic        issue;
  logic        available;
  logic [20:0] stored;
  logic [20:0] fresh;

  // product lane: operands in s1 for two cycles, a part of the product in s2
  logic        valid_s1;
  logic        half_s1;
  logic [1:0]  lane_s1;
  logic        final_s1;
  logic        paired_s1;
  logic        end_s1;
  logic        negate_s1;
  logic [31:0] carrier_s1;
  logic [9:0]  factor_re_s1;
  logic [9:0]  factor_im_s1;
  logic        valid_s2;
  logic        part_s2;
  logic [1:0]  lane_s2;
  logic        final_s2;
  logic        paired_s2;
  logic        end_s2;
  logic [15:0] product_part;
  logic [15:0] product_real;
  logic [15:0] product_imag;
  logic        write_real;
  logic        write;
  logic        handover;
  logic        issue_clk;
  logic        real_clk;
  logic        write_clk;

  // estimates
  logic        weighing;
  logic        finished;
  logic        waiting;
  logic        report;

  // bins 2j, 2j + 1,024, 2j + 1 and 2j + 1,025 against the active band
  function automatic logic [3:0] lanes_of(input logic [8:0] j);
    lanes_of[0] = j != 9'd0 && j <= LOWER_LAST;
    lanes_of[1] = j >= UPPER_FIRST_EVEN;
    lanes_of[2] = j <= LOWER_LAST;
    lanes_of[3] = j >= UPPER_FIRST_ODD;
  endfunction

  function automatic logic [9:0] saturate10(input logic [15:0] value);
    if ($signed(value) > 16'sd511) begin
      saturate10 = 10'h1ff;
    end else if ($signed(value) < -16'sd512) begin
      saturate10 = 10'h200;
    end else begin
      saturate10 = value[9:0];
    end
  endfunction

  // pass kind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pass <= 1'b0;
    end else if (pass_start) begin
      sync_pass <= (symbol_index == SYMBOL_BITS'(0));
    end
  end

  // The walk runs a carrier ahead of the issue, so that the phase index of the
  // sync reference is ready in time. Every step has an active lane.
  assign step_lanes = lanes_of(walk_step);
  assign walk_last = (walk_lanes & (walk_lanes - 4'd1)) == 4'd0;
  assign walk_final = walk_last && walk_step == LAST_STEP;
  assign walk_paired = walk_lane[1] && step_lanes[{1'b0, walk_lane[0]}];
  assign walk_end = walk_lane[0] || !step_lanes[{walk_lane[1], 1'b1}];
  assign move = !next_valid || issue;
  assign emit = move && walking;

  always_comb begin
    walk_lane = 2'd3;
    for (int lane = 2; lane >= 0; lane--) begin
      if (walk_lanes[lane]) begin
        walk_lane = 2'(lane);
      end
    end
  end

  // A gate of registers with a reset also opens during the reset, since a
  // simulation that starts in reset sees no falling edge to clear them.
  clock_gate u_walk_gate (
    .clk(clk),
    .enable(pass_start | emit | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_step <= 9'd0;
      walk_lanes <= 4'd0;
    end else if (pass_start) begin
      walking <= 1'b1;
      walk_step <= 9'd0;
      walk_lanes <= lanes_of(9'd0);
    end else if (walk_last) begin
      walking <= !walk_final;
      walk_step <= walk_step + 9'd1;
      walk_lanes <= lanes_of(walk_step + 9'd1);
    end else begin
      walk_lanes[walk_lane] <= 1'b0;
    end
  end

  // sequences
  reference_pn u_pn (
    .clk(clk),
    .scan_en(scan_en),
    .start(pass_start),
    .restart(symbol_index == SYMBOL_BITS'(0)),
    .advance(emit),
    .lower_select(walk_lane[0]),
    .sign(walk_sign)
  );

  reference_zc u_zc (
    .clk(clk),
    .scan_en(scan_en),
    .start(pass_start),
    .emit(emit),
    .lower_select(walk_lane[0]),
    .reference_re(reference_re),
    .reference_im(reference_im)
  );

  // next carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (pass_start) begin
      next_valid <= 1'b0;
    end else if (move) begin
      next_valid <= walking;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      next_lane <= walk_lane;
      next_last <= walk_last;
      next_final <= walk_final;
      next_paired <= walk_paired;
      next_end <= walk_end;
      next_sign <= walk_sign;
    end
  end

  // The transform holds a step until it is taken and keeps its own copy of
  // next_lane[0], so the stream wires always show the lane that we issue next
  // in its half. We take the step with its last lane. Ready is therefore not a
  // register: it follows product_ready through the stall.
  assign carrier_high = move ? walk_lane[0] : next_lane[0];
  assign carrier = next_lane[1] ? stream_data[65:34] : stream_data[31:0];
  assign flow = !(valid_s2 && product_valid && !product_ready);
  assign lane_free = !valid_s1 || half_s1;
  assign issue = next_valid && carrier_valid && flow && available && lane_free;
  assign carrier_ready = next_valid && next_last && flow && available && lane_free;
  assign fresh = {saturate10(carrier[31:16]), saturate10(carrier[15:0]), next_sign};

  // stored carriers
  reference_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(pass_start),
    .reuse(symbol_index != SYMBOL_BITS'(0)),
    .consume(issue),
    .final_carrier(next_final),
    .fresh(fresh),
    .available(available),
    .stored(stored)
  );

  // product operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      half_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      part_s2 <= 1'b0;
    end else if (pass_start) begin
      valid_s1 <= 1'b0;
      half_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      part_s2 <= 1'b0;
    end else if (flow) begin
      valid_s1 <= issue || (valid_s1 && !half_s1);
      half_s1 <= valid_s1 && !half_s1;
      valid_s2 <= valid_s1;
      part_s2 <= half_s1;
    end
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    lane_s1 <= next_lane;
    final_s1 <= next_final;
    paired_s1 <= next_paired;
    end_s1 <= next_end;
    carrier_s1 <= carrier;
    if (sync_pass) begin
      negate_s1 <= next_sign;
      factor_re_s1 <= reference_re;
      factor_im_s1 <= reference_im;
    end else begin
      negate_s1 <= next_sign ^ stored[0];
      factor_re_s1 <= stored[20:11];
      factor_im_s1 <= stored[10:1];
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      lane_s2 <= lane_s1;
      final_s2 <= final_s1;
      paired_s2 <= paired_s1;
      end_s2 <= end_s1;
    end
  end

  reference_product u_product (
    .clk(clk),
    .enable(flow),
    .part(half_s1),
    .x_re(carrier_s1[31:16]),
    .x_im(carrier_s1[15:0]),
    .m_re(factor_re_s1),
    .m_im(factor_im_s1),
    .negate(negate_s1),
    .coarse(sync_pass),
    .p(product_part)
  );

  // Product register, one product at a time. The real part goes in as soon as
  // the register is free and the imaginary part completes the product.
  assign write_real = valid_s2 && !part_s2 && flow;
  assign write = valid_s2 && part_s2 && flow;
  assign handover = product_valid && product_ready;
  assign product_data = {product_real, product_imag};

  clock_gate u_real_gate (
    .clk(clk),
    .enable(write_real),
    .test_enable(scan_en),
    .gated_clk(real_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge real_clk) begin
    product_real <= product_part;
  end

  always_ff @(posedge write_clk) begin
    product_imag <= product_part;
    product_lane <= lane_s2;
    product_end <= end_s2;
    product_final <= final_s2;
  end

  // handshake and pass end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (pass_start) begin
        product_valid <= 1'b0;
      end else if (write) begin
        product_valid <= 1'b1;
      end else if (handover) begin
        product_valid <= 1'b0;
      end
      pass_done <= handover && product_final;
    end
  end

  // weight
  reference_estimate u_estimate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(pass_start && symbol_index == SYMBOL_BITS'(0)),
    .shift(write_real && sync_pass),
    .valid(write && sync_pass),
    .lane(lane_s2[0]),
    .paired(paired_s2),
    .out_lane(product_lane),
    .out_product(product_data),
    .last(pass_done && sync_pass),
    .busy(weighing),
    .weight(est_weight)
  );

  // first path
  reference_search u_search (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_start(scan_start),
    .scan_second(scan_second),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .finished(finished),
    .delay(est_delay)
  );

  // Both figures stay in their units' registers until the next sync symbol.
  assign report = (finished || waiting) && !weighing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      waiting <= (finished || waiting) && weighing;
      est_valid <= report;
    end
  end

endmodule
