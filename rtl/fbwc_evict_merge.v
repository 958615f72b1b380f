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
  wire continue_   = active & w_room;
  wire give_credit = start | continue_;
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
      end else if (continue_) begin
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
  // queue full.
  always @(posedge clk) begin
    if (!rst_n) begin
      w_reserved <= 4'd0;
      aw_reserved <= 3'd0;
    end else begin
      w_reserved <= w_reserved + {3'd0, give_credit} - {3'd0, w_pop};
      aw_reserved <= aw_reserved + {2'd0, start} - {2'd0, aw_pop};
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

  // credits go to one slice at a time, so at most one beat is valid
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

  // FB_BASE + 256 x tile over two cycles, low 16 bits first, so that no
  // carry chain is longer than 16 bits
  reg        sum_valid;
  reg [15:0] sum_low;
  reg        sum_carry;
  reg [39:24] sum_base_high;
  reg [3:0]  sum_tile_high;
  reg [1:0]  sum_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tile_valid;
    end
  end

  always @(posedge clk) begin
    if (tile_valid) begin
      {sum_carry, sum_low} <= {1'b0, fb_base[23:8]} + {1'b0, tile[15:0]};
      sum_base_high <= fb_base[39:24];
      sum_tile_high <= tile[19:16];
      sum_id <= tile[1:0];
    end
  end

  assign aw_push         = sum_valid;
  assign aw_push_address = {sum_base_high + {12'd0, sum_tile_high} + {15'd0, sum_carry}, sum_low};
  assign aw_push_id      = sum_id;

  assign merge_idle = ~active & (pending == 4'd0) & (request == 4'd0) & (w_reserved == 4'd0) & (aw_reserved == 3'd0);

endmodule
