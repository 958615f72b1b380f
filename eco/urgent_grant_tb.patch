--- a/tb/fbwc_tb.sv
+++ b/tb/fbwc_tb.sv
@@ -304,9 +304,9 @@
   task automatic finish_run();
     int errors;
 `ifdef FBWC_TB_PROBES
-    $display("allocator model: %0d cycles compared; grants in hold %0d, to first choices %0d, to free ports %0d, to other choices %0d",
+    $display("allocator model: %0d cycles compared; grants in hold %0d, to first choices %0d, to free ports %0d, to other choices %0d, to urgent ports %0d",
              u_probes.allocator_cycles, u_probes.class_grants[0], u_probes.class_grants[1], u_probes.class_grants[2],
-             u_probes.class_grants[3]);
+             u_probes.class_grants[3], u_probes.class_grants[4]);
     if (u_probes.allocator_cycles == 0) fail("allocator model: no cycle compared");
     $display("grant pointers: %0d moves checked against the accepts", u_probes.pointer_moves);
     if (u_probes.pointer_moves == 0) fail("grant pointers: no move checked");
@@ -697,6 +697,7 @@
       "resident": run_resident();
       "workload": run_workload();
       "latency":  run_latency();
+      "urgent":   run_urgent();
       "ordering": run_ordering();
       "wrap":     run_wrap();
       "flush":    run_flush();
@@ -736,6 +737,10 @@
     configure();
     axi_always_ready(2, 6);
     clear_counters();
+
+    // A slice that an urgent port requests serves urgent ports alone, so
+    // the throughput runs hold every urgent pin low.
+    u_source.urgent_random = 1'b0;
     shared = 0;
     void'($value$plusargs("shared=%d", shared));
     window = resident_window;
@@ -826,6 +831,7 @@
     configure();
     axi_always_ready(5, 30);
     clear_counters();
+    u_source.urgent_random = 1'b0;
     window = uniform_window;
 
     feed = new(rng.split(), maker);
@@ -1385,7 +1391,13 @@
     end
   endtask
 
+  // The base bounds hold only while no urgent port requests, so the
+  // patterns run with every urgent pin low.
   task automatic allocator_classes(input int low);
+    bit urgent_random;
+    urgent_random = u_source.urgent_random;
+    u_source.urgent_random = 1'b0;
+    u_source.urgent_fixed = '0;
     axi_always_ready(1, 6);
     for (int slice = low; slice < low + 2; slice++) allocator_tiles(slice);
     $display("allocator tiles: pairs on different ports with a common folded tag %0d in slice %0d, %0d in slice %0d",
@@ -1431,6 +1443,196 @@
     // No high-class request: both ports spread over the two slices.
     allocator_pattern("low class", low, '{'{-1, -1}, '{0, 1}, '{-1, -1}, '{1, 0}}, 1.90);
     pin_flush();
+    u_source.urgent_random = urgent_random;
+  endtask
+
+  // ==========================================================================
+  // Urgent ports
+  // ==========================================================================
+  // The slices hold the allocator tiles, five of its own for each port, so
+  // no head waits for an older quad of its pixel key and every head
+  // requests. The wait figures run from a quad's transfer at its port to the
+  // write of its tile storage, and need the probe build.
+  localparam int URGENT_BOUND = 25;
+  longint      urgent_wait_count [2] = '{0, 0};
+  longint      urgent_wait_total [2] = '{0, 0};
+  int          urgent_wait_longest [2] = '{0, 0};
+
+  // An urgent port with a full queue for its slice is accepted there within
+  // the urgent bound, so its ready is low for at most that bound and the
+  // two flops from the pop to ready.
+  logic [3:0]  urgent_bound_ports = '0;
+  int          urgent_ready_low [4] = '{0, 0, 0, 0};
+  int          urgent_ready_low_longest = 0;
+
+  always @(negedge core_clk) begin
+    for (int port = 0; port < 4; port++) begin
+      if (!urgent_bound_ports[port] || quad_ready[port] === 1'b1) begin
+        urgent_ready_low[port] = 0;
+      end else begin
+        urgent_ready_low[port]++;
+        if (urgent_ready_low[port] > urgent_ready_low_longest) urgent_ready_low_longest = urgent_ready_low[port];
+        if (urgent_ready_low[port] == URGENT_BOUND + 3) begin
+          fail($sformatf("urgent wait bound: urgent port %0d ready low for over %0d cycles", port, URGENT_BOUND + 2));
+        end
+      end
+    end
+  end
+
+  task automatic run_urgent();
+    int slices [$];
+    int port;
+    int other;
+    configure();
+    clear_counters();
+    axi_always_ready(1, 6);
+    for (int slice = 0; slice < 4; slice++) allocator_tiles(slice);
+    $display("urgent tiles: pairs on different ports with a common folded tag %0d %0d %0d %0d by slice",
+             common_folds(allocator_tiles_of, 0), common_folds(allocator_tiles_of, 1),
+             common_folds(allocator_tiles_of, 2), common_folds(allocator_tiles_of, 3));
+    wait_sent();
+    cycles(50);
+    u_source.urgent_random = 1'b0;
+
+    // One, two and three urgent ports against normal ones, each time at
+    // another slice
+    slices = '{0, 1, 2, 3};
+    rng.shuffle(slices);
+    port = int'(rng.range(3));
+    other = (port + 1 + int'(rng.range(2))) % 4;
+    urgent_contention(slices[0], 4'b0001 << port);
+    urgent_contention(slices[1], (4'b0001 << port) | (4'b0001 << other));
+    urgent_contention(slices[2], 4'hF ^ (4'b0001 << other));
+    urgent_contention(slices[3], 4'hF ^ (4'b0001 << port) ^ (4'b0001 << other));
+    for (int urgent = 0; urgent < 2; urgent++) begin
+      string name;
+      name = urgent == 1 ? "urgent" : "normal";
+      if (urgent_wait_count[urgent] > 0) begin
+        $display("FIGURE %s_wait_cycles_mean %.3f", name, real'(urgent_wait_total[urgent]) / urgent_wait_count[urgent]);
+        $display("FIGURE %s_wait_cycles_max %0d", name, urgent_wait_longest[urgent]);
+      end
+    end
+
+    // Every port urgent: the round robin alone bounds the wait.
+    u_source.urgent_fixed = 4'hF;
+    urgent_shared(2);
+    allocator_pattern("two streams, all urgent", 0, '{'{0, 0}, '{1, 1}, '{-1, -1}, '{0, 1}}, 0.0);
+    allocator_pattern("three streams, all urgent", 2, '{'{1, 1}, '{0, 0}, '{0, 0}, '{0, 1}}, 0.0);
+
+    // An urgent stream to another slice leaves the base bound in force. The
+    // window's rate includes that stream, so only the bound is checked.
+    u_source.urgent_fixed = 4'b0001;
+    for (int k = 0; k < 500; k++) send(0, allocator_quad(0, 2));
+    allocator_pattern("low class beside an urgent stream", 0, '{'{-1, -1}, '{0, 1}, '{-1, -1}, '{1, 0}}, 0.0);
+
+    // Same-pixel traffic with urgent ports. The younger quads of the held
+    // keys go to urgent ports while the full port stays normal.
+    u_source.urgent_fixed = 4'b1011;
+    ordering_full_buffer(2, 1);
+    u_source.urgent_fixed = 4'b1110;
+    ordering_full_buffer(0, 3);
+    u_source.urgent_fixed = '0;
+    u_source.urgent_random = 1'b1;
+    ordering_same_edge();
+    compare_sweep();
+
+    wait_sent();
+    cycles(100);
+    pin_flush();
+    check_counters("urgent");
+`ifdef FBWC_TB_PROBES
+    if (u_probes.class_grants[u_probes.URGENT_CLASS] == 0) fail("allocator model: no slice granted an urgent port");
+`endif
+  endtask
+
+  // All four ports fill their queues for one slice. The ports in
+  // urgent_ports then raise their pins and hold them for HOLD cycles while
+  // every port keeps sending. The slice then serves the urgent ports alone,
+  // so no normal port takes a quad once the flags have reached the
+  // allocator and the accepted heads have left the ports.
+  task automatic urgent_contention(input int slice, input logic [3:0] urgent_ports);
+    localparam int FILL = 100;
+    localparam int SETTLE = 10;
+    localparam int HOLD = 2000;
+    localparam int SPARE = 80;
+    longint start [4];
+    longint taken [4];
+    int urgent_count;
+    urgent_count = $countones(urgent_ports);
+    u_source.urgent_fixed = '0;
+    u_source.hold = 4'hF;
+    for (int port = 0; port < 4; port++) begin
+      repeat (urgent_ports[port] ? (SETTLE + HOLD) / urgent_count + SPARE : SPARE) send(port, allocator_quad(port, slice));
+    end
+    @(negedge core_clk);
+`ifdef FBWC_TB_PROBES
+    u_probes.latency_clear();
+    u_probes.measure_on = 1'b1;
+`endif
+    u_source.hold = '0;
+    repeat (FILL) @(negedge core_clk);
+    u_source.urgent_fixed = urgent_ports;
+    repeat (SETTLE) @(negedge core_clk);
+    for (int port = 0; port < 4; port++) start[port] = u_scoreboard.quads_by_port[port];
+    urgent_ready_low_longest = 0;
+    urgent_bound_ports = urgent_ports;
+    repeat (HOLD) @(negedge core_clk);
+    urgent_bound_ports = '0;
+    for (int port = 0; port < 4; port++) taken[port] = u_scoreboard.quads_by_port[port] - start[port];
+    $display("urgent ports %b at slice %0d: %0d %0d %0d %0d quads by port in %0d cycles, urgent ready low for at most %0d cycles",
+             urgent_ports, slice, taken[0], taken[1], taken[2], taken[3], HOLD, urgent_ready_low_longest);
+    for (int port = 0; port < 4; port++) begin
+      if (urgent_ports[port] && u_source.depth(port) == 0) begin
+        fail($sformatf("urgent port %0d ran dry at slice %0d", port, slice));
+      end
+      if (!urgent_ports[port] && taken[port] != 0) begin
+        fail($sformatf("normal port %0d took %0d quads at slice %0d while urgent ports %b requested it", port,
+                       taken[port], slice, urgent_ports));
+      end
+    end
+    u_source.urgent_fixed = '0;
+    wait_sent();
+    cycles(50);
+`ifdef FBWC_TB_PROBES
+    u_probes.measure_on = 1'b0;
+    for (int port = 0; port < 4; port++) begin
+      int urgent;
+      urgent = urgent_ports[port];
+      urgent_wait_count[urgent] += u_probes.latency_count[port];
+      urgent_wait_total[urgent] += u_probes.latency_total[port];
+      if (u_probes.latency_longest[port] > urgent_wait_longest[urgent]) begin
+        urgent_wait_longest[urgent] = u_probes.latency_longest[port];
+      end
+    end
+`endif
+  endtask
+
+  // All four ports urgent at one slice take it in turn.
+  task automatic urgent_shared(input int slice);
+    localparam int QUADS = 250;
+    localparam int FILL = 100;
+    localparam int WINDOW = 400;
+    longint start [4];
+    longint taken [4];
+    for (int port = 0; port < 4; port++) repeat (QUADS) send(port, allocator_quad(port, slice));
+    ready_low_longest = 0;
+    @(negedge core_clk);
+    wait_bound_on = 1'b1;
+    repeat (FILL) @(negedge core_clk);
+    for (int port = 0; port < 4; port++) start[port] = u_scoreboard.quads_by_port[port];
+    repeat (WINDOW) @(negedge core_clk);
+    for (int port = 0; port < 4; port++) taken[port] = u_scoreboard.quads_by_port[port] - start[port];
+    $display("four urgent ports at slice %0d: %0d %0d %0d %0d quads in %0d cycles, ready low for at most %0d cycles", slice,
+             taken[0], taken[1], taken[2], taken[3], WINDOW, ready_low_longest);
+    for (int port = 0; port < 4; port++) begin
+      if (taken[port] < WINDOW / 8) begin
+        fail($sformatf("urgent port %0d took %0d quads in %0d cycles beside three other urgent ports", port,
+                       taken[port], WINDOW));
+      end
+    end
+    wait_sent();
+    wait_bound_on = 1'b0;
+    cycles(50);
   endtask
 
   // Ports 0 to 2 spread over all four slices with mixes of their own, and
--- a/tb/fbwc_tb_probes.sv
+++ b/tb/fbwc_tb_probes.sv
@@ -183,12 +183,14 @@
   // Its accepts are compared with the allocator's at every edge, and its
   // pointers and holds, which it moves on the accepts seen, with the
   // allocator's registers at the next edge. After a mismatch the model takes
-  // the allocator's state, so one fault is reported once.
+  // the allocator's state, so one fault is reported once. The urgent flags
+  // are modeled as flops on the allocator's urgent inputs.
   logic [15:0] allocator_request;
   logic [15:0] allocator_accept;
   logic [15:0] allocator_grant_pointer;
   logic [15:0] allocator_accept_pointer;
   logic [3:0]  allocator_hold;
+  logic [3:0]  allocator_urgent;
   logic        allocator_reset;
 
   assign allocator_request        = `FBWC_TB_ALLOCATOR.request;
