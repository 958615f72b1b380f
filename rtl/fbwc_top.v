// ==========================================================================
// fbwc_top.v : framebuffer write combiner top level
// ==========================================================================
module fbwc_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  input  wire [22:0]  scan_in,
  output wire [22:0]  scan_out,

  input  wire         quad0_valid,
  output wire         quad0_ready,
  input  wire [175:0] quad0_data,
  input  wire         quad0_urgent,

  input  wire         quad1_valid,
  output wire         quad1_ready,
  input  wire [175:0] quad1_data,
  input  wire         quad1_urgent,

  input  wire         quad2_valid,
  output wire         quad2_ready,
  input  wire [175:0] quad2_data,
  input  wire         quad2_urgent,

  input  wire         quad3_valid,
  output wire         quad3_ready,
  input  wire [175:0] quad3_data,
  input  wire         quad3_urgent,

  input  wire         flush_req,
  output wire         flush_done,

  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [1:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire [3:0]   axi_awcache,
  output wire [2:0]   axi_awprot,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [1:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  input  wire         ring_in_valid,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [31:0]  ring_out_data
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  wire       core_ready_rst_n;
  wire       top_rst_n;
  wire       ingress_rst_n;
  wire [3:0] slice_rst_n;
  wire       core_link_rst_n;
  wire       ring_ready_rst_n;
  wire       ring_node_rst_n;
  wire       ring_link_rst_n;

  fbwc_reset u_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .core_ready_rst_n (core_ready_rst_n),
    .top_rst_n        (top_rst_n),
    .ingress_rst_n    (ingress_rst_n),
    .slice_rst_n      (slice_rst_n),
    .core_link_rst_n  (core_link_rst_n),
    .ring_ready_rst_n (ring_ready_rst_n),
    .ring_node_rst_n  (ring_node_rst_n),
    .ring_link_rst_n  (ring_link_rst_n)
  );

  // --------------------------------------------------------------------------
  // Partition nets
  // --------------------------------------------------------------------------

  wire          accept_enable;
  wire          flush_pending;
  wire          flush_complete;
  wire          ingress_idle;
  wire [2:0]    quad_count;
  wire [3:0]    qbus_valid;
  wire [663:0]  qbus_data;
  wire [3:0]    qbus_credit;
  wire [3:0]    ebus_request;
  wire [3:0]    ebus_credit;
  wire [3:0]    ebus_valid;
  wire [1023:0] ebus_data;
  wire [127:0]  ebus_strb;
  wire [71:0]   ebus_tile;
  wire [3:0]    ebus_last;
  wire [3:0]    evict_all;
  wire [3:0]    slice_idle;

  // --------------------------------------------------------------------------
  // Ingress partition
  // --------------------------------------------------------------------------

  fbwc_ingress u_ingress (
    .core_clk       (core_clk),
    .rst_n          (ingress_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .quad0_valid    (quad0_valid),
    .quad0_ready    (quad0_ready),
    .quad0_data     (quad0_data),
    .quad0_urgent   (quad0_urgent),
    .quad1_valid    (quad1_valid),
    .quad1_ready    (quad1_ready),
    .quad1_data     (quad1_data),
    .quad1_urgent   (quad1_urgent),
    .quad2_valid    (quad2_valid),
    .quad2_ready    (quad2_ready),
    .quad2_data     (quad2_data),
    .quad2_urgent   (quad2_urgent),
    .quad3_valid    (quad3_valid),
    .quad3_ready    (quad3_ready),
    .quad3_data     (quad3_data),
    .quad3_urgent   (quad3_urgent),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .accept_enable  (accept_enable),
    .flush_pending  (flush_pending),
    .flush_complete (flush_complete),
    .ingress_idle   (ingress_idle),
    .quad_count     (quad_count),
    .qbus0_valid    (qbus_valid[0]),
    .qbus0_data     (qbus_data[165:0]),
    .qbus0_credit   (qbus_credit[0]),
    .qbus1_valid    (qbus_valid[1]),
    .qbus1_data     (qbus_data[331:166]),
    .qbus1_credit   (qbus_credit[1]),
    .qbus2_valid    (qbus_valid[2]),
    .qbus2_data     (qbus_data[497:332]),
    .qbus2_credit   (qbus_credit[2]),
    .qbus3_valid    (qbus_valid[3]),
    .qbus3_data     (qbus_data[663:498]),
    .qbus3_credit   (qbus_credit[3])
  );

  // --------------------------------------------------------------------------
  // Slice partitions
  // --------------------------------------------------------------------------

  fbwc_slice u_slice0 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .qbus_valid   (qbus_valid[0]),
    .qbus_data    (qbus_data[165:0]),
    .qbus_credit  (qbus_credit[0]),
    .ebus_request (ebus_request[0]),
    .ebus_credit  (ebus_credit[0]),
    .ebus_valid   (ebus_valid[0]),
    .ebus_data    (ebus_data[255:0]),
    .ebus_strb    (ebus_strb[31:0]),
    .ebus_tile    (ebus_tile[17:0]),
    .ebus_last    (ebus_last[0]),
    .evict_all    (evict_all[0]),
    .slice_idle   (slice_idle[0])
  );

  fbwc_slice u_slice1 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .qbus_valid   (qbus_valid[1]),
    .qbus_data    (qbus_data[331:166]),
    .qbus_credit  (qbus_credit[1]),
    .ebus_request (ebus_request[1]),
    .ebus_credit  (ebus_credit[1]),
    .ebus_valid   (ebus_valid[1]),
    .ebus_data    (ebus_data[511:256]),
    .ebus_strb    (ebus_strb[63:32]),
    .ebus_tile    (ebus_tile[35:18]),
    .ebus_last    (ebus_last[1]),
    .evict_all    (evict_all[1]),
    .slice_idle   (slice_idle[1])
  );

  fbwc_slice u_slice2 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .qbus_valid   (qbus_valid[2]),
    .qbus_data    (qbus_data[497:332]),
    .qbus_credit  (qbus_credit[2]),
    .ebus_request (ebus_request[2]),
    .ebus_credit  (ebus_credit[2]),
    .ebus_valid   (ebus_valid[2]),
    .ebus_data    (ebus_data[767:512]),
    .ebus_strb    (ebus_strb[95:64]),
    .ebus_tile    (ebus_tile[53:36]),
    .ebus_last    (ebus_last[2]),
    .evict_all    (evict_all[2]),
    .slice_idle   (slice_idle[2])
  );

  fbwc_slice u_slice3 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .qbus_valid   (qbus_valid[3]),
    .qbus_data    (qbus_data[663:498]),
    .qbus_credit  (qbus_credit[3]),
    .ebus_request (ebus_request[3]),
    .ebus_credit  (ebus_credit[3]),
    .ebus_valid   (ebus_valid[3]),
    .ebus_data    (ebus_data[1023:768]),
    .ebus_strb    (ebus_strb[127:96]),
    .ebus_tile    (ebus_tile[71:54]),
    .ebus_last    (ebus_last[3]),
    .evict_all    (evict_all[3]),
    .slice_idle   (slice_idle[3])
  );

  // --------------------------------------------------------------------------
  // Eviction merge and AXI write master
  // --------------------------------------------------------------------------

  wire         w_push;
  wire [255:0] w_push_data;
  wire [31:0]  w_push_strb;
  wire         w_push_last;
  wire         w_pop;
  wire         aw_push;
  wire [39:8]  aw_push_address;
  wire [1:0]   aw_push_id;
  wire         aw_pop;
  wire         merge_idle;
  wire         axi_idle;
  wire         burst_done;
  wire         burst_error;
  wire [39:8]  fb_base;
  wire [3:0]   axi_cache;
  wire [2:0]   axi_prot;

  fbwc_evict_merge u_evict_merge (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .ebus_request    (ebus_request),
    .ebus_credit     (ebus_credit),
    .ebus_valid      (ebus_valid),
    .ebus_data       (ebus_data),
    .ebus_strb       (ebus_strb),
    .ebus_tile       (ebus_tile),
    .ebus_last       (ebus_last),
    .fb_base         (fb_base),
    .w_push          (w_push),
    .w_push_data     (w_push_data),
    .w_push_strb     (w_push_strb),
    .w_push_last     (w_push_last),
    .w_pop           (w_pop),
    .aw_push         (aw_push),
    .aw_push_address (aw_push_address),
    .aw_push_id      (aw_push_id),
    .aw_pop          (aw_pop),
    .merge_idle      (merge_idle)
  );

  fbwc_axi_master u_axi_master (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .ready_rst_n     (core_ready_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .w_push          (w_push),
    .w_push_data     (w_push_data),
    .w_push_strb     (w_push_strb),
    .w_push_last     (w_push_last),
    .w_pop           (w_pop),
    .aw_push         (aw_push),
    .aw_push_address (aw_push_address),
    .aw_push_id      (aw_push_id),
    .aw_pop          (aw_pop),
    .axi_cache       (axi_cache),
    .axi_prot        (axi_prot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .burst_done      (burst_done),
    .burst_error     (burst_error),
    .axi_idle        (axi_idle)
  );

  // --------------------------------------------------------------------------
  // Flush control
  // --------------------------------------------------------------------------

  wire enable;
  wire top_idle = merge_idle & axi_idle;
  wire software_flush_start;
  wire software_flush;
  wire flush_busy;
  wire block_idle;

  fbwc_flush u_flush (
    .clk                  (core_clk),
    .rst_n                (top_rst_n),
    .flush_pending        (flush_pending),
    .ingress_idle         (ingress_idle),
    .slice_idle           (slice_idle),
    .top_idle             (top_idle),
    .enable               (enable),
    .software_flush_start (software_flush_start),
    .flush_complete       (flush_complete),
    .evict_all            (evict_all),
    .accept_enable        (accept_enable),
    .flush_busy           (flush_busy),
    .software_flush       (software_flush),
    .block_idle           (block_idle)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  wire        ring_request;
  wire        ring_write;
  wire [5:0]  ring_address;
  wire [31:0] ring_data;
  wire        core_acknowledge;
  wire [31:0] core_acknowledge_data;

  wire ring_out_valid_node;

  // The ring output follows the reset pin without a clock edge, like the AXI
  // valids: every node of the ring shares ring_rst_n, so the next node is in
  // reset too and must see no word.
  assign ring_out_valid = ring_out_valid_node & ring_rst_n;

  fbwc_ring_node u_ring_node (
    .clk              (ring_clk),
    .ready_rst_n      (ring_ready_rst_n),
    .rst_n            (ring_node_rst_n),
    .link_rst_n       (ring_link_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid_node),
    .ring_out_data    (ring_out_data),
    .request          (ring_request),
    .request_write    (ring_write),
    .request_address  (ring_address),
    .request_data     (ring_data),
    .acknowledge      (core_acknowledge),
    .acknowledge_data (core_acknowledge_data)
  );

  fbwc_regs u_regs (
    .clk                  (core_clk),
    .rst_n                (top_rst_n),
    .link_rst_n           (core_link_rst_n),
    .ring_request         (ring_request),
    .ring_write           (ring_write),
    .ring_address         (ring_address),
    .ring_data            (ring_data),
    .acknowledge          (core_acknowledge),
    .acknowledge_data     (core_acknowledge_data),
    .quad_count           (quad_count),
    .burst_done           (burst_done),
    .burst_error          (burst_error),
    .flush_busy           (flush_busy),
    .software_flush       (software_flush),
    .block_idle           (block_idle),
    .enable               (enable),
    .software_flush_start (software_flush_start),
    .fb_base              (fb_base),
    .axi_cache            (axi_cache),
    .axi_prot             (axi_prot)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // chains 20 to 22 of the top logic are stitched in the flow
  assign scan_out[22:20] = 3'd0;

endmodule
