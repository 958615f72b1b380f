// ==========================================================================
// fbwc_ram_64x64.v : 64x64 dual-port register file wrapper
// ==========================================================================
module fbwc_ram_64x64 (
  input  wire        clk,
  input  wire        wr_en,
  input  wire [5:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire [63:0] wr_mask,
  input  wire        rd_en,
  input  wire [5:0]  rd_addr,
  output wire [63:0] rd_data
);

  // A read yields to a write of the same word on the same edge. After
  // reset this never happens: the input stage keeps one of a queue's
  // sixteen slots free, so a slot popped on one edge is not written on the
  // next edge, when the buffer reads it. Before reset reaches the queues,
  // flops that power up at one would read and write word 63 on one edge,
  // which the register file does not define.
  wire read_enable = rd_en & ~(wr_en & (rd_addr == wr_addr));

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
