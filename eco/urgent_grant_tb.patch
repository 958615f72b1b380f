--- a/tb/fbwc_tb.sv
+++ b/tb/fbwc_tb.sv
@@ -689,6 +689,7 @@
       "resident": run_resident();
       "workload": run_workload();
       "latency":  run_latency();
+      "urgent":   run_urgent();
       "ordering": run_ordering();
       "wrap":     run_wrap();
       "flush":    run_flush();
@@ -728,6 +729,10 @@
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
@@ -818,6 +823,7 @@
     configure();
     axi_always_ready(5, 30);
     clear_counters();
+    u_source.urgent_random = 1'b0;
     window = uniform_window;
 
     feed = new(rng.split(), maker);
@@ -1372,7 +1378,13 @@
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
@@ -1418,6 +1430,198 @@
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
+    $display("allocator model: %0d cycles compared, %0d slice grants to urgent ports", u_probes.allocator_cycles,
+             u_probes.urgent_grants);
+    if (u_probes.urgent_grants == 0) fail("no slice granted an urgent port");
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
 
   // ==========================================================================
--- a/tb/fbwc_tb_probes.sv
+++ b/tb/fbwc_tb_probes.sv
@@ -1,5 +1,5 @@
 // ==========================================================================
-// fbwc_tb_probes.sv : white-box probes of the slice pipelines
+// fbwc_tb_probes.sv : white-box probes of allocator and slices
 // ==========================================================================
 `timescale 1ns/1ps
 
@@ -8,6 +8,7 @@
 // the RTL bench that defines FBWC_TB_PROBES, never into the gate-level runs.
 `define FBWC_TB_STORAGE(slice) fbwc_tb.dut.u_slice``slice``.u_storage.g_bank[0]
 `define FBWC_TB_TAGS(slice) fbwc_tb.dut.u_slice``slice``.u_tags
+`define FBWC_TB_ALLOCATOR fbwc_tb.dut.u_ingress.u_allocator
 
 module fbwc_tb_probes;
 
@@ -175,9 +176,134 @@
     return stall_cycles[0] + stall_cycles[1] + stall_cycles[2] + stall_cycles[3];
   endfunction
 
