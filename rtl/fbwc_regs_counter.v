// ==========================================================================
// fbwc_regs_counter.v : 32-bit event counter with look-ahead carry
// ==========================================================================
module fbwc_regs_counter #(
  parameter STEP_BITS = 1
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 clear,
  input  wire [STEP_BITS-1:0] step,
  output reg  [31:0]          count
);

  // The upper bits only ever increment by the carry of the low field. Each
  // of their toggle terms is an AND of the bits below it, which synthesis
  // builds as a tree, so the counter has no 32-bit ripple chain.
  wire [STEP_BITS:0]  low_sum = {1'b0, count[STEP_BITS-1:0]} + {1'b0, step};
  wire [31:STEP_BITS] toggle;

  assign toggle[STEP_BITS] = low_sum[STEP_BITS];

  genvar k;
  generate
    for (k = STEP_BITS + 1; k < 32; k = k + 1) begin : g_toggle
      assign toggle[k] = low_sum[STEP_BITS] & (&count[k-1:STEP_BITS]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 32'd0;
    end else begin
      count <= {count[31:STEP_BITS] ^ toggle, low_sum[STEP_BITS-1:0]};
    end
  end

endmodule
