// ==========================================================================
// fbwc_slice_recency.v : least-recently-written order of the entries
// ==========================================================================
module fbwc_slice_recency #(
  parameter ENTRIES = 32
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               touch,
  input  wire [ENTRIES-1:0] touch_entry,
  input  wire               drop,
  input  wire [ENTRIES-1:0] drop_entry,
  output wire [ENTRIES-1:0] oldest
);

  // --------------------------------------------------------------------------
  // Order matrix
  // --------------------------------------------------------------------------

  // Bit (row, column) of the matrix is 1 when entry row was written after
  // entry column. Only the upper triangle is stored, the lower one is its
  // complement. Reset leaves entry 0 the oldest and ENTRIES-1 the newest,
  // and a dropped entry is made the oldest, so every free entry stays older
  // than every resident one.
  wire [ENTRIES*ENTRIES-1:0] newer;

  genvar row;
  genvar column;
  generate
    for (row = 0; row < ENTRIES; row = row + 1) begin : g_row
      for (column = 0; column < ENTRIES; column = column + 1) begin : g_column
        if (row < column) begin : g_stored
          reg row_newer;

          always @(posedge clk) begin
            if (reset) begin
              row_newer <= 1'b0;
            end else if (touch && touch_entry[row]) begin
              row_newer <= 1'b1;
            end else if (touch && touch_entry[column]) begin
              row_newer <= 1'b0;
            end else if (drop && drop_entry[row]) begin
              row_newer <= 1'b0;
            end else if (drop && drop_entry[column]) begin
              row_newer <= 1'b1;
            end
          end

          assign newer[row*ENTRIES+column] = row_newer;
          assign newer[column*ENTRIES+row] = ~row_newer;
        end else if (row == column) begin : g_diagonal
          assign newer[row*ENTRIES+column] = 1'b0;
        end
      end

      // oldest entry
      assign oldest[row] = ~|newer[row*ENTRIES +: ENTRIES];
    end
  endgenerate

endmodule
