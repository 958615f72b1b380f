diff -ruN a/rtl/fbwc_allocator.v b/rtl/fbwc_allocator.v
--- a/rtl/fbwc_allocator.v
+++ b/rtl/fbwc_allocator.v
@@ -6,6 +6,7 @@
   input  wire        reset,
   input  wire [15:0] request,
   input  wire [3:0]  port_single,
+  input  wire [3:0]  port_urgent,
   output wire [15:0] accept
 );
 
@@ -36,8 +37,18 @@
   reg  [7:0]  untaken;
   reg  [3:0]  hold;
   reg  [15:0] accept_pointer;
+  reg  [3:0]  urgent;
   wire [15:0] grant;
 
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
 
@@ -56,15 +67,23 @@
     // place. Once the choice has gone untaken for HOLD_LIMIT cycles, the
     // slice grants only the round-robin choice until it is taken, which
     // bounds the wait of every request.
+    //
+    // A requesting urgent port overrides both classes and the hold, and its
+    // grant is then the round-robin choice. The urgent select is placed last
+    // because it comes from flops and requests, ahead of the class result.
     for (s = 0; s < 4; s = s + 1) begin : g_grant
       wire [3:0] slice_request = {request[12+s], request[8+s], request[4+s], request[s]};
       wire [3:0] slice_single  = slice_request & port_single;
+      wire [3:0] slice_urgent  = slice_request & urgent;
       wire [3:0] single_grant  = round_robin(slice_single, grant_pointer[4*s +: 4]);
       wire [3:0] any_grant     = round_robin(slice_request, grant_pointer[4*s +: 4]);
+      wire [3:0] urgent_grant  = round_robin(slice_urgent, grant_pointer[4*s +: 4]);
       wire       class_grant   = (|slice_single) & ~hold[s];
-      wire [3:0] slice_grant   = class_grant ? single_grant : any_grant;
+      wire       urgent_active = |slice_urgent;
+      wire [3:0] normal_grant  = class_grant ? single_grant : any_grant;
+      wire [3:0] slice_grant   = urgent_active ? urgent_grant : normal_grant;
       wire [3:0] slice_accept  = {accept[12+s], accept[8+s], accept[4+s], accept[s]};
-      wire       choice_taken  = |(slice_accept & any_grant);
+      wire       choice_taken  = |(slice_accept & (any_grant | {4{urgent_active}}));
 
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
@@ -238,6 +230,7 @@
     .reset       (reset),
     .request     (request),
     .port_single (head_single),
+    .port_urgent ({quad3_urgent, quad2_urgent, quad1_urgent, quad0_urgent}),
     .accept      (accept)
   );
 
