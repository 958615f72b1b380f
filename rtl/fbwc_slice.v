// ==========================================================================
// fbwc_slice.v : slice partition, resident tiles of one slice
// ==========================================================================
module fbwc_slice #(
  parameter RESIDENT_TILES = 24
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]   scan_out,
  input  wire         qbus_valid,
  input  wire [165:0] qbus_data,
  output reg          qbus_credit,
  output wire         ebus_request,
  input  wire         ebus_credit,
  output wire         ebus_valid,
  output wire [255:0] ebus_data,
  output wire [31:0]  ebus_strb,
  output wire [17:0]  ebus_tile,
  output wire         ebus_last,
  input  wire         evict_all,
  output reg          slice_idle
);

  function integer index_bits;
    input integer count;
    integer value;
    begin
      index_bits = 0;
      for (value = count - 1; value > 0; value = value / 2) begin
        index_bits = index_bits + 1;
      end
    end
  endfunction

  localparam ENTRY_BITS = index_bits(RESIDENT_TILES);

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Reset stages
  // --------------------------------------------------------------------------

  reg reset_stage1;
  reg reset;

  always @(posedge core_clk) begin
    reset_stage1 <= ~rst_n;
    reset        <= reset_stage1;
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  reg credit_in;
  reg evict_all_in;

  always @(posedge core_clk) begin
    if (reset) begin
      credit_in    <= 1'b0;
      evict_all_in <= 1'b0;
    end else begin
      credit_in    <= ebus_credit;
      evict_all_in <= evict_all;
    end
  end

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  wire         take;
  wire         advance;
  wire         next_valid;
  wire [17:0]  next_tag;
  wire [1:0]   next_column;
  wire [127:0] head_data;
  wire [15:0]  head_byte_mask;
  wire [1:0]   head_column;
  wire [1:0]   head_row;
  wire         fifo_empty;

  fbwc_slice_fifo u_fifo (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .push           (qbus_valid),
    .push_quad      (qbus_data),
    .take           (take),
    .pop            (advance),
    .next_valid     (next_valid),
    .next_tag       (next_tag),
    .next_column    (next_column),
    .head_data      (head_data),
    .head_byte_mask (head_byte_mask),
    .head_column    (head_column),
    .head_row       (head_row),
    .empty          (fifo_empty)
  );

  // --------------------------------------------------------------------------
  // Tags and recency
  // --------------------------------------------------------------------------

  wire [RESIDENT_TILES-1:0] target;
  wire [ENTRY_BITS-1:0]     target_index;
  wire                      install;
  wire                      target_evicting;
  wire [RESIDENT_TILES-1:0] oldest;
  wire                      drop;
  wire [RESIDENT_TILES-1:0] drop_entry;
  wire                      write_stall;
  wire                      write_valid;
  wire                      evict_busy;
  wire                      evict_start;
  wire [RESIDENT_TILES-1:0] victim;
  wire [ENTRY_BITS-1:0]     victim_index;
  wire [17:0]               victim_tag;
  wire [1:0]                victim_column;
  wire                      any_valid;

  fbwc_slice_tags #(
    .ENTRIES    (RESIDENT_TILES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_tags (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .next_valid      (next_valid),
    .next_tag        (next_tag),
    .next_column     (next_column),
    .take            (take),
    .advance         (advance),
    .target          (target),
    .target_index    (target_index),
    .install         (install),
    .target_evicting (target_evicting),
    .oldest          (oldest),
    .drop            (drop),
    .drop_entry      (drop_entry),
    .write_stall     (write_stall),
    .write_valid     (write_valid),
    .evict_busy      (evict_busy),
    .evict_all       (evict_all_in),
    .evict_start     (evict_start),
    .victim          (victim),
    .victim_index    (victim_index),
    .victim_tag      (victim_tag),
    .victim_column   (victim_column),
    .any_valid       (any_valid)
  );

  fbwc_slice_recency #(
    .ENTRIES (RESIDENT_TILES)
  ) u_recency (
    .clk         (core_clk),
    .reset       (reset),
    .touch       (advance),
    .touch_entry (target),
    .drop        (drop),
    .drop_entry  (drop_entry),
    .oldest      (oldest)
  );

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  wire [3:0]            victim_fresh;
  wire                  read_enable;
  wire [ENTRY_BITS-1:0] read_entry;
  wire [1:0]            read_column;
  wire [3:0]            read_pending;
  wire [511:0]          read_data;
  wire [63:0]           read_mask;

  fbwc_slice_storage #(
    .ENTRIES    (RESIDENT_TILES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_storage (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load           (advance),
    .load_entry     (target_index),
    .load_target    (target),
    .load_column    (head_column),
    .load_evicting  (target_evicting),
    .load_row       (head_row),
    .load_data      (head_data),
    .load_byte_mask (head_byte_mask),
    .stall          (write_stall),
    .write_valid    (write_valid),
    .install        (install),
    .install_entry  (victim),
    .victim         (victim),
    .victim_fresh   (victim_fresh),
    .read_enable    (read_enable),
    .read_entry     (read_entry),
    .read_column    (read_column),
    .read_pending   (read_pending),
    .read_data      (read_data),
    .read_mask      (read_mask)
  );

  // --------------------------------------------------------------------------
  // Eviction
  // --------------------------------------------------------------------------

  wire evict_active;

  fbwc_slice_evict #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_evict (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (evict_start),
    .start_entry  (victim_index),
    .start_tag    (victim_tag),
    .start_column (victim_column),
    .start_fresh  (victim_fresh),
    .busy         (evict_busy),
    .active       (evict_active),
    .pending      (read_pending),
    .entry        (read_entry),
    .read_enable  (read_enable),
    .read_column  (read_column),
    .read_data    (read_data),
    .read_mask    (read_mask),
    .credit       (credit_in),
    .request      (ebus_request),
    .beat_valid   (ebus_valid),
    .beat_data    (ebus_data),
    .beat_strobe  (ebus_strb),
    .beat_tile    (ebus_tile),
    .beat_last    (ebus_last)
  );

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (reset) begin
      qbus_credit <= 1'b0;
      slice_idle  <= 1'b0;
    end else begin
      qbus_credit <= advance;
      slice_idle  <= fifo_empty & ~write_valid & ~evict_active & (~evict_all_in | ~any_valid);
    end
  end

endmodule
