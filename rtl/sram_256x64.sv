// Single-port 256x64 SRAM. Inputs are taken by a register on the falling edge
// (a rising-edge flop on a local inverted clock) to give the macro's long
// address and data hold time half a cycle of margin, and read data is
// registered on the next rising edge. A request presented in cycle t is
// performed at edge t+1, and its read data is in rdata from edge t+2.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        clk_n;
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  clock_inverter u_clock_inverter (
    .clk_in(clk),
    .clk_out(clk_n)
  );

  // falling-edge input register
  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end else begin
      mem_enable <= req;
      mem_write <= req & write;
      mem_read <= req & ~write;
    end
  end

  always_ff @(posedge clk_n) begin
    mem_addr <= addr;
    mem_wdata <= wdata;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(mem_enable),
    .A_WEN(mem_write),
    .A_REN(mem_read),
    .A_ADDR(mem_addr),
    .A_DIN(mem_wdata),
    .A_DLY(1'b1),
    .A_DOUT(mem_rdata),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // Read data register at the pin edge. It stays on the SRAM's own clock
  // leaf, ungated, so that the read path starts and ends on one buffer.
  always_ff @(posedge clk) begin
    rdata <= mem_rdata;
  end

endmodule
