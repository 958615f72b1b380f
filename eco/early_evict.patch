diff -ruN a/rtl/fbwc_slice.v b/rtl/fbwc_slice.v
--- a/rtl/fbwc_slice.v
+++ b/rtl/fbwc_slice.v
@@ -74,7 +74,8 @@
   // Input FIFO
   // --------------------------------------------------------------------------
 
-  wire         take;
+  // take is kept for the patch of the routed base
+  (* keep *) wire take;
   wire         advance;
   wire         next_valid;
   wire [17:0]  next_tag;
@@ -107,23 +108,29 @@
   // Tags and recency
   // --------------------------------------------------------------------------
 
-  wire [RESIDENT_TILES-1:0] target;
   wire [ENTRY_BITS-1:0]     target_index;
   wire                      install;
-  wire                      target_evicting;
-  wire [RESIDENT_TILES-1:0] oldest;
   wire                      drop;
   wire [RESIDENT_TILES-1:0] drop_entry;
   wire                      write_stall;
   wire                      write_valid;
   wire                      evict_busy;
-  wire                      evict_start;
-  wire [RESIDENT_TILES-1:0] victim;
+  wire                      early_skip;
   wire [ENTRY_BITS-1:0]     victim_index;
   wire [17:0]               victim_tag;
   wire [1:0]                victim_column;
   wire                      any_valid;
 
+  // Kept nets, on which the patch of the routed base places the change
+  (* keep *) wire [RESIDENT_TILES-1:0] target;
+  (* keep *) wire [RESIDENT_TILES-1:0] changed_entry;
+  (* keep *) wire [RESIDENT_TILES-1:0] oldest;
+  (* keep *) wire [RESIDENT_TILES-1:0] victim;
+  (* keep *) wire                      evict_start;
+  (* keep *) wire                      early_start;
+  (* keep *) wire                      early_pending;
+  (* keep *) wire                      target_evicting;
+
   fbwc_slice_tags #(
     .ENTRIES    (RESIDENT_TILES),
     .ENTRY_BITS (ENTRY_BITS)
@@ -139,6 +146,7 @@
     .target          (target),
     .target_index    (target_index),
     .install         (install),
+    .changed_entry   (changed_entry),
     .target_evicting (target_evicting),
     .oldest          (oldest),
     .drop            (drop),
@@ -148,6 +156,9 @@
     .evict_busy      (evict_busy),
     .evict_all       (evict_all_in),
     .evict_start     (evict_start),
+    .early_start     (early_start),
+    .early_pending   (early_pending),
+    .early_skip      (early_skip),
     .victim          (victim),
     .victim_index    (victim_index),
     .victim_tag      (victim_tag),
@@ -155,13 +166,20 @@
     .any_valid       (any_valid)
   );
 
