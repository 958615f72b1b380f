// ==========================================================================
// fbwc_axi_fifo.v : clock-gated flop FIFO for the AXI queues
// ==========================================================================
module fbwc_axi_fifo #(
  parameter WIDTH      = 289,
  parameter DEPTH      = 8,
  parameter INDEX_BITS = 3
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty
);

  localparam [INDEX_BITS-1:0] LAST_INDEX = DEPTH[INDEX_BITS-1:0] - 1'b1;

  reg [INDEX_BITS-1:0] write_index;
  reg [INDEX_BITS-1:0] read_index;
  reg [INDEX_BITS:0]   count;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // The writer reserves space before it pushes, so there is no full check.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= {INDEX_BITS{1'b0}};
      read_index <= {INDEX_BITS{1'b0}};
      count <= {(INDEX_BITS + 1){1'b0}};
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
    end
  end

  assign empty = count == {(INDEX_BITS + 1){1'b0}};

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  wire [WIDTH*DEPTH-1:0] entries;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      localparam [INDEX_BITS-1:0] INDEX = i;

      wire             entry_clk;
      reg  [WIDTH-1:0] value;

      fbwc_clock_gate u_gate (
        .clk     (clk),
        .enable  (push && (write_index == INDEX)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= push_data;
      end

      assign entries[i*WIDTH +: WIDTH] = value;
    end
  endgenerate

  assign head = entries[read_index*WIDTH +: WIDTH];

endmodule
