// ==========================================================================
// fbwc_slice_evict.v : eviction reads, tile buffer and beat drain
// ==========================================================================
module fbwc_slice_evict #(
  parameter ENTRY_BITS = 5
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  start,
  input  wire [ENTRY_BITS-1:0] start_entry,
  input  wire [17:0]           start_tag,
  input  wire [1:0]            start_column,
  input  wire [3:0]            start_fresh,
  output wire                  busy,
  output wire                  active,
  output reg  [3:0]            pending,
  output reg  [ENTRY_BITS-1:0] entry,
  output wire                  read_enable,
  output reg  [1:0]            read_column,
  input  wire [511:0]          read_data,
  input  wire [63:0]           read_mask,
  input  wire                  credit,
  output reg                   request,
  output reg                   beat_valid,
  output reg  [255:0]          beat_data,
  output reg  [31:0]           beat_strobe,
  output reg  [17:0]           beat_tile,
  output reg                   beat_last
);

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // One column pair is read per cycle, starting with the column of the quad
  // that caused the eviction. Pending bits form the read scoreboard.
  reg [17:0] tag;
  reg [3:0]  fresh;

  wire [3:0] read_onehot = 4'b0001 << read_column;

  assign read_enable = |pending;

  always @(posedge clk) begin
    if (reset) begin
      pending <= 4'b0000;
    end else if (start) begin
      pending <= 4'b1111;
    end else begin
      pending <= pending & ~read_onehot;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      entry <= start_entry;
      tag   <= start_tag;
      fresh <= start_fresh;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      read_column <= start_column;
    end else if (read_enable) begin
      read_column <= read_column + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  reg       capture_valid;
  reg       capture_last;
  reg [1:0] capture_column;

  always @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
    end else begin
      capture_valid <= read_enable;
      capture_last  <= read_enable & (pending == read_onehot);
    end
  end

  always @(posedge clk) begin
    capture_column <= read_column;
  end

  // tile buffer, one cell per row and column pair
  wire [2047:0] row_data;
  wire [255:0]  row_strobe;

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 8; row = row + 1) begin : g_row
      for (column = 0; column < 4; column = column + 1) begin : g_column
        wire       cell_clk;
        reg [63:0] data;
        reg [7:0]  strobe;

        fbwc_clock_gate u_gate (
          .clk     (clk),
          .enable  (capture_valid & (capture_column == column)),
          .scan_en (scan_en),
          .gclk    (cell_clk)
        );

        always @(posedge cell_clk) begin
          data   <= read_data[row*64 +: 64];
          strobe <= read_mask[row*8 +: 8] & {8{~fresh[column]}};
        end

        assign row_data[row*256 + column*64 +: 64] = data;
        assign row_strobe[row*32 + column*8 +: 8]  = strobe;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  // final_row repeats bit 7 of the one-hot row select, so that the large
  // load of the row mux stays off the busy path.
  reg       draining;
  reg [7:0] row_select;
  reg       final_row;

  wire full_tile  = capture_valid & capture_last;
  wire beat_fire  = draining & credit;
  wire final_beat = beat_fire & final_row;

  always @(posedge clk) begin
    if (reset) begin
      request    <= 1'b0;
      draining   <= 1'b0;
      row_select <= 8'b0000_0001;
      final_row  <= 1'b0;
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      request <= full_tile;
      if (full_tile) begin
        draining <= 1'b1;
      end else if (final_beat) begin
        draining <= 1'b0;
      end
      if (beat_fire) begin
        row_select <= {row_select[6:0], row_select[7]};
        final_row  <= row_select[6];
      end
      beat_valid <= beat_fire;
      beat_last  <= final_beat;
    end
  end

  // A new eviction may start on the edge that loads beat 7, because its
  // first capture comes two edges later.
  assign busy   = read_enable | capture_valid | (draining & ~final_beat);
  assign active = read_enable | capture_valid | draining | beat_valid;

  // row select
  reg [255:0] next_data;
  reg [31:0]  next_strobe;
  integer     select_row;

  always @(*) begin
    next_data   = 256'd0;
    next_strobe = 32'd0;
    for (select_row = 0; select_row < 8; select_row = select_row + 1) begin
      next_data   = next_data   | ({256{row_select[select_row]}} & row_data[select_row*256 +: 256]);
      next_strobe = next_strobe | ({32{row_select[select_row]}}  & row_strobe[select_row*32 +: 32]);
    end
  end

  // beat registers
  wire beat_clk;

  fbwc_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat_fire),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_data   <= next_data;
    beat_strobe <= next_strobe;
    beat_tile   <= tag;
  end

endmodule
