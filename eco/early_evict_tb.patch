--- a/tb/fbwc_tb.sv
+++ b/tb/fbwc_tb.sv
@@ -683,6 +683,10 @@
   // ==========================================================================
   // Resident tiles: four quads a cycle
   // ==========================================================================
+  // A slice starts an early eviction once at most two of its 24 entries are
+  // free, so only 21 tiles stay resident without being evicted.
+  localparam int RESIDENT_LIMIT = 21;
+
   task automatic run_resident();
     int tiles [4][$];
     int keys [4][$];
@@ -692,7 +696,7 @@
     longint quads_end;
     real rate;
     int alias_pair;
-    localparam int TILES_PER_SLICE = 24;
+    localparam int TILES_PER_SLICE = RESIDENT_LIMIT;
     localparam int WARMUP = 300;
     localparam int WINDOW = 2000;
 
@@ -808,6 +812,8 @@
     real rate;
     longint beats;
     longint stalls;
+    int first_burst;
+    int evictions [int];
 
     configure();
     axi_always_ready(4, 20);
@@ -815,6 +821,7 @@
     u_source.urgent_random = 1'b0;
 
     base = int'(rng.range(20'hFFFFF - 4 * GROUPS)) & ~3;
+    first_burst = u_scoreboard.burst_tiles.size();
     // Groups of four tiles, one per slice. Quad i of a group goes to slice
     // i mod 4, and consecutive quads of a slice go to different ports.
     for (int group = 0; group < GROUPS; group++) begin
@@ -863,6 +870,25 @@
     pin_flush();
     check_counters("after flush");
 
+    // A tile takes all its quads before the next tile of its slice starts
+    // and is never written again, so the least recently written tile is
+    // always a finished one and every tile leaves in exactly one burst.
+    for (int i = first_burst; i < u_scoreboard.burst_tiles.size(); i++) begin
+      int tile;
+      tile = u_scoreboard.burst_tiles[i];
+      if (tile >= base && tile < base + 4 * GROUPS) evictions[tile] = evictions.exists(tile) ? evictions[tile] + 1 : 1;
+    end
+    begin
+      int repeated;
+      repeated = 0;
+      foreach (evictions[tile]) if (evictions[tile] != 1) repeated++;
+      $display("uniform tiles: %0d evicted, %0d of them more than once", evictions.size(), repeated);
+      if (evictions.size() != 4 * GROUPS || repeated != 0) begin
+        fail($sformatf("uniform workload: %0d of %0d tiles evicted, %0d more than once; each must leave in one burst",
+                       evictions.size(), 4 * GROUPS, repeated));
+      end
+    end
+
     axi_always_ready(1, 6);
     for (int slice = 0; slice < 4; slice++) tile_changes(slice);
     cycles(100);
@@ -1576,7 +1602,7 @@
     clear_counters();
     axi_always_ready(1, 6);
     for (int slice = 0; slice < 4; slice++) begin
