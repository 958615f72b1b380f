// ==========================================================================
// fbwc_clock_gate.v : integrated clock gate wrapper
// ==========================================================================
module fbwc_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  // latch transparent while clk is low
  reg enable_latched;

  always @(*) begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
