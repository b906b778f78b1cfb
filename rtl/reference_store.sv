// Reference SRAM traffic of one exchange pass. Active carriers are stored in
// the order the exchange meets them, three 21-bit carriers a word, so a pass
// reads and writes each of the 500 words once. A word is read ahead into the
// wrapper's read register. Its first carrier is used from there, and the word
// moves into the word buffer with the fresh carrier entering at the top; each
// later carrier moves it down by one, and after three the buffer goes back to
// the SRAM while the next word waits in the read register.
module reference_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        reuse,
  input  logic        consume,
  input  logic        final_carrier,
  input  logic [20:0] fresh,
  output logic        available,
  output logic [20:0] stored
);

  import bdc_pkg::*;

  localparam int WORDS = (2 * HALF_BAND + 2) / 3;

  // control
  logic             reusing;
  logic [1:0]       slot;
  logic             flushing;
  logic             shift;
  logic             absorb;
  logic             complete;
  logic             requested;
  logic             landed;
  logic [1:0]       read_pending;
  logic [8:0]       read_address;
  logic [8:0]       write_address;
  logic             mem_request;
  logic             mem_write;
  logic             reading;
  logic             writing;
  logic             word_clk;

  // data
  logic [2:0][20:0] word;
  // bit 63 is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // next state
  logic             reuse_next;
  logic             requested_next;
  logic [8:0]       read_address_next;
  logic [8:0]       write_address_next;
  logic             read_next;
  logic             write_next;

  assign reading = mem_request & ~mem_write;
  assign writing = mem_request & mem_write;
  assign reuse_next = start ? reuse : reusing;

  // The macro keeps its read data until its next read, so a word waits in the
  // wrapper's read register until we take its first carrier. A full buffer
  // goes out in the next cycle, and the wrapper takes wdata at the falling
  // edge, so the buffer may take the next word in that cycle.
  assign available = (slot != 2'd0) || !reusing || landed || read_pending[1];
  assign stored = (slot == 2'd0) ? read_data[20:0] : word[0];

  // The last word of a pass holds one carrier, and we move it down to the
  // bottom with two more shifts before it goes out.
  assign shift = consume || flushing;
  assign absorb = consume && reusing && slot == 2'd0;
  assign complete = shift && slot == 2'd2;

  assign requested_next = !start && (reading || (requested && !absorb));
  assign read_address_next = start ? 9'd0 : read_address + 9'(reading);
  assign write_address_next = start ? 9'd0 : write_address + 9'(writing);

  // SRAM schedule, decided a cycle ahead. A read goes out in the cycle after
  // the previous word left the read register, and its data comes three cycles
  // later, as the buffer runs out. A write never meets a read; if it did, the
  // write would go first and the read a cycle later.
  assign write_next = complete;
  assign read_next = reuse_next && !requested_next && (read_address_next < 9'(WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reusing <= 1'b0;
      slot <= 2'd0;
      flushing <= 1'b0;
      requested <= 1'b0;
      landed <= 1'b0;
      read_pending <= 2'b00;
      read_address <= 9'd0;
      write_address <= 9'd0;
      mem_request <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      reusing <= reuse_next;
      requested <= requested_next;
      read_address <= read_address_next;
      write_address <= write_address_next;
      mem_request <= read_next | write_next;
      mem_write <= write_next;
      if (start) begin
        slot <= 2'd0;
        flushing <= 1'b0;
        landed <= 1'b0;
        read_pending <= 2'b00;
      end else begin
        read_pending <= {read_pending[0], reading};
        landed <= (landed || read_pending[1]) && !absorb;
        if (complete) begin
          slot <= 2'd0;
          flushing <= 1'b0;
        end else if (shift) begin
          slot <= slot + 2'd1;
          flushing <= flushing || (consume && final_carrier);
        end
      end
    end
  end

  // carriers in place
  clock_gate u_word_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= absorb ? {fresh, read_data[62:21]} : {fresh, word[2:1]};
  end

  sram_512x64 #(
    .DATA_BITS(63)
  ) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .req(mem_request),
    .write(mem_write),
    .addr(mem_write ? write_address : read_address),
    .wdata(word),
    .rdata(read_data)
  );

endmodule
