--- a/tb/fbwc_tb.sv
+++ b/tb/fbwc_tb.sv
@@ -713,12 +713,16 @@
   // ==========================================================================
   // Resident tiles: four quads a cycle
   // ==========================================================================
+  // A slice starts an early eviction once at most two of its 24 entries are
+  // free, so only 21 tiles stay resident without being evicted.
+  localparam int RESIDENT_LIMIT = 21;
+
   // Every port writes tiles of its own, so no pixel key is shared between
   // ports and no quad may wait. With +shared=1, 0.4% of the quads repeat the
   // pixel key that another port transferred at the previous edge, which is
   // legal but makes the quad wait. The rate is then printed with no limit.
   task automatic run_resident();
-    localparam int TILES_PER_SLICE = 24;
+    localparam int TILES_PER_SLICE = RESIDENT_LIMIT;
     localparam int WARMUP = 1000;
     localparam int SEGMENT = 1000;
     fbwc_resident_feed feed;
@@ -825,6 +829,8 @@
     longint beats;
     longint stalls;
     int window;
+    int first_burst;
+    int evictions [int];
 
     configure();
     axi_always_ready(5, 30);
@@ -833,6 +839,7 @@
     window = uniform_window;
 
     feed = new(rng.split(), maker);
+    first_burst = u_scoreboard.burst_tiles.size();
     @(negedge core_clk);
     u_source.feed = feed;
     repeat (WARMUP) @(negedge core_clk);
@@ -878,6 +885,32 @@
     pin_flush();
     check_counters("after flush");
 
+    // A finished tile is never written again, and the open tiles of a slice
+    // are written far more recently than any finished one, so the least
+    // recently written tile is always a finished one and every tile leaves
+    // in exactly one burst.
+    foreach (feed.tiles[i]) evictions[feed.tiles[i]] = 0;
+    for (int i = first_burst; i < u_scoreboard.burst_tiles.size(); i++) begin
+      int tile;
+      tile = u_scoreboard.burst_tiles[i];
+      if (evictions.exists(tile)) evictions[tile]++;
+    end
+    begin
+      int once;
+      int repeated;
+      once = 0;
+      repeated = 0;
+      foreach (evictions[tile]) begin
+        if (evictions[tile] == 1) once++;
+        if (evictions[tile] > 1) repeated++;
+      end
+      $display("uniform tiles: %0d of %0d evicted once, %0d more than once", once, evictions.size(), repeated);
+      if (once != evictions.size()) begin
+        fail($sformatf("uniform workload: %0d of %0d tiles evicted once, %0d more than once; each must leave in one burst",
+                       once, evictions.size(), repeated));
+      end
+    end
+
     axi_always_ready(1, 6);
     for (int slice = 0; slice < 4; slice++) tile_changes(slice);
     cycles(100);
@@ -1643,7 +1676,7 @@
     clear_counters();
     axi_always_ready(1, 6);
     for (int slice = 0; slice < 4; slice++) begin
