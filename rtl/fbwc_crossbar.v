// ==========================================================================
// fbwc_crossbar.v : port to slice select onto the quad buses
// ==========================================================================
module fbwc_crossbar (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire [15:0]   read_select,
  input  wire [663:0]  read_quad,

  output wire [3:0]    qbus_valid,
  output wire [663:0]  qbus_data
);

  // --------------------------------------------------------------------------
  // Select, aligned with the buffer output
  // --------------------------------------------------------------------------

  // read_select is indexed 4 * port + slice, port_select 4 * slice + port.
  reg [15:0] port_select;

  integer p;
  integer t;

  always @(posedge clk) begin
    if (reset) begin
      port_select <= 16'd0;
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        for (p = 0; p < 4; p = p + 1) begin
          port_select[4*t+p] <= read_select[4*p+t];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Quad bus registers
  // --------------------------------------------------------------------------

  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice

      wire [3:0]   select = port_select[4*s +: 4];
      wire         load   = |select;
      wire         bus_clock;
      reg          bus_valid;
      reg  [165:0] bus_data;

      always @(posedge clk) begin
        if (reset) begin
          bus_valid <= 1'b0;
        end else begin
          bus_valid <= load;
        end
      end

      fbwc_clock_gate u_bus_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (bus_clock)
      );

      always @(posedge bus_clock) begin
        bus_data <= ({166{select[0]}} & read_quad[165:0])
                  | ({166{select[1]}} & read_quad[331:166])
                  | ({166{select[2]}} & read_quad[497:332])
                  | ({166{select[3]}} & read_quad[663:498]);
      end

      assign qbus_valid[s]             = bus_valid;
      assign qbus_data[166*s +: 166]   = bus_data;
    end
  endgenerate

endmodule
