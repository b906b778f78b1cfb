// 2,048-point forward and inverse transform of the branch, in place in four 256x64 banks. Each
// half of 1,024 points owns two banks and one butterfly; a location's bank is the parity of its
// bits 9:1, so one read of both banks gives two whole butterflies, and both halves share a twiddle.
// The load and the exchange take one point a cycle, and all results go straight into the
// write-word lanes that drive the banks. The last inverse stage is done on the fly from the read
// registers while streaming, since its 17-bit results do not fit the banks. In the exchange the
// same stream wires carry one carrier of each half from the read registers, and the products come
// back one at a time into the halves.
module branch_transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // operation
  input  logic         op_start,
  input  logic [2:0]   op_code,
  output logic         op_busy,
  output logic         op_done,

  // load
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [19:0]  load_first,
  input  logic [19:0]  load_second,

  // exchange
  output logic         carrier_valid,
  input  logic         carrier_ready,
  input  logic         carrier_high,
  input  logic         product_valid,
  output logic         product_ready,
  input  logic [1:0]   product_lane,
  input  logic         product_end,
  input  logic [31:0]  product_data,

  // stream
  output logic         stream_valid,
  output logic [bdc_pkg::POINTS*2*bdc_pkg::STREAM_BITS-1:0] stream_data
);

  import transform_pkg::*;

  localparam int POINTS = bdc_pkg::POINTS;

  logic [1:0]  bank_request;
  logic        bank_write;
  logic [7:0]  bank_address0;
  logic [7:0]  bank_address1;
  logic [63:0] read_word [2][2];

  logic        issue;
  logic [1:0]  issue_source;
  logic        issue_part;
  logic        issue_swap;
  logic [9:0]  twiddle_exponent;
  logic        twiddle_conjugate;
  logic        twiddle_transpose;
  logic [14:0] lookup_real;
  logic [14:0] lookup_imag;
  logic        lookup_real_negative;
  logic        lookup_imag_negative;
  logic [31:0] load_step_first;
  logic [31:0] load_step_second;
  logic        first_product;
  logic        first_held;
  logic        second_product;
  logic        second_held;
  logic        hold;
  logic        hold_bank;
  logic [31:0] half_sum [2];
  logic [31:0] product [2];

  logic        capture;
  logic        capture_imag;
  logic        capture_step;
  logic        capture_cross;
  logic        capture_part;
  logic        capture_swap;
  logic        capture_bank;

  logic [1:0]  stream_subtract;
  logic [1:0]  stream_bank;
  logic        carrier_bank;
  logic        carrier_mode;
  logic        carrier_select;

  transform_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_start(op_start),
    .op_code(op_code),
    .op_busy(op_busy),
    .op_done(op_done),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .carrier_valid(carrier_valid),
    .carrier_ready(carrier_ready),
    .carrier_mode(carrier_mode),
    .product_valid(product_valid),
    .product_ready(product_ready),
    .product_lane(product_lane),
    .product_end(product_end),
    .stream_valid(stream_valid),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_address0(bank_address0),
    .bank_address1(bank_address1),
    .issue(issue),
    .issue_source(issue_source),
    .issue_part(issue_part),
    .issue_swap(issue_swap),
    .twiddle_exponent(twiddle_exponent),
    .twiddle_conjugate(twiddle_conjugate),
    .twiddle_transpose(twiddle_transpose),
    .first_product(first_product),
    .first_held(first_held),
    .second_product(second_product),
    .second_held(second_held),
    .hold(hold),
    .hold_bank(hold_bank),
    .capture(capture),
    .capture_imag(capture_imag),
    .capture_step(capture_step),
    .capture_cross(capture_cross),
    .capture_part(capture_part),
    .capture_swap(capture_swap),
    .capture_bank(capture_bank),
    .stream_subtract(stream_subtract),
    .stream_bank(stream_bank),
    .carrier_bank(carrier_bank)
  );

  transform_twiddle u_twiddle (
    .clk(clk),
    .exponent(twiddle_exponent),
    .conjugate(twiddle_conjugate),
    .transpose(twiddle_transpose),
    .real_magnitude(lookup_real),
    .imag_magnitude(lookup_imag),
    .real_negative(lookup_real_negative),
    .imag_negative(lookup_imag_negative)
  );

  // Point k of the load. Samples enter scaled by 32, so that the halved sum and the product
  // rounded at bit 15 are exactly the load's a + b and ((a - b) W + 2^13) >>> 14 on samples scaled
  // by 16.
  assign load_step_first = {load_first[19], load_first[19:10], 5'd0, load_first[9], load_first[9:0], 5'd0};
  assign load_step_second = {load_second[19], load_second[19:10], 5'd0, load_second[9], load_second[9:0], 5'd0};

  // Half h: banks 2h and 2h + 1, butterfly h and its write words. In the load and the exchange
  // half 0 keeps the half sums and half 1 the products.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] held_product;
    logic [31:0] step_first;
    logic [31:0] step_second;
    logic [14:0] twiddle_real;
    logic [14:0] twiddle_imag;
    logic        twiddle_real_negative;
    logic        twiddle_imag_negative;
    logic        conjugate_twiddle;
    logic [31:0] lane_product;
    logic [63:0] write_word [2];

    sram_256x64 u_bank0 (
      .clk(clk),
      .rst_n(rst_n),
      .req(bank_request[0]),
      .write(bank_write),
      .addr(bank_address0),
      .wdata(write_word[0]),
      .rdata(read_word[h][0])
    );

    sram_256x64 u_bank1 (
      .clk(clk),
      .rst_n(rst_n),
      .req(bank_request[1]),
      .write(bank_write),
      .addr(bank_address1),
      .wdata(write_word[1]),
      .rdata(read_word[h][1])
    );

    // point k of the load or the exchange
    always_comb begin
      step_first = 32'd0;
      step_second = 32'd0;
      if (issue_source == SOURCE_LOAD) begin
        step_first = load_step_first;
        step_second = load_step_second;
      end else begin
        if (first_product) begin
          step_first = product_data;
        end else if (first_held) begin
          step_first = held_product;
        end
        if (second_product) begin
          step_second = product_data;
        end else if (second_held) begin
          step_second = held_product;
        end
      end
    end

    // Butterfly inputs. At two points a cycle butterfly 1 takes point k with real and imaginary
    // parts exchanged and the conjugate twiddle, which gives Im(d W) as its real part; at four
    // points a cycle it has no part in the load and the exchange.
    always_comb begin
      if (issue_source == SOURCE_WORD) begin
        first = issue_part ? read_word[h][1][31:0] : read_word[h][0][31:0];
        second = issue_part ? read_word[h][1][63:32] : read_word[h][0][63:32];
      end else if (issue_source == SOURCE_CROSS || (h == 1 && !HALF_RATE)) begin
        first = issue_part ? read_word[h][0][63:32] : read_word[h][0][31:0];
        second = issue_part ? read_word[h][1][63:32] : read_word[h][1][31:0];
      end else if (h == 1) begin
        first = {step_first[15:0], step_first[31:16]};
        second = {step_second[15:0], step_second[31:16]};
      end else begin
        first = step_first;
        second = step_second;
      end
    end

    assign conjugate_twiddle = HALF_RATE && h == 1 && !issue_source[1];

    // Each half registers the twiddle itself, so that the paths into its multipliers stay inside
    // its own channel.
    always_ff @(posedge clk) begin
      twiddle_real <= lookup_real;
      twiddle_imag <= lookup_imag;
      twiddle_real_negative <= lookup_real_negative;
      twiddle_imag_negative <= lookup_imag_negative;
    end

    transform_butterfly u_butterfly (
      .clk(clk),
      .scan_en(scan_en),
      .issue(issue),
      .swap(issue_swap),
      .first(first),
      .second(second),
      .twiddle_real(twiddle_real),
      .twiddle_imag(twiddle_imag),
      .twiddle_real_negative(twiddle_real_negative),
      .twiddle_imag_negative(twiddle_imag_negative),
      .conjugate_twiddle(conjugate_twiddle),
      .half_sum(half_sum[h]),
      .product(product[h])
    );

    // products of the load and the exchange for half 1
    if (h == 0) begin : g_own_product
      assign lane_product = product[0];
    end else if (HALF_RATE) begin : g_split_product
      assign lane_product = {capture_step ? product[0][31:16] : product[1][31:16], product[1][15:0]};
    end else begin : g_moved_product
      assign lane_product = capture_step ? product[0] : product[1];
    end

    // Write words, lane l of bank b. A stage writes the lane-l pair of both banks (cross) or
    // both lanes of bank l (in word) from the butterfly of part l, the lower index taking the half
    // sum. Point k of the load or the exchange goes to lane k mod 2 of both banks, and the request
    // picks the bank. At two points a cycle a stage's imaginary parts come a cycle after the rest.
    for (genvar p = 0; p < 4; p++) begin : g_lane
      localparam int B = p / 2;
      localparam int L = p % 2;
      logic selected;
      logic takes_product;
      logic holds;
      logic real_enable;
      logic real_clk;
      logic imag_clk;
      logic [15:0] real_part;
      logic [15:0] imag_part;

      // The load and the exchange write one bank a step, so only its lanes capture; lane 1 of the
      // other bank holds a product for the exchange.
      assign selected = capture_step ? capture_part == 1'(L) && capture_bank == 1'(B)
                                     : capture_cross ? capture_part == 1'(L) : capture_part == 1'(B);
      assign takes_product = capture_step ? h == 1 : (capture_cross ? B == 1 : L == 1) ^ capture_swap;
      assign holds = L == 1 && hold && hold_bank == 1'(B);
      assign real_enable = capture && selected || holds;

      if (HALF_RATE) begin : g_split
        logic imag_enable;

        assign imag_enable = selected && ((takes_product && !capture_step) ? capture_imag : capture) || holds;

        clock_gate u_imag_gate (
          .clk(clk),
          .enable(imag_enable),
          .test_enable(scan_en),
          .gated_clk(imag_clk)
        );
      end else begin : g_joint
        assign imag_clk = real_clk;
      end

      clock_gate u_real_gate (
        .clk(clk),
        .enable(real_enable),
        .test_enable(scan_en),
        .gated_clk(real_clk)
      );

      always_ff @(posedge real_clk) begin
        if (holds) begin
          real_part <= product_data[31:16];
        end else begin
          real_part <= takes_product ? lane_product[31:16] : half_sum[h][31:16];
        end
      end

      always_ff @(posedge imag_clk) begin
        if (holds) begin
          imag_part <= product_data[15:0];
        end else begin
          imag_part <= takes_product ? lane_product[15:0] : half_sum[h][15:0];
        end
      end
    end

    assign held_product = hold_bank ? {g_lane[3].real_part, g_lane[3].imag_part}
                                    : {g_lane[1].real_part, g_lane[1].imag_part};

    for (genvar b = 0; b < 2; b++) begin : g_word
      assign write_word[b] = {g_lane[2 * b + 1].real_part, g_lane[2 * b + 1].imag_part,
                              g_lane[2 * b].real_part, g_lane[2 * b].imag_part};
    end
  end

  // Stream: last inverse stage on the fly. At four points a cycle the word of y[4b] and y[4b+1]
  // is in the bank given by the parity of b mod 256 and that of y[4b+2] and y[4b+3] in the other;
  // at two points a cycle the word of y[2b] and y[2b+1] is in the bank of the parity of b mod 512.
  function automatic logic [33:0] final_butterfly(input logic [63:0] word, input logic subtract);
    logic signed [16:0] low_real;
    logic signed [16:0] low_imag;
    logic signed [16:0] high_real;
    logic signed [16:0] high_imag;
    low_real = 17'($signed(word[31:16]));
    low_imag = 17'($signed(word[15:0]));
    high_real = 17'($signed(word[63:48]));
    high_imag = 17'($signed(word[47:32]));
    if (subtract) begin
      return {low_real - high_real, low_imag - high_imag};
    end
    return {low_real + high_real, low_imag + high_imag};
  endfunction

  // Exchange carriers on the same wires: point h carries lane 2h + carrier_high, from the read
  // register of the step's bank in half h. The select is a copy of bit 0 of the reference unit's
  // next lane, kept here so that the lane mux sits beside the read registers.
  always_ff @(posedge clk) begin
    carrier_select <= carrier_high;
  end

  always_comb begin
    for (int p = 0; p < POINTS; p++) begin
      stream_data[34 * p +: 34] = final_butterfly(read_word[p % 2][stream_bank[p % 2] ^ 1'(p >= 2)], stream_subtract[p % 2]);
    end
    if (carrier_mode) begin
      for (int h = 0; h < 2; h++) begin
        stream_data[34 * h +: 34] = {2'b00, read_word[h][carrier_bank][32 * carrier_select +: 32]};
      end
    end
  end

endmodule
