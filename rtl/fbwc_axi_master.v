// ==========================================================================
// fbwc_axi_master.v : AXI4 write master with W FIFO and AW queue
// ==========================================================================
module fbwc_axi_master (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ready_rst_n,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire         w_push,
  input  wire [255:0] w_push_data,
  input  wire [31:0]  w_push_strb,
  input  wire         w_push_last,
  output wire         w_pop,

  input  wire         aw_push,
  input  wire [39:8]  aw_push_address,
  input  wire [1:0]   aw_push_id,
  output wire         aw_pop,

  input  wire [3:0]   axi_cache,
  input  wire [2:0]   axi_prot,

  output wire         axi_awvalid,
  input  wire         axi_awready,
  output reg  [1:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output reg  [3:0]   axi_awcache,
  output reg  [2:0]   axi_awprot,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output reg  [255:0] axi_wdata,
  output reg  [31:0]  axi_wstrb,
  output reg          axi_wlast,
  input  wire         axi_bvalid,
  output reg          axi_bready,
  input  wire [1:0]   axi_bresp,

  output reg          burst_done,
  output reg          burst_error,
  output wire         axi_idle
);

  localparam [4:0] MAX_OUTSTANDING = 5'd16;
  localparam [3:0] READY_DELAY     = 4'd8;

  // --------------------------------------------------------------------------
  // W channel
  // --------------------------------------------------------------------------

  wire [288:0] w_head;
  wire         w_empty;
  reg          wvalid;

  fbwc_axi_fifo #(
    .WIDTH      (289),
    .DEPTH      (8),
    .INDEX_BITS (3)
  ) u_w_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (w_push),
    .push_data ({w_push_last, w_push_strb, w_push_data}),
    .pop       (w_pop),
    .head      (w_head),
    .empty     (w_empty)
  );

  // W may run ahead of AW, so W bursts started and not yet answered are
  // counted too, and the outstanding limit binds both channels.
  reg       w_in_burst;
  reg [4:0] w_outstanding;

  wire w_start_allowed = w_in_burst | (w_outstanding != MAX_OUTSTANDING);

  assign w_pop = ~w_empty & (~wvalid | axi_wready) & w_start_allowed;

  wire w_burst_start = w_pop & ~w_in_burst;

  always @(posedge clk) begin
    if (!rst_n) begin
      w_in_burst <= 1'b0;
    end else if (w_pop) begin
      w_in_burst <= ~w_head[288];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wvalid <= 1'b0;
    end else begin
      wvalid <= w_pop | (wvalid & ~axi_wready);
    end
  end

  wire w_output_clk;

  fbwc_clock_gate u_w_output_gate (
    .clk     (clk),
    .enable  (w_pop),
    .scan_en (scan_en),
    .gclk    (w_output_clk)
  );

  always @(posedge w_output_clk) begin
    axi_wdata <= w_head[255:0];
    axi_wstrb <= w_head[287:256];
    axi_wlast <= w_head[288];
  end

  // Both valids are gated by the reset pin itself, without a clock edge,
  // because the subordinate is reset by the same pin and must see them low.
  assign axi_wvalid = wvalid & core_rst_n;

  // --------------------------------------------------------------------------
  // AW channel
  // --------------------------------------------------------------------------

  wire [33:0] aw_head;
  wire        aw_empty;
  reg         awvalid;
  reg  [39:8] awaddr;
  reg  [4:0]  outstanding;

  fbwc_axi_fifo #(
    .WIDTH      (34),
    .DEPTH      (4),
    .INDEX_BITS (2)
  ) u_aw_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (aw_push),
    .push_data ({aw_push_id, aw_push_address}),
    .pop       (aw_pop),
    .head      (aw_head),
    .empty     (aw_empty)
  );

  // a burst counts as outstanding from its AW until its response
  assign aw_pop = ~aw_empty & (~awvalid | axi_awready) & (outstanding != MAX_OUTSTANDING);

  always @(posedge clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
    end else begin
      awvalid <= aw_pop | (awvalid & ~axi_awready);
    end
  end

  always @(posedge clk) begin
    if (aw_pop) begin
      awaddr <= aw_head[31:0];
      axi_awid <= aw_head[33:32];
      axi_awcache <= axi_cache;
      axi_awprot <= axi_prot;
    end
  end

  assign axi_awvalid = awvalid & core_rst_n;
  assign axi_awaddr  = {awaddr, 8'd0};
  assign axi_awlen   = 8'd7;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;

  // --------------------------------------------------------------------------
  // B channel
  // --------------------------------------------------------------------------

  reg [3:0] ready_delay;

  // bready clears one edge before the logic behind it enters reset, and
  // rises 8 edges after that logic leaves reset
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= 4'd0;
    end else if (ready_delay != READY_DELAY) begin
      ready_delay <= ready_delay + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (!ready_rst_n) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= ready_delay == READY_DELAY;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      burst_done <= 1'b0;
      burst_error <= 1'b0;
    end else begin
      burst_done <= axi_bvalid & axi_bready;
      burst_error <= axi_bvalid & axi_bready & axi_bresp[1];
    end
  end

  wire       response           = burst_done & (outstanding != 5'd0);
  wire [4:0] outstanding_kept   = outstanding - {4'd0, response};
  wire [4:0] outstanding_issued = response ? outstanding : outstanding + 5'd1;

  wire       w_response = burst_done & (w_outstanding != 5'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      w_outstanding <= 5'd0;
    end else begin
      w_outstanding <= w_outstanding + {4'd0, w_burst_start} - {4'd0, w_response};
    end
  end

  // aw_pop follows the late axi_awready, so it is applied last
  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= aw_pop ? outstanding_issued : outstanding_kept;
    end
  end

  assign axi_idle = w_empty & ~wvalid & aw_empty & ~awvalid & (outstanding == 5'd0) & ~burst_done;

endmodule
