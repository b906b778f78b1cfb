// Sequencer of the transform: runs one operation at a time, drives the bank requests of both
// halves, which always use the same addresses, and tells the datapath what to feed the two
// butterflies, which twiddle to look up and which write-word lanes to capture. A stage reads both
// banks once for two butterflies of each half, and the read period (two cycles at four points a
// cycle, four at two) puts every write between two reads; the load and the exchange issue one
// point k a cycle and write a word after each odd k, with priority over reads. The exchange issues
// point k as soon as the product that completes its pair arrives.
module transform_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // operation
  input  logic       op_start,
  input  logic [2:0] op_code,
  output logic       op_busy,
  output logic       op_done,

  // handshakes
  input  logic       load_valid,
  output logic       load_ready,
  output logic       carrier_valid,
  input  logic       carrier_ready,
  output logic       carrier_mode,
  input  logic       product_valid,
  output logic       product_ready,
  input  logic [1:0] product_lane,
  input  logic       product_end,
  output logic       stream_valid,

  // bank requests, shared by both halves
  output logic [1:0] bank_request,
  output logic       bank_write,
  output logic [7:0] bank_address0,
  output logic [7:0] bank_address1,

  // butterfly inputs
  output logic       issue,
  output logic [1:0] issue_source,
  output logic       issue_part,
  output logic       issue_swap,
  output logic [9:0] twiddle_exponent,
  output logic       twiddle_conjugate,
  output logic       twiddle_transpose,

  // exchange operands and the held product
  output logic       first_product,
  output logic       first_held,
  output logic       second_product,
  output logic       second_held,
  output logic       hold,
  output logic       hold_bank,

  // write-word capture
  output logic       capture,
  output logic       capture_imag,
  output logic       capture_step,
  output logic       capture_cross,
  output logic       capture_part,
  output logic       capture_swap,
  output logic       capture_bank,

  // stream and carrier words
  output logic [1:0] stream_subtract,
  output logic [1:0] stream_bank,
  output logic       carrier_bank
);

  import transform_pkg::*;

  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_FORWARD = 3'd1;
  localparam logic [2:0] OP_EXCHANGE = 3'd2;
  localparam logic [2:0] OP_INVERSE = 3'd3;
  localparam logic [2:0] OP_STREAM = 3'd4;

  // Stage schedule in cycles after a read is presented: its data is in the read register from
  // two cycles on and stays there until the next read's data arrives.
  localparam int READ_PERIOD = HALF_RATE ? 4 : 2;
  localparam int FIRST_ISSUE = HALF_RATE ? 3 : 2;
  localparam int SECOND_ISSUE = HALF_RATE ? 5 : 3;

  // Cycles from an issue to the capture of its half sums and real parts. At two points a cycle
  // a stage's imaginary parts come one cycle later, while the load and the exchange form both
  // parts at once, one in each butterfly, and so write one cycle earlier.
  localparam int CAPTURE_DELAY = HALF_RATE ? 2 : 3;

  // stream: words read per pass of sums or differences, as address bits
  localparam int STREAM_WORD_BITS = HALF_RATE ? 9 : 8;

  logic [2:0]  mode;
  logic [3:0]  stage;
  logic [10:0] read_count;
  logic [10:0] issue_count;
  logic [8:0]  write_count;
  logic [8:0]  carrier_count;
  logic [SECOND_ISSUE:0] read_pipe;
  logic [1:0]  subtract_pipe;
  logic [1:0]  parity_pipe;
  logic [2:0]  issue_pipe;
  logic [2:0]  last_pipe;
  logic [1:0]  early_pipe;
  logic [1:0]  outstanding;
  logic [1:0]  arrived;
  logic        last_read_bank;

  logic        tag_step [CAPTURE_DELAY];
  logic        tag_cross [CAPTURE_DELAY];
  logic        tag_part [CAPTURE_DELAY];
  logic        tag_swap [CAPTURE_DELAY];
  logic        tag_bank [CAPTURE_DELAY];

  logic        start;
  logic        loading;
  logic        transforming;
  logic        exchanging;
  logic        streaming;
  logic        inverse;

  logic [3:0]  pair_bit;
  logic [7:0]  bank1_mask;
  logic        in_word;
  logic        last_stage;

  logic        load_handshake;
  logic        product_handshake;
  logic        carrier_handshake;
  logic        product_skip;
  logic        product_closes;
  logic        held;
  logic        deferred;
  logic        deferred_second;
  logic        step_bank;
  logic        stepping;
  logic        stage_issue;
  logic        product_issue;
  logic        early_write;
  logic        issue_last;
  logic [7:0]  word_count;
  logic        word_parity;
  logic [9:0]  location;
  logic [9:0]  index;
  logic [9:0]  stage_exponent;

  logic        read_now;
  logic        write_now;
  logic        read_parity;
  logic        write_parity;
  logic        stream_parity;
  logic [1:0]  read_request;
  logic [1:0]  write_request;
  logic [7:0]  read_address0;
  logic [7:0]  read_address1;
  logic [7:0]  write_address0;
  logic [7:0]  write_address1;
  logic        stage_end;
  logic        finish;
  logic        stream_wait;

  logic [1:0]  outstanding_after;
  logic        bank_free;
  logic        arrival;

  assign start = op_start && !op_busy;
  assign loading = op_busy && mode == OP_LOAD;
  assign transforming = op_busy && (mode == OP_FORWARD || mode == OP_INVERSE);
  assign exchanging = op_busy && mode == OP_EXCHANGE;
  assign streaming = op_busy && mode == OP_STREAM;
  assign inverse = mode == OP_INVERSE;

  // stage geometry: the location bit that pairs the butterflies
  assign pair_bit = inverse ? stage + 4'd1 : 4'd9 - stage;
  assign bank1_mask = (pair_bit != 4'd0 && pair_bit != 4'd9) ? 8'd1 << (pair_bit - 4'd1) : 8'd0;
  assign in_word = pair_bit == 4'd0;
  assign last_stage = inverse ? stage == 4'd8 : stage == 4'd9;

  assign load_handshake = load_valid && load_ready;
  assign product_handshake = product_valid && product_ready;
  assign carrier_handshake = carrier_valid && carrier_ready;

  // Issues. A stage issues the lane-0 butterflies of a read and then the lane-1 ones. The load
  // issues each pair as it comes. The exchange gets the products of a step one at a time in lane
  // order: lanes 0 and 1 are point 2j, lanes 2 and 3 point 2j + 1, and a lane that does not come
  // is zero. A first lane with product_end clear waits in the held slot for its partner; any other
  // product issues its point at once.
  assign stepping = loading || exchanging;
  assign stage_issue = transforming && (read_pipe[FIRST_ISSUE] || read_pipe[SECOND_ISSUE]);
  assign issue = stage_issue || load_handshake || product_issue;
  assign issue_last = issue_count[0];
  assign early_write = HALF_RATE && stepping;

  assign word_count = issue_count[8:1];
  assign word_parity = ^word_count;
  assign location = {word_parity, word_count, issue_count[0]};
  assign index = inverse ? inverse_location(location) : location;

  // The exponent (n mod 2h) 2^(s+1) is the index shifted left by s+1 within ten bits: the pair
  // bit and the bits above it fall off, so either partner's index gives it.
  assign stage_exponent = 10'(index << (stage + 4'd1));

  // The twiddle of an issue is looked up from the cycle before it at two points a cycle and from
  // the cycle of the issue at four. In the load and the exchange, where issues can follow each
  // other, two points a cycle therefore look one point ahead in the cycle of an issue.
  always_comb begin
    issue_source = in_word ? SOURCE_WORD : SOURCE_CROSS;
    issue_swap = 1'b0;
    twiddle_exponent = HALF_RATE ? issue_count[9:0] + 10'(issue) : issue_count[9:0];
    if (loading) begin
      issue_source = SOURCE_LOAD;
    end else if (exchanging) begin
      issue_source = SOURCE_PRODUCT;
    end else begin
      twiddle_exponent = stage_exponent;

      // swap when the bank 0 word holds the upper partner
      if (pair_bit == 4'd9) begin
        issue_swap = word_parity;
      end else if (!in_word) begin
        issue_swap = word_count[3'(pair_bit - 4'd1)];
      end
    end
  end

  assign issue_part = issue_count[0];
  assign twiddle_conjugate = inverse || exchanging;
  assign twiddle_transpose = HALF_RATE && stage_issue;

  // Capture tags, held until the next issue reaches them. They choose write-word clock enables,
  // so they are reset like the rest of the control.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pipe <= '0;
      last_pipe <= '0;
      early_pipe <= '0;
      for (int i = 0; i < CAPTURE_DELAY; i++) begin
        tag_step[i] <= 1'b0;
        tag_cross[i] <= 1'b0;
        tag_part[i] <= 1'b0;
        tag_swap[i] <= 1'b0;
        tag_bank[i] <= 1'b0;
      end
    end else begin
      issue_pipe <= {issue_pipe[1:0], issue};
      last_pipe <= {last_pipe[1:0], issue && issue_last && !early_write};
      early_pipe <= {early_pipe[0], issue && issue_last && early_write};
      if (issue) begin
        tag_step[0] <= stepping;
        tag_cross[0] <= !in_word;
        tag_part[0] <= issue_count[0];
        tag_swap[0] <= issue_swap;
        tag_bank[0] <= step_bank;
      end
      for (int i = 1; i < CAPTURE_DELAY; i++) begin
        if (issue_pipe[i - 1]) begin
          tag_step[i] <= tag_step[i - 1];
          tag_cross[i] <= tag_cross[i - 1];
          tag_part[i] <= tag_part[i - 1];
          tag_swap[i] <= tag_swap[i - 1];
          tag_bank[i] <= tag_bank[i - 1];
        end
      end
    end
  end

  assign capture = issue_pipe[CAPTURE_DELAY - 1];
  assign capture_imag = HALF_RATE && issue_pipe[2];
  assign capture_step = tag_step[CAPTURE_DELAY - 1];
  assign capture_cross = tag_cross[CAPTURE_DELAY - 1];
  assign capture_part = tag_part[CAPTURE_DELAY - 1];
  assign capture_swap = tag_swap[CAPTURE_DELAY - 1];
  assign capture_bank = tag_bank[CAPTURE_DELAY - 1];

  // Exchange products. A step with no lane 0 or 1 sends point 2j out as zero when its first
  // product comes; if that product completes point 2j + 1 as well, it waits in the held slot and
  // issues in the next cycle, in which product_ready is low. Every step sends a lane 2 or 3.
  assign product_skip = product_handshake && product_lane[1] && !issue_count[0];
  assign product_closes = product_lane[0] || product_end;
  assign product_issue = exchanging && (deferred || (product_handshake && (product_skip || product_closes)));
  assign hold = exchanging && product_handshake && (product_skip || !product_closes);
  assign first_product = !deferred && !product_skip && !product_lane[0];
  assign first_held = deferred ? !deferred_second : held && !product_skip && product_lane[0];
  assign second_product = !deferred && !product_skip && product_lane[0];
  assign second_held = deferred && deferred_second;
  assign step_bank = ^issue_count[9:1];

  // The held slot is a write-word lane of the bank that the last step did not write, so that its
  // word can still go out while the next step's first products come in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      deferred <= 1'b0;
      deferred_second <= 1'b0;
      hold_bank <= 1'b0;
    end else if (start) begin
      held <= 1'b0;
      deferred <= 1'b0;
      hold_bank <= 1'b0;
    end else begin
      if (hold) begin
        held <= !product_skip || !product_closes;
      end else if (product_issue) begin
        held <= 1'b0;
      end
      deferred <= hold && product_skip && product_closes;
      deferred_second <= product_lane[0];
      if (exchanging && product_issue && issue_count[0]) begin
        hold_bank <= !step_bank;
      end
    end
  end

  // exchange carriers: each bank's read register holds one step until it is handed over
  assign outstanding_after = outstanding - 2'(carrier_handshake);
  assign bank_free = outstanding_after == 2'd0 || (outstanding_after == 2'd1 && last_read_bank != read_parity);
  assign arrival = exchanging && read_pipe[1];
  assign carrier_valid = arrived != 2'd0;
  assign carrier_mode = exchanging;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      arrived <= 2'd0;
      last_read_bank <= 1'b0;
    end else if (start) begin
      outstanding <= 2'd0;
      arrived <= 2'd0;
    end else begin
      outstanding <= outstanding_after + 2'(exchanging && read_now);
      arrived <= arrived + 2'(arrival) - 2'(carrier_handshake);
      if (exchanging && read_now) begin
        last_read_bank <= read_parity;
      end
    end
  end

  // Read and write slots. The stream's beats leave straight from the read registers, so its
  // first read waits a cycle to keep the first beat five cycles after op_start.
  assign write_now = last_pipe[2] || early_pipe[1];

  always_comb begin
    read_now = 1'b0;
    if (transforming) begin
      read_now = !(|read_pipe[READ_PERIOD - 2:0]) && !read_count[8];
    end else if (exchanging) begin
      read_now = !write_now && !read_count[9] && bank_free;
    end else if (streaming) begin
      read_now = !stream_wait && !read_count[STREAM_WORD_BITS + 1];
    end
  end

  // addresses
  assign read_parity = ^read_count[8:0];
  assign write_parity = ^write_count;
  assign stream_parity = ^read_count[STREAM_WORD_BITS - 1:0];

  always_comb begin
    read_request = 2'b11;
    read_address0 = read_count[7:0];
    read_address1 = read_count[7:0] ^ bank1_mask;
    write_request = 2'b11;
    write_address0 = write_count[7:0];
    write_address1 = write_count[7:0] ^ bank1_mask;
    if (loading) begin
      write_request = {write_parity, !write_parity};
      write_address1 = write_count[7:0];
    end else if (exchanging) begin
      read_request = {read_parity, !read_parity};
      read_address0 = reverse8(read_count[8:1]);
      read_address1 = reverse8(read_count[8:1]);
      write_request = {write_parity, !write_parity};
      write_address0 = reverse8(write_count[8:1]);
      write_address1 = reverse8(write_count[8:1]);
    end else if (streaming) begin
      if (HALF_RATE) begin
        read_request = {stream_parity, !stream_parity};
        read_address1 = read_count[7:0];
      end else begin
        read_address0 = {read_count[6:0], stream_parity};
        read_address1 = {read_count[6:0], !stream_parity};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= 2'b00;
    end else if (write_now) begin
      bank_request <= write_request;
    end else if (read_now) begin
      bank_request <= read_request;
    end else begin
      bank_request <= 2'b00;
    end
  end

  logic access_clk;

  // A gate of registers with a reset also opens during the reset, since a
  // simulation that starts in reset sees no falling edge to clear them.
  clock_gate u_access_gate (
    .clk(clk),
    .enable(write_now | read_now | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      bank_address0 <= 8'd0;
      bank_address1 <= 8'd0;
    end else if (write_now) begin
      bank_write <= 1'b1;
      bank_address0 <= write_address0;
      bank_address1 <= write_address1;
    end else begin
      bank_write <= 1'b0;
      bank_address0 <= read_address0;
      bank_address1 <= read_address1;
    end
  end

  // read data arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[SECOND_ISSUE - 1:0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    subtract_pipe <= {subtract_pipe[0], read_count[STREAM_WORD_BITS]};
    parity_pipe <= {parity_pipe[0], stream_parity};

    // The last stage once for each half, so that each copy stands beside
    // that half's read registers: one register for both drove the stream
    // mux of both halves through 0.8 ns of buffers, on the branch's worst
    // path into the first-path search.
    stream_subtract <= {2{subtract_pipe[1]}};
    stream_bank <= {2{parity_pipe[1]}};
  end

  assign carrier_bank = ^carrier_count;

  // completion
  assign stage_end = transforming && write_now && write_count[7:0] == 8'd255;

  always_comb begin
    finish = 1'b0;
    if (stepping) begin
      finish = write_now && write_count == 9'd511;
    end else if (transforming) begin
      finish = stage_end && last_stage;
    end else if (streaming) begin
      finish = stream_valid && !read_pipe[1];
    end
  end

  // operation state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
      op_done <= 1'b0;
      mode <= OP_LOAD;
      stage <= 4'd0;
      read_count <= 11'd0;
      issue_count <= 11'd0;
      write_count <= 9'd0;
      carrier_count <= 9'd0;
      load_ready <= 1'b0;
      product_ready <= 1'b0;
      stream_valid <= 1'b0;
      stream_wait <= 1'b0;
    end else begin
      op_done <= finish || (start && op_code > OP_STREAM);
      stream_valid <= streaming && read_pipe[1];
      stream_wait <= start && op_code == OP_STREAM;
      if (start) begin
        op_busy <= op_code <= OP_STREAM;
        mode <= op_code;
        stage <= 4'd0;
        read_count <= 11'd0;
        issue_count <= 11'd0;
        write_count <= 9'd0;
        carrier_count <= 9'd0;
        load_ready <= op_code == OP_LOAD;
        product_ready <= op_code == OP_EXCHANGE;
      end else begin
        if (finish) begin
          op_busy <= 1'b0;
        end
        if (stage_end && !last_stage) begin
          stage <= stage + 4'd1;
          read_count <= 11'd0;
          issue_count <= 11'd0;
          write_count <= 9'd0;
        end else begin
          read_count <= read_count + 11'(read_now);
          issue_count <= issue_count + 11'(issue);
          write_count <= write_count + 9'(write_now);
        end
        carrier_count <= carrier_count + 9'(carrier_handshake);
        if (load_handshake && issue_count == 11'd1023) begin
          load_ready <= 1'b0;
        end
        product_ready <= exchanging && !issue_count[10] && !(hold && product_skip && product_closes);
      end
    end
  end

endmodule