-      for (int i = 0; i < 24; i++) tiles[slice].push_back(new_tile(slice));
+      for (int i = 0; i < RESIDENT_LIMIT; i++) tiles[slice].push_back(new_tile(slice));
       foreach (tiles[slice][i]) begin
         send((slice + i) % 4, make_quad(tiles[slice][i], 0, 0, 16'hFFFF));
         for (int position = 0; position < 16; position++) keys[slice].push_back((tiles[slice][i] << 4) | position);
@@ -1872,6 +1898,9 @@
 
     attribute_change();
     lrw_order(3);
+    early_stream(1'b0);
+    early_stream(1'b1);
+    early_after_fill();
     check_counters("axi");
   endtask
 
@@ -1955,6 +1984,177 @@
       steps++;
     end
     if (capacity < 0) fail("no eviction after 140 tiles written to one slice");
+    if (capacity >= 0 && capacity != RESIDENT_LIMIT) begin
+      fail($sformatf("slice %0d started its first eviction with %0d tiles resident, expected %0d (two entries free)", slice,
+                     capacity + 1, RESIDENT_LIMIT + 1));
+    end
+    pin_flush();
+  endtask
+
+  // ==========================================================================
+  // Early eviction
+  // ==========================================================================
+  typedef int tile_list [$];
+
+  // Tiles of one slice with distinct folded tags, so that the arrival
+  // compare delays none of their quads
+  function automatic tile_list distinct_folds(input int slice, input int count);
+    int tiles [$];
+    bit folds [int];
+    while (tiles.size() < count) begin
+      int tile;
+      tile = new_tile(slice);
+      if (folds.exists(maker.signature(tile))) continue;
+      folds[maker.signature(tile)] = 1'b1;
+      tiles.push_back(tile);
+    end
+    return tiles;
+  endfunction
+
+  // Bursts since mark against the expected tiles of each slice, in order
+  function automatic void expect_evictions(input int mark, input int expected [4][$], input string what);
+    int seen [4][$];
+    for (int i = mark; i < u_scoreboard.burst_tiles.size(); i++) begin
+      seen[u_scoreboard.burst_tiles[i] & 3].push_back(u_scoreboard.burst_tiles[i]);
+    end
+    for (int slice = 0; slice < 4; slice++) begin
+      string evicted;
+      string wanted;
+      bit same;
+      same = seen[slice].size() == expected[slice].size();
+      foreach (expected[slice][i]) if (same && seen[slice][i] != expected[slice][i]) same = 1'b0;
+      if (same) continue;
+      evicted = seen[slice].size() > 0 ? "" : " nothing";
+      foreach (seen[slice][i]) evicted = {evicted, $sformatf(" 0x%05h", seen[slice][i])};
+      wanted = expected[slice].size() > 0 ? "" : " nothing";
+      foreach (expected[slice][i]) wanted = {wanted, $sformatf(" 0x%05h", expected[slice][i])};
+      fail($sformatf("%s: slice %0d evicted%s, expected%s", what, slice, evicted, wanted));
+    end
+  endfunction
+
+  // Every slice holds 21 tiles, and a 22nd opens a stream of one quad a
+  // cycle into each. An early eviction is decided only in a cycle in which
+  // the decide stage holds no quad that writes the least recently written
+  // tile. With oldest_first 0 the stream writes every tile but the oldest,
+  // which must then leave while the stream still runs, and no other tile
+  // may leave. With oldest_first 1 every quad writes the least recently
+  // written tile, so no tile may leave until the stream ends, and then only
+  // the one written longest ago.
+  task automatic early_stream(input bit oldest_first);
+    localparam int ROUNDS_LEFT = 100;
+    int tiles [4][$];
+    int stream [4][$];
+    int during [4][$];
+    int after [4][$];
+    int mark;
+    bit urgent_random;
+    string what;
+
+    what = oldest_first ? "stream of oldest tiles" : "stream beside the oldest tile";
+    axi_always_ready(1, 4);
+    urgent_random = u_source.urgent_random;
+    u_source.urgent_random = 1'b0;
+    u_source.urgent_fixed = '0;
+    pin_flush();
+
+    // Fill, oldest tile first
+    for (int slice = 0; slice < 4; slice++) begin
+      tiles[slice] = distinct_folds(slice, RESIDENT_LIMIT + 1);
+      for (int i = 0; i < RESIDENT_LIMIT; i++) send(slice, make_quad(tiles[slice][i], 0, 0, random_mask()));
+    end
+    wait_sent();
+    cycles(50);
+    mark = u_scoreboard.burst_tiles.size();
+
+    // Keys of the stream, each once. The 22nd tile comes first.
+    for (int slice = 0; slice < 4; slice++) begin
+      int keys [$];
+      int order [$];
+      order = tiles[slice];
+      order.push_front(order.pop_back());
+      keys.push_back(order[0] << 4);
+      if (oldest_first) begin
+        for (int position = 1; position < 16; position++) begin
+          foreach (order[i]) keys.push_back((order[i] << 4) | position);
+        end
+        during[slice] = '{};
+        after[slice] = '{order[0]};
+      end else begin
+        int others [$];
+        for (int i = 1; i < RESIDENT_LIMIT; i++) begin
+          for (int position = 0; position < 16; position++) others.push_back((tiles[slice][i] << 4) | position);
+        end
+        rng.shuffle(others);
+        keys = {keys, others};
+        during[slice] = '{tiles[slice][0]};
+        after[slice] = during[slice];
+      end
+      stream[slice] = keys;
+    end
+
+    // Each port feeds its own slice, which keeps the order of the stream.
+    for (int slice = 0; slice < 4; slice++) begin
+      foreach (stream[slice][i]) begin
+        int key;
+        key = stream[slice][i];
+        send(slice, make_quad(key >> 4, key & 3, (key >> 2) & 3, random_mask()));
+      end
+    end
+
+    while (u_source.total_depth() > 4 * ROUNDS_LEFT) @(negedge core_clk);
+    expect_evictions(mark, during, {what, ", while it runs"});
+
+    wait_sent();
+    cycles(100);
+    expect_evictions(mark, after, {what, ", once it ends"});
+    pin_flush();
+    u_source.urgent_random = urgent_random;
+  endtask
+
+  // Three new tiles in a row fill all 24 entries of every slice, since a
+  // tile installed in the decide stage holds the early eviction off. The
+  // slice must then evict its three least recently written tiles, oldest
+  // first, and keep 21. A new tile takes the lowest free entry, so tile i
+  // of the fill sits in entry i. Each slice writes its tiles again with a
+  // different one left out, which is then the first to leave, so that the
+  // free entries after each eviction lie elsewhere in each slice.
+  task automatic early_after_fill();
+    int first_out [4] = '{14, 5, 10, 19};
+    int tiles [4][$];
+    int expected [4][$];
+    int mark;
+
+    axi_always_ready(1, 4);
+    pin_flush();
+
+    // Fill
+    for (int slice = 0; slice < 4; slice++) begin
+      tiles[slice] = distinct_folds(slice, RESIDENT_LIMIT + 3);
+      for (int i = 0; i < RESIDENT_LIMIT; i++) send(slice, make_quad(tiles[slice][i], 0, 0, random_mask()));
+    end
+    wait_sent();
+    cycles(50);
+
+    // Write order
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int i = 0; i < RESIDENT_LIMIT; i++) begin
+        if (i != first_out[slice]) send(slice, make_quad(tiles[slice][i], 1, 1, random_mask()));
+      end
+      expected[slice] = '{tiles[slice][first_out[slice]], tiles[slice][0], tiles[slice][1]};
+    end
+    wait_sent();
+    cycles(50);
+    mark = u_scoreboard.burst_tiles.size();
+
+    // Three new tiles
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int i = RESIDENT_LIMIT; i < RESIDENT_LIMIT + 3; i++) begin
+        send(slice, make_quad(tiles[slice][i], 0, 0, random_mask()));
+      end
+    end
+    wait_sent();
+    cycles(300);
+    expect_evictions(mark, expected, "three new tiles into 21");
     pin_flush();
   endtask
 
