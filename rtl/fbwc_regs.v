// ==========================================================================
// fbwc_regs.v : configuration and status registers on core_clk
// ==========================================================================
module fbwc_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_rst_n,

  input  wire        ring_request,
  input  wire        ring_write,
  input  wire [5:0]  ring_address,
  input  wire [31:0] ring_data,
  output reg         acknowledge,
  output reg  [31:0] acknowledge_data,

  input  wire [2:0]  quad_count,
  input  wire        burst_done,
  input  wire        burst_error,
  input  wire        flush_busy,
  input  wire        software_flush,
  input  wire        block_idle,

  output reg         enable,
  output wire        software_flush_start,
  output reg  [39:8] fb_base,
  output reg  [3:0]  axi_cache,
  output reg  [2:0]  axi_prot
);

  localparam [5:0] ADDRESS_CTRL        = 6'h00;
  localparam [5:0] ADDRESS_FB_BASE_LO  = 6'h01;
  localparam [5:0] ADDRESS_FB_BASE_HI  = 6'h02;
  localparam [5:0] ADDRESS_AXI_ATTR    = 6'h03;
  localparam [5:0] ADDRESS_STATUS      = 6'h04;
  localparam [5:0] ADDRESS_QUAD_COUNT  = 6'h05;
  localparam [5:0] ADDRESS_BURST_COUNT = 6'h06;
  localparam [5:0] ADDRESS_ID          = 6'h07;

  localparam [31:0] ID_VALUE = 32'h4642_5743;

  // --------------------------------------------------------------------------
  // Ring request, core half
  // --------------------------------------------------------------------------

  wire        request_sync;
  reg         request_seen;
  reg         command_valid;
  reg         command_write;
  reg  [5:0]  command_address;
  reg  [31:0] command_data;

  fbwc_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk),
    .clear (~link_rst_n),
    .d     (ring_request),
    .q     (request_sync)
  );

  // The core reset only holds these flops and the link reset clears them.
  // Clearing the acknowledge on the core reset alone would let the ring node
  // take it as the end of a frame that never ran.
  wire link_active = rst_n & link_rst_n;

  // a command waits while a counter carry is still in flight
  wire counter_busy;
  wire execute = link_active & command_valid & ~counter_busy;

  reg [31:0] read_value;

  always @(posedge clk) begin
    if (!link_rst_n) begin
      request_seen <= 1'b0;
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_address <= 6'd0;
      command_data <= 32'd0;
      acknowledge <= 1'b0;
      acknowledge_data <= 32'd0;
    end else if (link_active) begin
      request_seen <= request_sync;
      if (request_sync ^ request_seen) begin
        command_valid <= 1'b1;
        command_write <= ring_write;
        command_address <= ring_address;
        command_data <= ring_data;
      end else if (execute) begin
        command_valid <= 1'b0;
      end
      if (execute) begin
        acknowledge <= ~acknowledge;
        acknowledge_data <= read_value;
      end
    end
  end

  wire write_ctrl        = execute & command_write & (command_address == ADDRESS_CTRL);
  wire write_fb_base_lo  = execute & command_write & (command_address == ADDRESS_FB_BASE_LO);
  wire write_fb_base_hi  = execute & command_write & (command_address == ADDRESS_FB_BASE_HI);
  wire write_axi_attr    = execute & command_write & (command_address == ADDRESS_AXI_ATTR);
  wire write_status      = execute & command_write & (command_address == ADDRESS_STATUS);
  wire write_quad_count  = execute & command_write & (command_address == ADDRESS_QUAD_COUNT);
  wire write_burst_count = execute & command_write & (command_address == ADDRESS_BURST_COUNT);

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      fb_base <= 32'd0;
      axi_cache <= 4'h3;
      axi_prot <= 3'h0;
    end else begin
      if (write_ctrl) begin
        enable <= command_data[0];
      end
      if (write_fb_base_lo) begin
        fb_base[31:8] <= command_data[31:8];
      end
      if (write_fb_base_hi) begin
        fb_base[39:32] <= command_data[7:0];
      end
      if (write_axi_attr) begin
        axi_cache <= command_data[3:0];
        axi_prot <= command_data[6:4];
      end
    end
  end

  // the flush controller ignores the start while a flush is in progress
  assign software_flush_start = write_ctrl & command_data[1];

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  reg         axi_error;
  reg  [2:0]  quad_increment;
  wire [31:0] quad_total;
  wire [31:0] burst_total;

  // sticky error, a response in the clearing cycle wins
  always @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else if (burst_error) begin
      axi_error <= 1'b1;
    end else if (write_status & command_data[0]) begin
      axi_error <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      quad_increment <= 3'd0;
    end else begin
      quad_increment <= quad_count;
    end
  end

  wire quad_busy;
  wire burst_busy;

  fbwc_regs_counter #(.STEP_BITS(3)) u_quad_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_quad_count),
    .step  (quad_increment),
    .count (quad_total),
    .busy  (quad_busy)
  );

  fbwc_regs_counter #(.STEP_BITS(1)) u_burst_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_burst_count),
    .step  (burst_done),
    .count (burst_total),
    .busy  (burst_busy)
  );

  assign counter_busy = quad_busy | burst_busy;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always @(*) begin
    case (command_address)
      ADDRESS_CTRL:        read_value = {30'd0, software_flush, enable};
      ADDRESS_FB_BASE_LO:  read_value = {fb_base[31:8], 8'd0};
      ADDRESS_FB_BASE_HI:  read_value = {24'd0, fb_base[39:32]};
      ADDRESS_AXI_ATTR:    read_value = {25'd0, axi_prot, axi_cache};
      ADDRESS_STATUS:      read_value = {29'd0, block_idle, flush_busy, axi_error};
      ADDRESS_QUAD_COUNT:  read_value = quad_total;
      ADDRESS_BURST_COUNT: read_value = burst_total;
      ADDRESS_ID:          read_value = ID_VALUE;
      default:             read_value = 32'd0;
    endcase
  end

endmodule
