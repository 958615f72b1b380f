// ==========================================================================
// fbwc_evict_merge.v : eviction bus merge with per-beat credits
// ==========================================================================
module fbwc_evict_merge (
  input  wire          clk,
  input  wire          rst_n,

  input  wire [3:0]    ebus_request,
  output reg  [3:0]    ebus_credit,
  input  wire [3:0]    ebus_valid,
  input  wire [1023:0] ebus_data,
  input  wire [127:0]  ebus_strb,
  input  wire [71:0]   ebus_tile,
  input  wire [3:0]    ebus_last,

  input  wire [39:8]   fb_base,

  output wire          w_push,
  output wire [255:0]  w_push_data,
  output wire [31:0]   w_push_strb,
  output wire          w_push_last,
  input  wire          w_pop,

  output wire          aw_push,
  output wire [39:8]   aw_push_address,
  output wire [1:0]    aw_push_id,
  input  wire          aw_pop,

  output wire          merge_idle
);

  localparam [3:0] W_FIFO_DEPTH   = 4'd8;
  localparam [2:0] AW_QUEUE_DEPTH = 3'd4;

  // --------------------------------------------------------------------------
  // Eviction bus capture
  // --------------------------------------------------------------------------

  reg [3:0]    request;
  reg [3:0]    beat_valid;
  reg [1023:0] beat_data;
  reg [127:0]  beat_strb;
  reg [71:0]   beat_tile;
  reg [3:0]    beat_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      request <= 4'd0;
      beat_valid <= 4'd0;
    end else begin
      request <= ebus_request;
      beat_valid <= ebus_valid;
    end
  end

  always @(posedge clk) begin
    beat_data <= ebus_data;
    beat_strb <= ebus_strb;
    beat_tile <= ebus_tile;
    beat_last <= ebus_last;
  end

  // --------------------------------------------------------------------------
  // Tile arbitration
  // --------------------------------------------------------------------------

  reg  [3:0] pending;
  reg  [1:0] pointer;
  reg        active;
  reg  [1:0] active_slice;
  reg  [2:0] credits_given;
  reg  [3:0] w_reserved;
  reg  [2:0] aw_reserved;

  // round-robin pick starting at the pointer
  reg  [1:0] pick;
  reg        pick_found;
  integer    k;

  always @(*) begin
    pick = pointer;
    pick_found = 1'b0;
    for (k = 3; k >= 0; k = k - 1) begin
      if (pending[(pointer + k[1:0]) & 2'd3]) begin
        pick = pointer + k[1:0];
        pick_found = 1'b1;
      end
    end
  end

  wire w_room      = w_reserved != W_FIFO_DEPTH;
  wire aw_room     = aw_reserved != AW_QUEUE_DEPTH;
  wire start       = ~active & pick_found & w_room & aw_room;
  wire next_credit = active & w_room;
  wire give_credit = start | next_credit;
  wire [1:0] credit_slice = active ? active_slice : pick;

  wire [3:0] pick_onehot = 4'd1 << pick;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      pointer <= 2'd0;
      active <= 1'b0;
      active_slice <= 2'd0;
      credits_given <= 3'd0;
    end else begin
      pending <= (pending | request) & ~(start ? pick_onehot : 4'd0);
      if (start) begin
        pointer <= pick + 2'd1;
        active <= 1'b1;
        active_slice <= pick;
        credits_given <= 3'd1;
      end else if (next_credit) begin
        credits_given <= credits_given + 3'd1;
        if (credits_given == 3'd7) begin
          active <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ebus_credit <= 4'd0;
    end else begin
      ebus_credit <= give_credit ? (4'd1 << credit_slice) : 4'd0;
    end
  end

  // A W FIFO entry is reserved when its credit is sent and freed when the
  // beat leaves the FIFO. An AW queue entry is reserved for the whole tile
  // at its first credit, so W beats that run ahead of AW never find the AW
  // queue full. The pops follow the AXI ready inputs, which arrive late, so
  // they are applied last.
  wire [3:0] w_reserved_kept    = w_reserved + {3'd0, give_credit};
  wire [3:0] w_reserved_popped  = give_credit ? w_reserved : w_reserved - 4'd1;
  wire [2:0] aw_reserved_kept   = aw_reserved + {2'd0, start};
  wire [2:0] aw_reserved_popped = start ? aw_reserved : aw_reserved - 3'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      w_reserved <= 4'd0;
      aw_reserved <= 3'd0;
    end else begin
      w_reserved <= w_pop ? w_reserved_popped : w_reserved_kept;
      aw_reserved <= aw_pop ? aw_reserved_popped : aw_reserved_kept;
    end
  end

  // --------------------------------------------------------------------------
  // Beat merge
  // --------------------------------------------------------------------------

  reg [255:0] merge_data;
  reg [31:0]  merge_strb;
  reg [17:0]  merge_tile;
  reg         merge_last;
  reg [1:0]   merge_slice;
  integer     s;

  // Credits go to one slice at a time and every slice answers a credit
  // after the same number of cycles, so at most one beat is valid.
  always @(*) begin
    merge_data = 256'd0;
    merge_strb = 32'd0;
    merge_tile = 18'd0;
    merge_last = 1'b0;
    merge_slice = 2'd0;
    for (s = 0; s < 4; s = s + 1) begin
      merge_data = merge_data | ({256{beat_valid[s]}} & beat_data[s*256 +: 256]);
      merge_strb = merge_strb | ({32{beat_valid[s]}} & beat_strb[s*32 +: 32]);
      merge_tile = merge_tile | ({18{beat_valid[s]}} & beat_tile[s*18 +: 18]);
      merge_last = merge_last | (beat_valid[s] & beat_last[s]);
      merge_slice = merge_slice | ({2{beat_valid[s]}} & s[1:0]);
    end
  end

  assign w_push      = |beat_valid;
  assign w_push_data = merge_data;
  assign w_push_strb = merge_strb;
  assign w_push_last = merge_last;

  // --------------------------------------------------------------------------
  // Burst address
  // --------------------------------------------------------------------------

  reg        first_beat;
  reg        tile_valid;
  reg [19:0] tile;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
      tile_valid <= 1'b0;
    end else begin
      if (w_push) begin
        first_beat <= merge_last;
      end
      tile_valid <= w_push & first_beat;
    end
  end

  always @(posedge clk) begin
    if (w_push & first_beat) begin
      tile <= {merge_tile, merge_slice};
    end
  end

  // FB_BASE + 256 x tile over three cycles, 8 bits at a time and then the
  // upper 16, so that no carry chain is longer than 16 bits
  reg         low_valid;
  reg  [7:0]  low_sum;
  reg         low_carry;
  reg  [39:16] low_base;
  reg  [19:8] low_tile;
  reg  [1:0]  low_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= tile_valid;
    end
  end

  always @(posedge clk) begin
    if (tile_valid) begin
      {low_carry, low_sum} <= {1'b0, fb_base[15:8]} + {1'b0, tile[7:0]};
      low_base <= fb_base[39:16];
      low_tile <= tile[19:8];
      low_id <= tile[1:0];
    end
  end

  reg         middle_valid;
  reg  [15:0] middle_sum;
  reg         middle_carry;
  reg  [39:24] middle_base;
  reg  [19:16] middle_tile;
  reg  [1:0]  middle_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= low_valid;
    end
  end

  always @(posedge clk) begin
    if (low_valid) begin
      {middle_carry, middle_sum[15:8]} <= {1'b0, low_base[23:16]} + {1'b0, low_tile[15:8]} + {8'd0, low_carry};
      middle_sum[7:0] <= low_sum;
      middle_base <= low_base[39:24];
      middle_tile <= low_tile[19:16];
      middle_id <= low_id;
    end
  end

  assign aw_push         = middle_valid;
  assign aw_push_address = {middle_base + {12'd0, middle_tile} + {15'd0, middle_carry}, middle_sum};
  assign aw_push_id      = middle_id;

  assign merge_idle = ~active & (pending == 4'd0) & (request == 4'd0) & (w_reserved == 4'd0) & (aw_reserved == 3'd0);

endmodule
