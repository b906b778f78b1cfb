// The ring keeps the last 3,072 tuner samples in two 512x64 SRAMs, three
// samples a word, even words in SRAM 0 and odd words in SRAM 1. The window
// read-out issues one SRAM read per pair and keeps the lanes that later pairs
// need from a word in small registers. A pair that the load port does not
// take is read again, with the pairs behind it.
module branch_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [19:0] sample_data,
  output logic [11:0] write_pos,
  output logic        run_start,
  output logic        sample_stored,

  input  logic        det_read_req,
  input  logic [11:0] det_read_pos,
  output logic        det_read_grant,
  output logic        det_read_valid,
  output logic [19:0] det_read_data,

  input  logic        window_start,
  input  logic [11:0] window_pos,
  output logic        load_valid,
  input  logic        load_ready,
  output logic [19:0] load_first,
  output logic [19:0] load_second,
  output logic        window_done
);

  import bdc_pkg::*;

  localparam int GAP_LIMIT = 64;
  localparam logic [10:0] PAIRS = 11'(HALF_SIZE);

  // the second stream is 1,024 samples on: 341 words and one lane
  localparam logic [9:0] SECOND_WORDS = 10'd341;

  // ring position to word and lane, by radix-4 long division; a position
  // below 3,072 has a top digit below 3, which is the first remainder
  function automatic logic [11:0] split_position(input logic [11:0] position);
    logic [1:0] remainder;
    logic [3:0] partial;
    logic [9:0] quotient;
    remainder = position[11:10];
    quotient = 10'd0;
    for (int i = 4; i >= 0; i--) begin
      partial = {remainder, position[2*i+:2]};
      if (partial >= 4'd9) begin
        quotient[2*i+:2] = 2'd3;
        remainder = 2'(partial - 4'd9);
      end else if (partial >= 4'd6) begin
        quotient[2*i+:2] = 2'd2;
        remainder = 2'(partial - 4'd6);
      end else if (partial >= 4'd3) begin
        quotient[2*i+:2] = 2'd1;
        remainder = 2'(partial - 4'd3);
      end else begin
        quotient[2*i+:2] = 2'd0;
        remainder = partial[1:0];
      end
    end
    return {quotient, remainder};
  endfunction

  function automatic logic [19:0] pick_lane(input logic [59:0] word, input logic [1:0] lane);
    case (lane)
      2'd1: return word[39:20];
      2'd2: return word[59:40];
      default: return word[19:0];
    endcase
  endfunction

  // run detection
  logic [6:0] gap_count;

  assign run_start = sample_valid & (gap_count > 7'(GAP_LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= 7'(GAP_LIMIT + 1);
    end else if (sample_valid) begin
      gap_count <= 7'd0;
    end else if (gap_count <= 7'(GAP_LIMIT)) begin
      gap_count <= gap_count + 7'd1;
    end
  end

  // write position and packing; the position is three per word plus the lane
  logic [9:0]  write_word;
  logic [1:0]  write_lane;
  logic [59:0] pack;
  logic        write_clk;

  assign write_pos = {write_word, 1'b0} + {2'd0, write_word} + {10'd0, write_lane};

  // A gate of registers with a reset also opens during the reset, since a
  // simulation that starts in reset sees no falling edge to clear them.
  clock_gate u_write_gate (
    .clk(clk),
    .enable(sample_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 10'd0;
      write_lane <= 2'd0;
    end else if (write_lane == 2'd2) begin
      write_lane <= 2'd0;
      write_word <= write_word + 10'd1;
    end else begin
      write_lane <= write_lane + 2'd1;
    end
  end

  // Each lane has its own gate and is written at a constant offset. Yosys
  // reads a part-select at the lane times 20 as a select with a negative
  // base, which the mutant runs' two-state simulator evaluates wrongly.
  for (genvar lane = 0; lane < 3; lane++) begin : g_pack
    logic        lane_clk;
    logic [19:0] lane_sample;

    clock_gate u_lane_gate (
      .clk(clk),
      .enable(sample_valid & (write_lane == 2'(lane))),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_sample <= sample_data;
    end

    assign pack[20*lane+:20] = lane_sample;
  end

  // Detector request holding register. The detector's read timing counts on
  // at least five cycles from a request to its data in det_read_data, so
  // this path must not get shorter.
  logic       det_pending;
  logic [9:0] det_word;
  logic [1:0] det_lane;

  // window cursor: word and lane of the first stream at the next pair to issue
  logic        window_active;
  logic        primed;
  logic [9:0]  cursor_word;
  logic [1:0]  cursor_lane;
  logic [10:0] pairs_issued;
  logic        prime_issue;
  logic        pair_issue;
  logic [9:0]  window_step;
  logic [9:0]  window_word;

  // Pairs at lanes 0 and 1 read the first stream's word, a pair at lane 2
  // the second stream's next word, 342 words on, in the same SRAM. The prime
  // reads the first stream's word for a start at lane 2, and otherwise the
  // second stream's word, 341 words on, in the other SRAM.
  always_comb begin
    if (cursor_lane == 2'd2) begin
      window_step = primed ? SECOND_WORDS + 10'd1 : 10'd0;
    end else begin
      window_step = primed ? 10'd0 : SECOND_WORDS;
    end
  end

  assign window_word = cursor_word + window_step;

  // per-SRAM arbitration: tuner write, then detector read, then window read
  logic [1:0] write_here;
  logic [1:0] det_here;
  logic [1:0] window_here;
  logic       window_bank;

  assign window_bank = window_word[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_here[b] = sample_valid & (write_word[0] == 1'(b));
      det_here[b] = det_pending & (det_word[0] == 1'(b)) & ~write_here[b];
      window_here[b] = (prime_issue | pair_issue) & (window_bank == 1'(b));
    end
  end

  assign det_read_grant = det_read_req & (~det_pending | (|det_here));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_pending <= 1'b0;
    end else if (det_read_grant) begin
      det_pending <= 1'b1;
    end else if (|det_here) begin
      det_pending <= 1'b0;
    end
  end

  logic det_request_clk;

  clock_gate u_det_request_gate (
    .clk(clk),
    .enable(det_read_grant),
    .test_enable(scan_en),
    .gated_clk(det_request_clk)
  );

  always_ff @(posedge det_request_clk) begin
    {det_word, det_lane} <= split_position(det_read_pos);
  end

  // window issue, whenever the SRAM is free; the pairs wait for the prime's
  // word to reach its register
  logic       window_free;
  logic [2:0] prime_flight;

  assign window_free = ~write_here[window_bank] & ~det_here[window_bank];
  assign prime_issue = window_active & ~primed & (prime_flight == 3'd0) & window_free;
  assign pair_issue = window_active & primed & (pairs_issued != PAIRS) & window_free;

  // SRAM request registers
  logic [1:0]  bank_req;
  logic [1:0]  bank_write;
  logic [8:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= 2'b00;
      bank_write <= 2'b00;
    end else begin
      bank_req <= write_here | det_here | window_here;
      bank_write <= write_here;
    end
  end

  assign sample_stored = |bank_write;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_here[b]) begin
        bank_addr[b] <= write_word[9:1];
      end else if (det_here[b]) begin
        bank_addr[b] <= det_word[9:1];
      end else begin
        bank_addr[b] <= window_word[9:1];
      end
    end
  end

  sram_512x64 #(
    .DATA_BITS(60)
  ) u_sram_even (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[0]),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(pack),
    .rdata(bank_rdata[0])
  );

  sram_512x64 #(
    .DATA_BITS(60)
  ) u_sram_odd (
    .clk(clk),
    .rst_n(rst_n),
    .req(bank_req[1]),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(pack),
    .rdata(bank_rdata[1])
  );

  // detector returns: read data is in the SRAM's rdata three cycles after
  // the request register
  logic [2:0] det_flight;
  logic [2:0] det_flight_bank;
  logic [1:0] det_flight_lane [3];
  logic       det_return_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_flight <= 3'd0;
      det_read_valid <= 1'b0;
    end else begin
      det_flight <= {det_flight[1:0], |det_here};
      det_read_valid <= det_flight[2];
    end
  end

  always_ff @(posedge clk) begin
    det_flight_bank <= {det_flight_bank[1:0], det_here[1]};
    det_flight_lane[0] <= det_lane;
    det_flight_lane[1] <= det_flight_lane[0];
    det_flight_lane[2] <= det_flight_lane[1];
  end

  clock_gate u_det_return_gate (
    .clk(clk),
    .enable(det_flight[2]),
    .test_enable(scan_en),
    .gated_clk(det_return_clk)
  );

  always_ff @(posedge det_return_clk) begin
    det_read_data <= pick_lane(bank_rdata[det_flight_bank[2]][59:0], det_flight_lane[2]);
  end

  // window reads in flight: pairs with their lane and SRAM, the last pair,
  // the prime
  logic [2:0] pair_flight;
  logic [2:0] last_flight;
  logic [1:0] lane_flight [3];
  logic [2:0] bank_flight;
  logic       pair_taken;
  logic       pair_missed;

  assign load_valid = pair_flight[2];
  assign pair_taken = load_valid & load_ready;
  assign pair_missed = load_valid & ~load_ready;

  // a missed pair drops the pairs behind it, which are read again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_flight <= 3'd0;
      last_flight <= 3'd0;
      prime_flight <= 3'd0;
    end else begin
      prime_flight <= {prime_flight[1:0], prime_issue};
      if (pair_missed) begin
        pair_flight <= 3'd0;
        last_flight <= 3'd0;
      end else begin
        pair_flight <= {pair_flight[1:0], pair_issue};
        last_flight <= {last_flight[1:0], pair_issue & (pairs_issued == PAIRS - 11'd1)};
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_flight[0] <= cursor_lane;
    lane_flight[1] <= lane_flight[0];
    lane_flight[2] <= lane_flight[1];
    bank_flight <= {bank_flight[1:0], cursor_word[0]};
  end

  // The cursor runs ahead of the pair on the load port by the pairs in
  // flight; stepping it back by those gives the place to restart from after
  // a miss.
  logic [1:0] behind;
  logic [1:0] restart_lane;
  logic       restart_borrow;
  logic [1:0] present_lane;
  logic       present_bank;

  assign behind = 2'(pair_flight[2]) + 2'(pair_flight[1]) + 2'(pair_flight[0]);

  always_comb begin
    restart_lane = cursor_lane;
    restart_borrow = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < behind) begin
        if (restart_lane == 2'd0) begin
          restart_lane = 2'd2;
          restart_borrow = 1'b1;
        end else begin
          restart_lane = restart_lane - 2'd1;
        end
      end
    end
  end

  assign present_lane = lane_flight[2];
  assign present_bank = bank_flight[2];

  // lane 2 of the first stream's word, lanes 1 and 2 of the second stream's
  logic [19:0] first_held;
  logic [39:0] second_held;
  logic [59:0] present_word;
  logic [59:20] prime_word;
  logic        prime_first;
  logic        prime_second;
  logic        first_clk;
  logic        second_clk;

  assign present_word = bank_rdata[present_bank][59:0];
  assign prime_word = bank_rdata[cursor_word[0] ^ (cursor_lane != 2'd2)][59:20];
  assign prime_first = prime_flight[2] & (cursor_lane == 2'd2);
  assign prime_second = prime_flight[2] & (cursor_lane != 2'd2);

  clock_gate u_first_gate (
    .clk(clk),
    .enable(prime_first | (load_valid & (present_lane == 2'd1))),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(prime_second | (load_valid & (present_lane == 2'd2))),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_held <= prime_first ? prime_word[59:40] : present_word[59:40];
  end

  always_ff @(posedge second_clk) begin
    second_held <= prime_second ? prime_word[59:20] : present_word[59:20];
  end

  always_comb begin
    case (present_lane)
      2'd0: begin
        load_first = present_word[19:0];
        load_second = second_held[19:0];
      end
      2'd1: begin
        load_first = present_word[39:20];
        load_second = second_held[39:20];
      end
      default: begin
        load_first = first_held;
        load_second = present_word[19:0];
      end
    endcase
  end

  // window cursor
  logic [11:0] start_split;
  logic        window_end;
  logic        cursor_clk;

  assign start_split = split_position(window_pos);
  assign window_end = pair_taken & last_flight[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
    end else begin
      window_done <= window_end;
    end
  end

  clock_gate u_cursor_gate (
    .clk(clk),
    .enable(window_start | prime_flight[2] | window_end | pair_missed | pair_issue | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(cursor_clk)
  );

  always_ff @(posedge cursor_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      primed <= 1'b0;
      cursor_word <= 10'd0;
      cursor_lane <= 2'd0;
      pairs_issued <= 11'd0;
    end else begin
      if (window_start) begin
        window_active <= 1'b1;
        primed <= 1'b0;
        cursor_word <= start_split[11:2];
        cursor_lane <= start_split[1:0];
        pairs_issued <= 11'd0;
      end else begin
        if (prime_flight[2]) begin
          primed <= 1'b1;
        end
        if (window_end) begin
          window_active <= 1'b0;
        end
        if (pair_missed) begin
          cursor_lane <= restart_lane;
          cursor_word <= cursor_word - 10'(restart_borrow);
          pairs_issued <= pairs_issued - 11'(behind);
        end else if (pair_issue) begin
          cursor_lane <= (cursor_lane == 2'd2) ? 2'd0 : cursor_lane + 2'd1;
          cursor_word <= cursor_word + 10'(cursor_lane == 2'd2);
          pairs_issued <= pairs_issued + 11'd1;
        end
      end
    end
  end

endmodule
