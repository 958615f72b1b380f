// ==========================================================================
// fbwc_reset.v : core and ring reset synchronizers and copies
// ==========================================================================
module fbwc_reset (
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       ring_clk,
  input  wire       ring_rst_n,

  output wire       core_ready_rst_n,
  output reg        top_rst_n,
  output reg        ingress_rst_n,
  output reg  [3:0] slice_rst_n,
  output wire       core_link_rst_n,

  output wire       ring_ready_rst_n,
  output reg        ring_node_rst_n,
  output reg        ring_link_rst_n
);

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  wire core_sync_n;

  fbwc_sync #(.RESET_VALUE(1'b0)) u_core_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_sync_n)
  );

  // ready-type flops of the top clear one edge before its logic
  assign core_ready_rst_n = core_sync_n;

  // Registered copies, one per partition and one for the top logic. The
  // keep attribute stops synthesis from merging them into a single flop.
  (* keep *)
  always @(posedge core_clk) begin
    top_rst_n <= core_sync_n;
  end

  (* keep *)
  always @(posedge core_clk) begin
    ingress_rst_n <= core_sync_n;
  end

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice_copy
      (* keep *)
      always @(posedge core_clk) begin
        slice_rst_n[s] <= core_sync_n;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------

  wire ring_sync_n;
  wire core_in_ring_n;

  fbwc_sync #(.RESET_VALUE(1'b0)) u_ring_sync (
    .clk   (ring_clk),
    .clear (1'b0),
    .d     (ring_rst_n),
    .q     (ring_sync_n)
  );

  fbwc_sync #(.RESET_VALUE(1'b0)) u_core_to_ring (
    .clk   (ring_clk),
    .clear (1'b0),
    .d     (core_sync_n),
    .q     (core_in_ring_n)
  );

  assign ring_ready_rst_n = ring_sync_n;

  always @(posedge ring_clk) begin
    ring_node_rst_n <= ring_sync_n;
    ring_link_rst_n <= ring_sync_n & core_in_ring_n;
  end

  // --------------------------------------------------------------------------
  // Link reset returned to the core domain
  // --------------------------------------------------------------------------

  // The core half of the ring handshake is cleared by the ring half's reset
  // after it has crossed back. That takes at most three core cycles, so the
  // core half is cleared before the next ring_clk edge clears the ring half,
  // and neither half can take a cleared toggle of the other as a transfer.
  fbwc_sync #(.RESET_VALUE(1'b0)) u_link_to_core (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (ring_link_rst_n),
    .q     (core_link_rst_n)
  );

endmodule