@@ -196,21 +198,24 @@
   assign allocator_grant_pointer  = `FBWC_TB_ALLOCATOR.grant_pointer;
   assign allocator_accept_pointer = `FBWC_TB_ALLOCATOR.accept_pointer;
   assign allocator_hold           = `FBWC_TB_ALLOCATOR.hold;
+  assign allocator_urgent         = `FBWC_TB_ALLOCATOR.port_urgent;
   assign allocator_reset          = `FBWC_TB_ALLOCATOR.reset;
 
   int          grant_pointer [4];
   int          accept_pointer [4];
   int          untaken [4];
   bit [3:0]    hold;
+  logic [3:0]  urgent_flag = '0;
   bit          allocator_started = 1'b0;
   longint      allocator_cycles = 0;
-  longint      class_grants [4] = '{0, 0, 0, 0};
+  longint      class_grants [5] = '{0, 0, 0, 0, 0};
 
   // grant classes, as counted in class_grants
   localparam int HOLD_CLASS   = 0;
   localparam int FIRST_CLASS  = 1;
   localparam int FREE_CLASS   = 2;
   localparam int OTHER_CLASS  = 3;
+  localparam int URGENT_CLASS = 4;
 
   // first candidate at or after the pointer, or -1
   function automatic int first_at(input logic [3:0] candidate, input int pointer);
@@ -272,6 +277,7 @@
     logic [3:0]  chosen;
     int          first_choice [4];
     int          choice [4];
+    int          urgent_choice [4];
     int          granted [4];
     int          grant_class [4];
     logic [15:0] expected;
@@ -295,12 +301,18 @@
     for (int slice = 0; slice < 4; slice++) begin
       logic [3:0] others;
       logic [3:0] free;
+      logic [3:0] urgent;
       others = '0;
       for (int other = 0; other < 4; other++) begin
         if (other != slice && choice[other] >= 0) others[choice[other]] = 1'b1;
       end
       free = requests[slice] & ~others;
-      if (hold[slice]) begin
+      urgent = requests[slice] & urgent_flag;
+      urgent_choice[slice] = first_at(urgent, grant_pointer[slice]);
+      if (|urgent) begin
+        granted[slice] = urgent_choice[slice];
+        grant_class[slice] = URGENT_CLASS;
+      end else if (hold[slice]) begin
         granted[slice] = choice[slice];
         grant_class[slice] = HOLD_CLASS;
       end else if (first_choice[slice] >= 0) begin
@@ -327,11 +339,17 @@
       if (taken >= 0) expected[4*port+taken] = 1'b1;
     end
     if (allocator_accept !== expected) begin
-      fail($sformatf("allocator edge %0d: accepts %04h, expected %04h (requests %04h, grant pointers %s, accept pointers %s, holds %b; grants by slice %0d %0d %0d %0d)",
-                     edge_count, allocator_accept, expected, allocator_request, pointer_list(grant_pointer),
+      fail($sformatf("allocator edge %0d: accepts %04h, expected %04h (requests %04h, urgent flags %b, grant pointers %s, accept pointers %s, holds %b; grants by slice %0d %0d %0d %0d)",
+                     edge_count, allocator_accept, expected, allocator_request, urgent_flag, pointer_list(grant_pointer),
                      pointer_list(accept_pointer), hold, granted[0], granted[1], granted[2], granted[3]));
     end
 
+    // The first choices and the free class take the choices without the
+    // urgent flags, and the hold takes the urgent choice.
+    for (int slice = 0; slice < 4; slice++) begin
+      if (urgent_choice[slice] >= 0) choice[slice] = urgent_choice[slice];
+    end
+
     // Pointers and holds, moved on the accepts seen
     for (int slice = 0; slice < 4; slice++) begin
       if (choice[slice] >= 0 && allocator_accept[4*choice[slice]+slice]) begin
@@ -360,6 +378,7 @@
       allocator_state_check();
       allocator_step();
     end
+    urgent_flag = (allocator_reset !== 1'b0) ? 4'b0000 : allocator_urgent;
   end
 
   // ==========================================================================
--- a/tb/fbwc_tb_quad_source.sv
+++ b/tb/fbwc_tb_quad_source.sv
@@ -23,6 +23,7 @@
   bit [3:0]    hold = '0;
   int          gap_percent = 0;
   bit          urgent_random = 1'b1;
+  logic [3:0]  urgent_fixed = '0;
   int          errors = 0;
   bit [3:0]    presenting = '0;
 
@@ -129,7 +130,7 @@
       valid[port] = presenting[port];
       if (presenting[port]) data[port] = queue_by_port[port][0].bits;
     end
-    urgent = urgent_random ? 4'(rng.next()) : '0;
+    urgent = urgent_random ? 4'(rng.next()) : urgent_fixed;
   end
 
 endmodule
