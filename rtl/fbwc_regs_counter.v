// ==========================================================================
// fbwc_regs_counter.v : 32-bit event counter with pipelined carries
// ==========================================================================
module fbwc_regs_counter #(
  parameter STEP_BITS = 1
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 clear,
  input  wire [STEP_BITS-1:0] step,
  output wire [31:0]          count,
  output wire                 busy
);

  // The count is split into 8, 12 and 12 bits, and each carry into the next
  // field is registered so that no carry chain is longer than 12 bits. A
  // carry waits at most one cycle in each stage; busy is set while one does
  // and the count is then not yet exact.
  reg [7:0]  low;
  reg [11:0] middle;
  reg [11:0] high;
  reg        low_carry;
  reg        middle_carry;

  wire [8:0] low_sum = {1'b0, low} + {{(9 - STEP_BITS){1'b0}}, step};

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      low <= 8'd0;
      middle <= 12'd0;
      high <= 12'd0;
      low_carry <= 1'b0;
      middle_carry <= 1'b0;
    end else begin
      low <= low_sum[7:0];
      low_carry <= low_sum[8];
      middle <= middle + {11'd0, low_carry};
      middle_carry <= low_carry & (&middle);
      high <= high + {11'd0, middle_carry};
    end
  end

  assign count = {high, middle, low};
  assign busy  = low_carry | middle_carry;

endmodule