-      for (int i = 0; i < 24; i++) tiles[slice].push_back(new_tile(slice));
+      for (int i = 0; i < RESIDENT_LIMIT; i++) tiles[slice].push_back(new_tile(slice));
       foreach (tiles[slice][i]) begin
         send((slice + i) % 4, make_quad(tiles[slice][i], 0, 0, 16'hFFFF));
         for (int position = 0; position < 16; position++) keys[slice].push_back((tiles[slice][i] << 4) | position);
@@ -1939,6 +1972,9 @@
 
     attribute_change();
     lrw_order(3);
+    early_stream();
+    early_lrw_start(int'(rng.range(3)), int'(rng.range(3)));
+    early_after_fill();
     check_counters("axi");
   endtask
 
@@ -2022,6 +2058,256 @@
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
+  // cycle into each that writes every tile but the oldest. The oldest must
+  // then leave while the stream still runs, and no other tile may leave.
+  task automatic early_stream();
+    localparam int ROUNDS_LEFT = 100;
+    int tiles [4][$];
+    int stream [4][$];
+    int expected [4][$];
+    int mark;
+    bit urgent_random;
+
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
+      int others [$];
+      for (int i = 1; i < RESIDENT_LIMIT; i++) begin
+        for (int position = 0; position < 16; position++) others.push_back((tiles[slice][i] << 4) | position);
+      end
+      rng.shuffle(others);
+      stream[slice] = {tiles[slice][RESIDENT_LIMIT] << 4, others};
+      expected[slice] = '{tiles[slice][0]};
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
+    expect_evictions(mark, expected, "stream beside the oldest tile, while it runs");
+
+    wait_sent();
+    cycles(100);
+    expect_evictions(mark, expected, "stream beside the oldest tile, once it ends");
+    pin_flush();
+    u_source.urgent_random = urgent_random;
+  endtask
+
+  // One slice holds 21 tiles, and the first quad of a stream on one port
+  // installs a 22nd, which leaves two entries free with the eviction buffer
+  // idle. The early eviction is decided in the next cycle in which no tile
+  // is installed and starts one cycle later, so its first AW or W beat
+  // follows the install by the same number of cycles whatever the stream
+  // writes. The reference stream never writes the least recently written
+  // tile, and the stream under test writes it with every quad. EARLY_SLACK
+  // gives the few cycles in which a quad of that tile may hold the start
+  // while the match and decide stages drain.
+  localparam int EARLY_SLACK = 4;
+  localparam int EARLY_WAIT = 400;
+
+  task automatic early_lrw_start(input int slice, input int port);
+    int lag;
+    bit urgent_random;
+    urgent_random = u_source.urgent_random;
+    u_source.urgent_random = 1'b0;
+    u_source.urgent_fixed = '0;
+    lag = 0;
+    for (int spacing = 1; spacing <= 2; spacing++) begin
+      int reference;
+      int delay;
+      int bursts;
+      early_start_delay(slice, port, 1'b0, spacing, reference, bursts);
+      early_start_delay(slice, port, 1'b1, spacing, delay, bursts);
+      $display("early start at slice %0d, a quad every %0d cycles: first beat %0d cycles after the install beside the oldest tile, %0d on the oldest tiles (%0d bursts)",
+               slice, spacing, reference, delay, bursts);
+      if (reference < 0) begin
+        fail($sformatf("slice %0d: no early eviction within %0d cycles of the 22nd tile", slice, EARLY_WAIT));
+      end else if (delay < 0) begin
+        fail($sformatf("slice %0d: no early eviction within %0d cycles under a stream of the least recently written tile, a quad every %0d cycles",
+                       slice, EARLY_WAIT, spacing));
+        lag = EARLY_WAIT;
+      end else begin
+        if (delay > reference + EARLY_SLACK) begin
+          fail($sformatf("slice %0d: a stream of the least recently written tile, a quad every %0d cycles, delays the early eviction to %0d cycles, against %0d",
+                         slice, spacing, delay, reference));
+        end
+        if (delay - reference > lag) lag = delay - reference;
+      end
+    end
+    $display("FIGURE early_start_lag_cycles %0d", lag);
+    u_source.urgent_random = urgent_random;
+  endtask
+
+  // Cycles from the edge that transfers the 22nd tile's first quad to the
+  // first AW or W handshake, or -1 for none in EARLY_WAIT cycles. The
+  // stream runs four times over the working set, and then the slice must
+  // keep three entries free.
+  task automatic early_start_delay(input int slice, input int port, input bit oldest, input int spacing, output int delay,
+                                   output int bursts);
+    int tiles [$];
+    int keys [$];
+    int mark;
+    axi_always_ready(1, 4);
+    pin_flush();
+    tiles = distinct_folds(slice, RESIDENT_LIMIT + 1);
+    for (int i = 0; i < RESIDENT_LIMIT; i++) send(port, make_quad(tiles[i], 0, 0, random_mask()));
+    wait_sent();
+    cycles(50);
+    mark = u_scoreboard.burst_tiles.size();
+
+    keys.push_back(tiles[RESIDENT_LIMIT] << 4);
+    for (int round = 0; round < 4; round++) begin
+      for (int i = 0; i <= RESIDENT_LIMIT; i++) begin
+        int index;
+        index = oldest ? i : 1 + int'(rng.range(RESIDENT_LIMIT - 1));
+        keys.push_back((tiles[index] << 4) | int'(rng.range(15)));
+      end
+    end
+
+    delay = -1;
+    fork
+      foreach (keys[i]) begin
+        send(port, make_quad(keys[i] >> 4, keys[i] & 3, (keys[i] >> 2) & 3, random_mask()));
+        repeat (spacing) @(posedge core_clk);
+      end
+      begin
+        int waited;
+        do @(posedge core_clk);
+        while (!(quad_valid[port] && quad_ready[port] && int'(quad_data[port][167:148]) == tiles[RESIDENT_LIMIT]));
+        waited = 0;
+        while (waited < EARLY_WAIT && delay < 0) begin
+          @(posedge core_clk);
+          waited++;
+          if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)) delay = waited;
+        end
+      end
+    join
+    wait_sent();
+    cycles(100);
+    bursts = u_scoreboard.burst_tiles.size() - mark;
+
+    // A slice with two entries free and nothing to do evicts once more.
+    mark = u_scoreboard.burst_tiles.size();
+    pin_flush();
+    if (u_scoreboard.burst_tiles.size() - mark > RESIDENT_LIMIT) begin
+      fail($sformatf("slice %0d flushed %0d tiles after a stream, more than %0d", slice, u_scoreboard.burst_tiles.size() - mark,
+                     RESIDENT_LIMIT));
+    end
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
 
