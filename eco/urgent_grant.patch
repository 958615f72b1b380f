diff -ruN a/rtl/fbwc_allocator.v b/rtl/fbwc_allocator.v
--- a/rtl/fbwc_allocator.v
+++ b/rtl/fbwc_allocator.v
@@ -5,6 +5,7 @@
   input  wire        clk,
   input  wire        reset,
   input  wire [15:0] request,
+  input  wire [3:0]  port_urgent,
   output wire [15:0] accept
 );
 
@@ -35,10 +36,20 @@
   reg  [7:0]  untaken;
   reg  [3:0]  hold;
   reg  [15:0] accept_pointer;
+  reg  [3:0]  urgent;
   wire [15:0] grant;
   wire [15:0] pointed;
   wire [15:0] first;
 
+  // urgent flags
+  always @(posedge clk) begin
+    if (reset) begin
+      urgent <= 4'b0000;
+    end else begin
+      urgent <= port_urgent;
+    end
+  end
+
   genvar p;
   genvar s;
 
@@ -82,6 +93,10 @@
     // Once the choice has gone untaken for HOLD_LIMIT cycles, the slice
     // grants only the choice until it is taken, which bounds the wait of
     // every request.
+    //
+    // A requesting urgent port overrides the classes and the hold, and its
+    // grant is then the round-robin choice. The urgent select is placed last
+    // because it comes from flops and requests, ahead of the class result.
     for (s = 0; s < 4; s = s + 1) begin : g_grant
       wire [3:0] slice_request = {request[12+s], request[8+s], request[4+s], request[s]};
       wire [3:0] claimed       = (s != 0 ? pointed[3:0]   : 4'd0)
@@ -89,13 +104,17 @@
                                | (s != 2 ? pointed[11:8]  : 4'd0)
                                | (s != 3 ? pointed[15:12] : 4'd0);
       wire [3:0] free_request  = slice_request & ~claimed;
-      wire [3:0] any_grant     = round_robin(slice_request, grant_pointer[4*s +: 4]);
+      (* keep *) wire [3:0] any_grant = round_robin(slice_request, grant_pointer[4*s +: 4]);
       wire [3:0] free_grant    = round_robin(free_request, grant_pointer[4*s +: 4]);
+      wire [3:0] slice_urgent  = slice_request & urgent;
+      wire [3:0] urgent_grant  = round_robin(slice_urgent, grant_pointer[4*s +: 4]);
+      wire       urgent_active = |slice_urgent;
       wire [3:0] other_grant   = (|free_request) ? free_grant : any_grant;
       wire [3:0] class_grant   = (|first[4*s +: 4]) ? first[4*s +: 4] : other_grant;
-      wire [3:0] slice_grant   = hold[s] ? any_grant : class_grant;
+      (* keep *) wire [3:0] normal_grant = hold[s] ? any_grant : class_grant;
+      (* keep *) wire [3:0] slice_grant = urgent_active ? urgent_grant : normal_grant;
       wire [3:0] slice_accept  = {accept[12+s], accept[8+s], accept[4+s], accept[s]};
-      wire       choice_taken  = |(slice_accept & any_grant);
+      (* keep *) wire choice_taken = |(slice_accept & (any_grant | {4{urgent_active}}));
 
       assign grant[s]    = slice_grant[0];
       assign grant[4+s]  = slice_grant[1];
diff -ruN a/rtl/fbwc_ingress.v b/rtl/fbwc_ingress.v
--- a/rtl/fbwc_ingress.v
+++ b/rtl/fbwc_ingress.v
@@ -13,27 +13,19 @@
   input  wire         quad0_valid,
   output wire         quad0_ready,
   input  wire [175:0] quad0_data,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  wire         quad0_urgent,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  wire         quad1_valid,
   output wire         quad1_ready,
   input  wire [175:0] quad1_data,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  wire         quad1_urgent,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  wire         quad2_valid,
   output wire         quad2_ready,
   input  wire [175:0] quad2_data,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  wire         quad2_urgent,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  wire         quad3_valid,
   output wire         quad3_ready,
   input  wire [175:0] quad3_data,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  wire         quad3_urgent,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   input  wire         flush_req,
   output wire         flush_done,
@@ -236,6 +228,7 @@
     .clk         (core_clk),
     .reset       (reset),
     .request     (request),
+    .port_urgent ({quad3_urgent, quad2_urgent, quad1_urgent, quad0_urgent}),
     .accept      (accept)
   );
 