+  // ==========================================================================
+  // Allocator grant, accept and pointers
+  // ==========================================================================
+  // Every cycle the accepts are predicted from the requests, the urgent
+  // flags, the class inputs and the pointers, and each pointer's next value
+  // from the accepts. The urgent flags are the pins as sampled at the
+  // previous edge, cleared while the allocator is in reset. The hold state
+  // is read, not modeled, because only the base rule defines it.
+  logic [15:0] allocator_request;
+  logic [15:0] allocator_accept;
+  logic [15:0] grant_pointer;
+  logic [15:0] accept_pointer;
+  logic [3:0]  port_single;
+  logic [3:0]  slice_hold;
+  logic        allocator_reset;
+
+  assign allocator_request = `FBWC_TB_ALLOCATOR.request;
+  assign allocator_accept  = `FBWC_TB_ALLOCATOR.accept;
+  assign grant_pointer     = `FBWC_TB_ALLOCATOR.grant_pointer;
+  assign accept_pointer    = `FBWC_TB_ALLOCATOR.accept_pointer;
+  assign port_single       = `FBWC_TB_ALLOCATOR.port_single;
+  assign slice_hold        = `FBWC_TB_ALLOCATOR.hold;
+  assign allocator_reset   = `FBWC_TB_ALLOCATOR.reset;
+
+  logic [3:0]  urgent_flag = '0;
+  logic [15:0] grant_pointer_next;
+  logic [15:0] accept_pointer_next;
+  logic [15:0] previous_request;
+  logic [15:0] previous_accept;
+  bit          pointers_known = 1'b0;
+  longint      urgent_grants = 0;
+  longint      allocator_cycles = 0;
+
+  function automatic logic [3:0] round_robin(input logic [3:0] candidate, input logic [3:0] pointer);
+    int start;
+    start = 0;
+    for (int i = 0; i < 4; i++) if (pointer[i]) start = i;
+    for (int step = 0; step < 4; step++) begin
+      int index;
+      index = (start + step) % 4;
+      if (candidate[index]) return 4'b0001 << index;
+    end
+    return 4'b0000;
+  endfunction
+
+  function automatic logic [3:0] after(input logic [3:0] chosen);
+    return {chosen[2:0], chosen[3]};
+  endfunction
+
+  // Nothing is checked before the first reset has reached the allocator.
+  bit          allocator_started = 1'b0;
+
+  always @(posedge fbwc_tb.core_clk) begin
+    if (allocator_reset !== 1'b0) begin
+      pointers_known = 1'b0;
+      allocator_started = allocator_reset === 1'b1;
+    end else if (allocator_started) begin
+      logic [3:0] grants [4];
+      logic [15:0] expected_accept;
+
+      // pointers moved as predicted at the previous edge
+      if (pointers_known) begin
+        if (grant_pointer !== grant_pointer_next) begin
+          fail($sformatf("grant pointers %04h, expected %04h (requests %04h, accepts %04h one cycle earlier)",
+                         grant_pointer, grant_pointer_next, previous_request, previous_accept));
+        end
+        if (accept_pointer !== accept_pointer_next) begin
+          fail($sformatf("accept pointers %04h, expected %04h", accept_pointer, accept_pointer_next));
+        end
+      end else if (grant_pointer !== 16'h1111 || accept_pointer !== 16'h1111) begin
+        fail($sformatf("pointers %04h and %04h after reset, expected 1111", grant_pointer, accept_pointer));
+      end
+
+      // grants
+      grant_pointer_next = grant_pointer;
+      for (int slice = 0; slice < 4; slice++) begin
+        logic [3:0] requesting;
+        logic [3:0] urgent;
+        logic [3:0] single;
+        logic [3:0] choice;
+        logic [3:0] granted;
+        requesting = {allocator_request[12+slice], allocator_request[8+slice], allocator_request[4+slice],
+                      allocator_request[slice]};
+        urgent = requesting & urgent_flag;
+        single = requesting & port_single;
+        if (|urgent) begin
+          choice = round_robin(urgent, grant_pointer[4*slice +: 4]);
+          granted = choice;
+          urgent_grants++;
+        end else begin
+          choice = round_robin(requesting, grant_pointer[4*slice +: 4]);
+          granted = (|single && !slice_hold[slice]) ? round_robin(single, grant_pointer[4*slice +: 4]) : choice;
+        end
+        for (int port = 0; port < 4; port++) grants[port][slice] = granted[port];
+
+        // The pointer moves past the round-robin choice once it is accepted.
+        for (int port = 0; port < 4; port++) begin
+          if (choice[port] && allocator_accept[4*port+slice]) grant_pointer_next[4*slice +: 4] = after(choice);
+        end
+      end
+
+      // accepts
+      accept_pointer_next = accept_pointer;
+      for (int port = 0; port < 4; port++) begin
+        logic [3:0] taken;
+        taken = round_robin(grants[port], accept_pointer[4*port +: 4]);
+        expected_accept[4*port +: 4] = taken;
+        if (|allocator_accept[4*port +: 4]) accept_pointer_next[4*port +: 4] = after(allocator_accept[4*port +: 4]);
+      end
+      if (allocator_accept !== expected_accept) begin
+        fail($sformatf("accepts %04h, expected %04h (requests %04h, urgent flags %b, single %b, hold %b, pointers %04h %04h)",
+                       allocator_accept, expected_accept, allocator_request, urgent_flag, port_single, slice_hold,
+                       grant_pointer, accept_pointer));
+      end
+      previous_request = allocator_request;
+      previous_accept = allocator_accept;
+      pointers_known = 1'b1;
+      allocator_cycles++;
+    end
+
+    // flags for the next cycle
+    urgent_flag = (allocator_reset !== 1'b0) ? 4'b0000 : fbwc_tb.quad_urgent;
+  end
+
 endmodule
 
 `undef FBWC_TB_STORE_PINS
 `undef FBWC_TB_EVICTION_WAIT
 `undef FBWC_TB_STORAGE
 `undef FBWC_TB_TAGS
+`undef FBWC_TB_ALLOCATOR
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
