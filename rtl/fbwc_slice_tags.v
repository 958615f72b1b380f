// ==========================================================================
// fbwc_slice_tags.v : tag array, match and decide stages
// ==========================================================================
module fbwc_slice_tags #(
  parameter ENTRIES    = 32,
  parameter ENTRY_BITS = 5
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  scan_en,
  input  wire                  next_valid,
  input  wire [17:0]           next_tag,
  input  wire [1:0]            next_column,
  output wire                  take,
  output wire                  advance,
  output wire [ENTRIES-1:0]    target,
  output wire [ENTRY_BITS-1:0] target_index,
  output wire                  install,
  output wire                  target_evicting,
  input  wire [ENTRIES-1:0]    oldest,
  output wire                  drop,
  output wire [ENTRIES-1:0]    drop_entry,
  input  wire                  write_stall,
  input  wire                  write_valid,
  input  wire                  evict_busy,
  input  wire                  evict_all,
  output wire                  evict_start,
  output wire [ENTRIES-1:0]    victim,
  output wire [ENTRY_BITS-1:0] victim_index,
  output reg  [17:0]           victim_tag,
  output wire [1:0]            victim_column,
  output wire                  any_valid
);

  function [ENTRY_BITS-1:0] encode;
    input [ENTRIES-1:0] onehot;
    integer position;
    begin
      encode = {ENTRY_BITS{1'b0}};
      for (position = 0; position < ENTRIES; position = position + 1) begin
        if (onehot[position]) begin
          encode = encode | position[ENTRY_BITS-1:0];
        end
      end
    end
  endfunction

  integer match_entry;
  integer victim_entry;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  reg               match_valid;
  reg [17:0]        match_tag;
  reg [1:0]         match_column;

  reg               decide_valid;
  reg [17:0]        decide_tag;
  reg [1:0]         decide_column;
  reg [ENTRIES-1:0] decide_hits;
  reg               decide_hit;
  reg               decide_same_tag;
  reg               decide_victim_hit;
  reg               prior_change;
  reg               prior_install;
  reg [ENTRIES-1:0] prior_entry;

  // --------------------------------------------------------------------------
  // Tag array
  // --------------------------------------------------------------------------

  reg  [ENTRIES-1:0]    entry_valid;
  wire [ENTRIES*18-1:0] tags;

  genvar slot;
  generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : g_entry
      wire       tag_clk;
      reg [17:0] tag;

      fbwc_clock_gate u_gate (
        .clk     (clk),
        .enable  (install & oldest[slot]),
        .scan_en (scan_en),
        .gclk    (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag <= decide_tag;
      end

      assign tags[slot*18 +: 18] = tag;
    end
  endgenerate

  assign any_valid = |entry_valid;

  // --------------------------------------------------------------------------
  // Flush choice
  // --------------------------------------------------------------------------

  // The lowest valid entry is registered off the decide path. It can only
  // go stale on the edge of a drop, and the next drop waits for the whole
  // eviction, so the mask with entry_valid below is a guard only.
  wire [ENTRIES-1:0] lowest_valid;
  reg  [ENTRIES-1:0] flush_entry;

  assign lowest_valid[0] = entry_valid[0];

  generate
    for (slot = 1; slot < ENTRIES; slot = slot + 1) begin : g_lowest
      assign lowest_valid[slot] = entry_valid[slot] & ~|entry_valid[slot-1:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      flush_entry <= {ENTRIES{1'b0}};
    end else begin
      flush_entry <= lowest_valid;
    end
  end

  wire [ENTRIES-1:0] flush_candidate = flush_entry & entry_valid;

  // --------------------------------------------------------------------------
  // Match stage
  // --------------------------------------------------------------------------

  reg [ENTRIES-1:0] match_hits;

  always @(*) begin
    for (match_entry = 0; match_entry < ENTRIES; match_entry = match_entry + 1) begin
      match_hits[match_entry] = entry_valid[match_entry] & (tags[match_entry*18 +: 18] == match_tag);
    end
  end

  // The decide stage may retag or drop an entry on the same edge that this
  // quad moves on, which its match cannot see. The victim is known early
  // (recency or flush choice), so its hit and a same-tag flag are carried
  // along to correct the match one cycle later.
  wire match_hit        = |match_hits;
  wire match_same_tag   = (match_tag == decide_tag);
  wire match_victim_hit = |(match_hits & victim);

  // --------------------------------------------------------------------------
  // Decide stage
  // --------------------------------------------------------------------------

  // match correction
  wire changed_hit  = prior_change & decide_victim_hit;
  wire changed_same = prior_change & prior_install & decide_same_tag;

  wire               hit  = (decide_hit & ~changed_hit) | changed_same;
  wire [ENTRIES-1:0] hits = (decide_hits & {ENTRIES{~changed_hit}}) | (prior_entry & {ENTRIES{changed_same}});

  // A miss with every entry valid needs the eviction buffer.
  wire full = &entry_valid;

  assign advance = decide_valid & ~write_stall & (hit | ~full | ~evict_busy);
  assign install = advance & ~hit;

  // Flush evictions wait for empty decide and write stages, so that no
  // quad moves to or writes the flushed entry on the same edge.
  wire flush_start = evict_all & ~decide_valid & ~write_valid & ~evict_busy & (|flush_candidate);

  assign drop       = flush_start;
  assign drop_entry = flush_candidate;

  // target and victim
  assign target       = hit ? hits : oldest;
  assign target_index = hit ? encode(hits) : encode(oldest);

  assign victim        = decide_valid ? oldest : flush_candidate;
  assign victim_index  = encode(victim);
  assign victim_column = decide_valid ? decide_column : 2'd0;
  assign evict_start   = (install & full) | flush_start;

  // Entry under eviction, for the write stage scoreboard. A retag makes
  // the target itself the entry under eviction.
  reg [ENTRIES-1:0] evicting;

  always @(posedge clk) begin
    if (evict_start) begin
      evicting <= victim;
    end
  end

  assign target_evicting = (install & full) | (|(target & evicting));

  always @(*) begin
    victim_tag = 18'd0;
    for (victim_entry = 0; victim_entry < ENTRIES; victim_entry = victim_entry + 1) begin
      victim_tag = victim_tag | ({18{victim[victim_entry]}} & tags[victim_entry*18 +: 18]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  wire match_advance = match_valid & (~decide_valid | advance);
  wire match_load    = ~match_valid | match_advance;

  assign take = match_load & next_valid;

  always @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else if (match_load) begin
      match_valid <= next_valid;
    end
  end

  always @(posedge clk) begin
    if (match_load) begin
      match_tag    <= next_tag;
      match_column <= next_column;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else if (match_advance) begin
      decide_valid <= 1'b1;
    end else if (advance) begin
      decide_valid <= 1'b0;
    end
  end

  // A stalled quad keeps its corrected match. No tag changes while it waits,
  // because drops need an empty decide stage.
  always @(posedge clk) begin
    if (match_advance) begin
      decide_tag        <= match_tag;
      decide_column     <= match_column;
      decide_hits       <= match_hits;
      decide_hit        <= match_hit;
      decide_same_tag   <= match_same_tag;
      decide_victim_hit <= match_victim_hit;
      prior_change      <= install | flush_start;
      prior_install     <= install;
      prior_entry       <= victim;
    end else if (decide_valid) begin
      decide_hits       <= hits;
      decide_hit        <= hit;
      prior_change      <= 1'b0;
    end
  end

  // valid bits
  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= {ENTRIES{1'b0}};
    end else begin
      entry_valid <= (entry_valid | ({ENTRIES{install}} & oldest)) & ~({ENTRIES{flush_start}} & flush_candidate);
    end
  end

endmodule
