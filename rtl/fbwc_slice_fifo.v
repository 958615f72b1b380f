// ==========================================================================
// fbwc_slice_fifo.v : slice input FIFO with match look-ahead
// ==========================================================================
module fbwc_slice_fifo (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         push,
  input  wire [165:0] push_quad,
  input  wire         take,
  input  wire         pop,
  output wire         next_valid,
  output wire [17:0]  next_tag,
  output wire [1:0]   next_column,
  output reg  [127:0] head_data,
  output reg  [15:0]  head_byte_mask,
  output reg  [1:0]   head_column,
  output reg  [1:0]   head_row,
  output wire         empty
);

  localparam DEPTH = 12;
  localparam WIDTH = 166;

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------

  // An entry is held from push until the decide stage pops it. The take
  // pointer runs between them and marks the next entry for the match stage.
  // The port only drives the entry gates and the write pointer, so the
  // occupancy counts take the push one cycle later from push_seen.
  reg [DEPTH-1:0] write_slot;
  reg [DEPTH-1:0] gate_slot;
  reg [DEPTH-1:0] take_slot;
  reg [DEPTH-1:0] head_slot;
  reg             push_seen;
  reg [3:0]       count;
  reg [3:0]       waiting;

  // take and pop come late, so both outcomes are formed first
  wire [3:0] count_in    = count + {3'd0, push_seen};
  wire [3:0] count_out   = count_in - 4'd1;
  wire [3:0] waiting_in  = waiting + {3'd0, push_seen};
  wire [3:0] waiting_out = waiting_in - 4'd1;

  // The entry at the write pointer is clocked every cycle unless all 12
  // entries are held, so its gate enable comes straight from a flop. With
  // qbus_valid in the enable, the gate's setup failed once the tree clocked
  // the gates early.
  wire [3:0]       count_next = pop ? count_out : count_in;
  wire             full_next  = push ? (count_next == 4'd11) : (count_next == 4'd12);
  wire [DEPTH-1:0] write_next = push ? {write_slot[DEPTH-2:0], write_slot[DEPTH-1]} : write_slot;

  always @(posedge clk) begin
    if (reset) begin
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      gate_slot  <= {{(DEPTH-1){1'b0}}, 1'b1};
      take_slot  <= {{(DEPTH-1){1'b0}}, 1'b1};
      head_slot  <= {{(DEPTH-1){1'b0}}, 1'b1};
      push_seen  <= 1'b0;
      count      <= 4'd0;
      waiting    <= 4'd0;
    end else begin
      write_slot <= write_next;
      gate_slot  <= write_next & {DEPTH{~full_next}};
      if (take) begin
        take_slot <= {take_slot[DEPTH-2:0], take_slot[DEPTH-1]};
      end
      if (pop) begin
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      end
      push_seen <= push;
      count     <= count_next;
      waiting   <= take ? waiting_out : waiting_in;
    end
  end

  assign empty = (count == 4'd0) & ~push_seen;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  wire [DEPTH*WIDTH-1:0] entries;

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] quad;

      fbwc_clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_slot[slot]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        quad <= push_quad;
      end

      assign entries[slot*WIDTH +: WIDTH] = quad;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  // take port, tag and column only
  reg [17:0] take_tag;
  reg [1:0]  take_column;
  integer    take_index;
  integer    head_index;

  always @(*) begin
    take_tag    = 18'd0;
    take_column = 2'd0;
    for (take_index = 0; take_index < DEPTH; take_index = take_index + 1) begin
      take_tag    = take_tag    | ({18{take_slot[take_index]}} & entries[take_index*WIDTH+148 +: 18]);
      take_column = take_column | ({2{take_slot[take_index]}}  & entries[take_index*WIDTH+144 +: 2]);
    end
  end

  assign next_valid  = (waiting != 4'd0) | push_seen;
  assign next_tag    = take_tag;
  assign next_column = take_column;

  // head port
  always @(*) begin
    head_data      = 128'd0;
    head_byte_mask = 16'd0;
    head_column    = 2'd0;
    head_row       = 2'd0;
    for (head_index = 0; head_index < DEPTH; head_index = head_index + 1) begin
      head_data      = head_data      | ({128{head_slot[head_index]}} & entries[head_index*WIDTH +: 128]);
      head_byte_mask = head_byte_mask | ({16{head_slot[head_index]}}  & entries[head_index*WIDTH+128 +: 16]);
      head_column    = head_column    | ({2{head_slot[head_index]}}   & entries[head_index*WIDTH+144 +: 2]);
      head_row       = head_row       | ({2{head_slot[head_index]}}   & entries[head_index*WIDTH+146 +: 2]);
    end
  end

endmodule
