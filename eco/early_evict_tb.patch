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
@@ -1955,6 +1981,10 @@
       steps++;
     end
     if (capacity < 0) fail("no eviction after 140 tiles written to one slice");
+    if (capacity >= 0 && capacity != RESIDENT_LIMIT) begin
+      fail($sformatf("slice %0d started its first eviction with %0d tiles resident, expected %0d (two entries free)", slice,
+                     capacity + 1, RESIDENT_LIMIT + 1));
+    end
     pin_flush();
   endtask
 
