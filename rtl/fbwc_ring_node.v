// ==========================================================================
// fbwc_ring_node.v : register ring node on ring_clk
// ==========================================================================
module fbwc_ring_node (
  input  wire        clk,
  input  wire        ready_rst_n,
  input  wire        rst_n,
  input  wire        link_rst_n,

  input  wire        ring_in_valid,
  input  wire [31:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [31:0] ring_out_data,

  output reg         request,
  output reg         request_write,
  output reg  [5:0]  request_address,
  output reg  [31:0] request_data,
  input  wire        acknowledge,
  input  wire [31:0] acknowledge_data
);

  localparam [1:0] STATE_IDLE   = 2'd0;
  localparam [1:0] STATE_HEADER = 2'd1;
  localparam [1:0] STATE_WAIT   = 2'd2;
  localparam [1:0] STATE_DATA   = 2'd3;

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  reg        input_enable;
  reg        in_valid;
  reg [31:0] in_data;

  // Words are taken one edge after the logic leaves reset, so nothing that
  // arrives within 4 cycles of the ring reset's release is used.
  always @(posedge clk) begin
    if (!ready_rst_n) begin
      input_enable <= 1'b0;
    end else begin
      input_enable <= rst_n;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid & input_enable;
    end
  end

  always @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------

  reg [1:0]  state;
  reg [31:0] header;
  reg [31:0] data;

  wire       header_write   = header[31];
  wire       header_ack     = header[30];
  wire [5:0] header_hop     = header[29:24];
  wire       header_execute = ~header_ack & (header_hop == 6'd0);

  wire [31:0] forward_header = header_ack ? header : {header[31:30], header_hop - 6'd1, header[23:0]};
  wire [31:0] ack_header     = {header[31], 1'b1, header[29:0]};

  // --------------------------------------------------------------------------
  // Acknowledge from the core
  // --------------------------------------------------------------------------

  wire acknowledge_sync;
  reg  acknowledge_seen;

  fbwc_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk   (clk),
    .clear (~link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  wire acknowledge_new = acknowledge_sync ^ acknowledge_seen;
  wire link_ready      = link_rst_n;
  wire frame_complete  = (state == STATE_HEADER) & in_valid;
  wire start_request   = frame_complete & header_execute & link_ready;
  wire finish_request  = (state == STATE_WAIT) & link_ready & acknowledge_new;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (in_valid) begin
            state <= STATE_HEADER;
          end
        end
        STATE_HEADER: begin
          // a header without a data word on the next cycle is dropped
          if (!in_valid) begin
            state <= STATE_IDLE;
          end else if (!header_execute) begin
            state <= STATE_DATA;
          end else if (link_ready) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_WAIT: begin
          // a core reset drops the frame being executed
          if (!link_ready) begin
            state <= STATE_IDLE;
          end else if (acknowledge_new) begin
            state <= STATE_DATA;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if ((state == STATE_IDLE) & in_valid) begin
      header <= in_data;
    end
  end

  always @(posedge clk) begin
    if (frame_complete) begin
      data <= in_data;
    end else if (finish_request & ~header_write) begin
      data <= acknowledge_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!ready_rst_n || !rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (frame_complete & ~header_execute) | finish_request | (state == STATE_DATA);
    end
  end

  always @(posedge clk) begin
    if (frame_complete & ~header_execute) begin
      ring_out_data <= forward_header;
    end else if (finish_request) begin
      ring_out_data <= ack_header;
    end else if (state == STATE_DATA) begin
      ring_out_data <= data;
    end
  end

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!link_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= 6'd0;
      request_data <= 32'd0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (start_request) begin
        request <= ~request;
        request_write <= header_write;
        request_address <= header[7:2];
        request_data <= in_data;
      end
      if (finish_request) begin
        acknowledge_seen <= acknowledge_sync;
      end
    end
  end

endmodule