+  // Each entry's touch carries its own enables, so the order matrix is
+  // always enabled.
+  (* keep *) wire                      early_touch = early_start | early_skip;
+  (* keep *) wire [RESIDENT_TILES-1:0] touch_entry;
+
+  assign touch_entry = ({RESIDENT_TILES{advance}} & target) | ({RESIDENT_TILES{early_touch}} & victim);
+
   fbwc_slice_recency #(
     .ENTRIES (RESIDENT_TILES)
   ) u_recency (
     .clk         (core_clk),
     .reset       (reset),
-    .touch       (advance),
-    .touch_entry (target),
+    .touch       (1'b1),
+    .touch_entry (touch_entry),
     .drop        (drop),
     .drop_entry  (drop_entry),
     .oldest      (oldest)
@@ -197,7 +215,7 @@
     .stall          (write_stall),
     .write_valid    (write_valid),
     .install        (install),
-    .install_entry  (victim),
+    .install_entry  (changed_entry),
     .victim         (victim),
     .victim_fresh   (victim_fresh),
     .read_enable    (read_enable),
@@ -252,7 +270,7 @@
       slice_idle  <= 1'b0;
     end else begin
       qbus_credit <= advance;
-      slice_idle  <= fifo_empty & ~write_valid & ~evict_active & (~evict_all_in | ~any_valid);
+      slice_idle  <= fifo_empty & ~write_valid & ~evict_active & ~early_pending & (~evict_all_in | ~any_valid);
     end
   end
 
diff -ruN a/rtl/fbwc_slice_tags.v b/rtl/fbwc_slice_tags.v
--- a/rtl/fbwc_slice_tags.v
+++ b/rtl/fbwc_slice_tags.v
@@ -16,6 +16,7 @@
   output wire [ENTRIES-1:0]    target,
   output wire [ENTRY_BITS-1:0] target_index,
   output wire                  install,
+  output wire [ENTRIES-1:0]    changed_entry,
   output wire                  target_evicting,
   input  wire [ENTRIES-1:0]    oldest,
   output wire                  drop,
@@ -25,6 +26,9 @@
   input  wire                  evict_busy,
   input  wire                  evict_all,
   output wire                  evict_start,
+  output wire                  early_start,
+  output wire                  early_pending,
+  output wire                  early_skip,
   output wire [ENTRIES-1:0]    victim,
   output wire [ENTRY_BITS-1:0] victim_index,
   output reg  [17:0]           victim_tag,
@@ -74,6 +78,8 @@
   reg  [ENTRIES-1:0]    entry_valid;
   wire [ENTRIES*18-1:0] tags;
 
+  (* keep *) wire [ENTRIES-1:0] install_entry;
+
   genvar slot;
   generate
     for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : g_entry
@@ -82,7 +88,7 @@
 
       fbwc_clock_gate u_gate (
         .clk     (clk),
-        .enable  (install & oldest[slot]),
+        .enable  (install & install_entry[slot]),
         .scan_en (scan_en),
         .gclk    (tag_clk)
       );
@@ -123,7 +129,103 @@
     end
   end
 
-  wire [ENTRIES-1:0] flush_candidate = flush_entry & entry_valid;
+  (* keep *) wire [ENTRIES-1:0] flush_candidate = flush_entry & entry_valid;
+
+  // --------------------------------------------------------------------------
+  // Free entries
+  // --------------------------------------------------------------------------
+
+  // A new tile takes the lowest free entry. Free entries are no longer the
+  // oldest once an early eviction has freed an entry, so the recency order
+  // cannot give one.
+  (* keep *) wire [ENTRIES-1:0] lowest_free;
+  wire                          full = &entry_valid;
+  reg                           free_unordered;
+  (* keep *) wire               install_free;
+
+  // The valid bits below a slot are taken in groups of four, which the
+  // patch of the routed base builds once and shares between the slots.
+  localparam GROUPS = ENTRIES / 4;
+
+  (* keep *) wire [GROUPS-1:0] group_valid;
+  wire            [GROUPS:0]   groups_below;
+
+  assign groups_below[0] = 1'b1;
+
+  generate
+    for (slot = 0; slot < GROUPS; slot = slot + 1) begin : g_group_valid
+      assign group_valid[slot]    = &entry_valid[4*slot +: 4];
+      assign groups_below[slot+1] = groups_below[slot] & group_valid[slot];
+    end
+  endgenerate
+
+  generate
+    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : g_lowest_free
+      if (slot % 4 == 0) begin : g_first
+        assign lowest_free[slot] = ~entry_valid[slot] & groups_below[slot/4];
+      end else begin : g_next
+        assign lowest_free[slot] = ~entry_valid[slot] & groups_below[slot/4] & (&entry_valid[slot-1:slot-slot%4]);
+      end
+    end
+  endgenerate
+
+  // At most two free entries, registered off the decide path. Each group
+  // of four counts its free entries up to three (at least one, two, three),
+  // and the groups are added in turn, saturating at three.
+  (* keep *) wire [GROUPS-1:0]   group_two_free;
+  (* keep *) wire [GROUPS-1:0]   group_three_free;
+  (* keep *) wire [2*GROUPS-1:0] pair_valid;
+  (* keep *) wire [2*GROUPS-1:0] pair_any_valid;
+
+  generate
+    for (slot = 0; slot < 2*GROUPS; slot = slot + 1) begin : g_pair
+      assign pair_valid[slot]     = entry_valid[2*slot] & entry_valid[2*slot+1];
+      assign pair_any_valid[slot] = entry_valid[2*slot] | entry_valid[2*slot+1];
+    end
+    for (slot = 0; slot < GROUPS; slot = slot + 1) begin : g_group_free
+      assign group_two_free[slot]   = ~((pair_valid[2*slot] & pair_any_valid[2*slot+1]) | (pair_valid[2*slot+1] & pair_any_valid[2*slot]));
+      assign group_three_free[slot] = ~(pair_valid[2*slot] | pair_valid[2*slot+1] | (pair_any_valid[2*slot] & pair_any_valid[2*slot+1]));
+    end
+  endgenerate
+
+  function few_free;
+    input [GROUPS-1:0] one;
+    input [GROUPS-1:0] two;
+    input [GROUPS-1:0] three;
+    reg   [2:0]        count;
+    integer group;
+    begin
+      count = 3'b000;
+      for (group = 0; group < GROUPS; group = group + 1) begin
+        count = {count[2] | three[group] | (count[1] & one[group]) | (count[0] & two[group]),
+                 count[1] | two[group] | (count[0] & one[group]),
+                 count[0] | one[group]};
+      end
+      few_free = ~count[2];
+    end
+  endfunction
+
+  reg early_armed;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      early_armed <= 1'b0;
+    end else begin
+      early_armed <= few_free(~group_valid, group_two_free, group_three_free);
+    end
+  end
+
+  // Until the first drop or early eviction after a reset, entries fill in
+  // index order and every free entry is older than every resident one, so
+  // the oldest entry is the lowest free one. The recency choice is kept
+  // there, which leaves revision B's logic in place while the flag is low.
+  always @(posedge clk) begin
+    if (reset) begin
+      free_unordered <= 1'b0;
+    end else if (drop | early_start | early_skip) begin
+      free_unordered <= 1'b1;
+    end
+  end
 
   // --------------------------------------------------------------------------
   // Match stage
@@ -140,10 +242,16 @@
   // The decide stage may retag or drop an entry on the same edge that this
   // quad moves on, which its match cannot see. The victim is known early
   // (recency or flush choice), so its hit and a same-tag flag are carried
-  // along to correct the match one cycle later.
-  wire match_hit        = |match_hits;
-  wire match_same_tag   = (match_tag == decide_tag);
-  wire match_victim_hit = |(match_hits & victim);
+  // along to correct the match one cycle later. An install into a free
+  // entry changes no resident tile, so it cancels no hit.
+  (* keep *) wire match_hit = |match_hits;
+  wire            match_same_tag   = (match_tag == decide_tag);
+  wire            match_victim_any = |(match_hits & victim);
+  wire            match_victim_hit = match_victim_any & ~install_free;
+
+  // Revision B's victim hit, which the routed slice computes already. With
+  // a quad in the decide stage it is the hit on the oldest entry.
+  (* keep *) wire match_oldest_hit = |(match_hits & (decide_valid ? oldest : flush_candidate));
 
   // --------------------------------------------------------------------------
   // Decide stage
@@ -154,13 +262,14 @@
   wire changed_same = prior_change & prior_install & decide_same_tag;
 
   wire               hit  = (decide_hit & ~changed_hit) | changed_same;
-  wire [ENTRIES-1:0] hits = (decide_hits & {ENTRIES{~changed_hit}}) | (prior_entry & {ENTRIES{changed_same}});
+  (* keep *) wire [ENTRIES-1:0] hits = (decide_hits & {ENTRIES{~changed_hit}}) | (prior_entry & {ENTRIES{changed_same}});
 
   // A miss with every entry valid needs the eviction buffer.
-  wire full = &entry_valid;
+  assign advance       = decide_valid & ~write_stall & (hit | ~full | ~evict_busy);
+  assign install       = advance & ~hit;
+  (* keep *) wire install_oldest = full | ~free_unordered;
 
-  assign advance = decide_valid & ~write_stall & (hit | ~full | ~evict_busy);
-  assign install = advance & ~hit;
+  assign install_entry = install_oldest ? oldest : lowest_free;
 
   // Flush evictions wait for empty decide and write stages, so that no
   // quad moves to or writes the flushed entry on the same edge.
@@ -169,14 +278,60 @@
   assign drop       = flush_start;
   assign drop_entry = flush_candidate;
 
+  // Early eviction of the least recently written tile. The recency order
+  // makes the freed entry the newest rather than the oldest, so that the
+  // oldest entry stays a resident tile for the next early eviction. It is
+  // held off while the oldest entry is itself free.
+  //
+  // The start is decided one cycle ahead and registered, because the hit on
+  // the oldest entry arrives too late for the recency and eviction enables.
+  // The decision needs no quad or a hit on another entry in the decide
+  // stage, and no quad or such a hit behind a quad in the match stage, so
+  // that nothing is installed, dropped or evicted on its edge. The oldest
+  // entry, its tile and the idle eviction buffer then stay as they are, and
+  // the quad in the decide stage on the start edge is a hit on another
+  // entry.
+  (* keep *) wire oldest_valid = |(oldest & entry_valid);
+  (* keep *) wire decide_clear = ~decide_valid | (hit & ~|(hits & oldest));
+  wire            match_clear  = ~match_valid | (decide_valid & match_hit & ~match_oldest_hit);
+  reg             early_go;
+  reg             early_hold;
+
+  // A cycle in which the stages block the decision stops the match stage
+  // from taking a quad in the next one. Both stages then drain, so that no
+  // stream of quads can hold the eviction off for more than three cycles.
+  always @(posedge clk) begin
+    if (reset) begin
+      early_go   <= 1'b0;
+      early_hold <= 1'b0;
+    end else begin
+      early_go   <= early_pending & ~early_go & oldest_valid & ~evict_busy & decide_clear & match_clear;
+      early_hold <= early_pending & ~early_go & oldest_valid & ~evict_busy & ~(decide_clear & match_clear);
+    end
+  end
+
+  // The decide stage term always holds after a decision. It keeps an
+  // install and an early start apart in the logic, which the patch of the
+  // routed base then leaves as revision B's.
+  assign early_pending = early_armed & ~evict_all;
+  assign early_start   = early_pending & early_go & (~decide_valid | (decide_hit & ~prior_change));
+
+  // A free entry that is the oldest, as after a reset or a flush, is made
+  // the newest, so that the oldest entry soon holds a tile and the early
+  // eviction starts at two free entries there too. An install or hit on
+  // the same edge is made newest along with it.
+  assign early_skip = early_pending & ~oldest_valid;
+
   // target and victim
-  assign target       = hit ? hits : oldest;
-  assign target_index = hit ? encode(hits) : encode(oldest);
+  assign target       = hit ? hits : install_entry;
+  assign target_index = hit ? encode(hits) : encode(install_entry);
 
-  assign victim        = decide_valid ? oldest : flush_candidate;
+  (* keep *) wire victim_recent = decide_valid | early_pending;
+
+  assign victim        = victim_recent ? oldest : flush_candidate;
   assign victim_index  = encode(victim);
   assign victim_column = decide_valid ? decide_column : 2'd0;
-  assign evict_start   = (install & full) | flush_start;
+  assign evict_start   = (install & full) | flush_start | early_start;
 
   // Entry under eviction, for the write stage scoreboard. A retag makes
   // the target itself the entry under eviction.
@@ -188,7 +343,21 @@
     end
   end
 
-  assign target_evicting = (install & full) | (|(target & evicting));
+  // evicting keeps the last victim after its reads end. An early eviction
+  // starts only then, and never on the entry being written, so a match on
+  // its edge is stale and would stall the quad behind the new reads.
+  (* keep *) wire evicting_match = |(target & evicting);
+
+  assign target_evicting = (install & full) | (evicting_match & ~early_start);
+
+  // Entry changed on this edge. An install takes the lowest free entry
+  // once the fill order is lost, and else the oldest entry, which is then
+  // the victim, as a drop or an early eviction is. The select leaves the
+  // install itself out, so that the late advance stays off the entry
+  // buses, and a flush drop needs an empty decide stage.
+  assign install_free = ~full & free_unordered & (decide_valid | ~evict_all) & ~early_start;
+
+  assign changed_entry = install_free ? lowest_free : victim;
 
   always @(*) begin
     victim_tag = 18'd0;
@@ -203,14 +372,15 @@
 
   wire match_advance = match_valid & (~decide_valid | advance);
   wire match_load    = ~match_valid | match_advance;
+  wire next_open     = next_valid & ~early_hold;
 
-  assign take = match_load & next_valid;
+  assign take = match_load & next_open;
 
   always @(posedge clk) begin
     if (reset) begin
       match_valid <= 1'b0;
     end else if (match_load) begin
-      match_valid <= next_valid;
+      match_valid <= next_open;
     end
   end
 
@@ -241,9 +411,9 @@
       decide_hit        <= match_hit;
       decide_same_tag   <= match_same_tag;
       decide_victim_hit <= match_victim_hit;
-      prior_change      <= install | flush_start;
+      prior_change      <= install | flush_start | early_start;
       prior_install     <= install;
-      prior_entry       <= victim;
+      prior_entry       <= changed_entry;
     end else if (decide_valid) begin
       decide_hits       <= hits;
       decide_hit        <= hit;
@@ -252,11 +422,13 @@
   end
 
   // valid bits
+  (* keep *) wire [ENTRIES-1:0] entry_drop = ({ENTRIES{flush_start}} & flush_candidate) | ({ENTRIES{early_start}} & oldest);
+
   always @(posedge clk) begin
     if (reset) begin
       entry_valid <= {ENTRIES{1'b0}};
     end else begin
-      entry_valid <= (entry_valid | ({ENTRIES{install}} & oldest)) & ~({ENTRIES{flush_start}} & flush_candidate);
+      entry_valid <= (entry_valid | ({ENTRIES{install}} & install_entry)) & ~entry_drop;
     end
   end
 
