// ==========================================================================
// fakeregfile_128x64.v : behavioral model of the 128x64 register file
// ==========================================================================
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // bit-masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // registered read, output held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // The macro gives undefined data when one word is read and written on
  // the same edge, so the design must never do it.
  always @(posedge rclk) begin
    if (ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_128x64: word %0d read and written on one edge", raddr_in);
    end
  end

endmodule
