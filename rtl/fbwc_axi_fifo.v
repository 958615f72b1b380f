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

  // One-hot pointers, so that the read select needs no decoder in front
  // of the wide head multiplexer.
  reg [DEPTH-1:0]    write_select;
  reg [DEPTH-1:0]    read_select;
  reg [INDEX_BITS:0] count;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // pop follows a late AXI ready input, so it is applied last
  wire [INDEX_BITS:0] count_after_push = count + {{INDEX_BITS{1'b0}}, push};
  wire [INDEX_BITS:0] count_after_pop  = push ? count : count - 1'b1;

  // The writer reserves space before it pushes, so there is no full check.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
      count <= {(INDEX_BITS + 1){1'b0}};
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= pop ? count_after_pop : count_after_push;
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
      wire             entry_clk;
      reg  [WIDTH-1:0] value;

      fbwc_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & write_select[i]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= push_data;
      end

      assign entries[i*WIDTH +: WIDTH] = value;
    end
  endgenerate

  // head multiplexer
  reg [WIDTH-1:0] head_value;
  integer         j;

  always @(*) begin
    head_value = {WIDTH{1'b0}};
    for (j = 0; j < DEPTH; j = j + 1) begin
      head_value = head_value | ({WIDTH{read_select[j]}} & entries[j*WIDTH +: WIDTH]);
    end
  end

  assign head = head_value;

endmodule
