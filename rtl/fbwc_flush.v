// ==========================================================================
// fbwc_flush.v : pin and software flush control, idle status
// ==========================================================================
module fbwc_flush (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       flush_pending,
  input  wire       ingress_idle,
  input  wire [3:0] slice_idle,
  input  wire       top_idle,
  input  wire       enable,
  input  wire       software_flush_start,

  output reg        flush_complete,
  output reg  [3:0] evict_all,
  output reg        accept_enable,
  output wire       flush_busy,
  output reg        software_flush,
  output wire       block_idle
);

  localparam [1:0] STATE_IDLE  = 2'd0;
  localparam [1:0] STATE_DRAIN = 2'd1;
  localparam [1:0] STATE_EVICT = 2'd2;
  localparam [1:0] STATE_DONE  = 2'd3;

  localparam [4:0] STABLE_CYCLES = 5'd16;

  // --------------------------------------------------------------------------
  // Partition status capture
  // --------------------------------------------------------------------------

  reg       pending;
  reg       ingress_quiet;
  reg [3:0] slice_quiet;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ingress_quiet <= 1'b0;
      slice_quiet <= 4'd0;
    end else begin
      pending <= flush_pending;
      ingress_quiet <= ingress_idle;
      slice_quiet <= slice_idle;
    end
  end

  wire quads_drained = ingress_quiet & (&slice_quiet);

  assign block_idle = quads_drained & top_idle;

  // --------------------------------------------------------------------------
  // Flush sequence
  // --------------------------------------------------------------------------

  reg [1:0] state;
  reg [4:0] stable_count;

  // Idle flags reach this block several edges after the quads or tiles that
  // they cover, so each condition must hold for 16 cycles in a row.
  wire counting   = (state == STATE_DRAIN) | (state == STATE_EVICT);
  wire condition  = (state == STATE_EVICT) ? block_idle : quads_drained;
  wire stable     = stable_count == STABLE_CYCLES;
  wire start      = (state == STATE_IDLE) & (pending | software_flush_start);
  wire drain_end  = (state == STATE_DRAIN) & stable;
  wire evict_end  = (state == STATE_EVICT) & stable;

  always @(posedge clk) begin
    if (!rst_n) begin
      stable_count <= 5'd0;
    end else if (!counting || !condition || drain_end || evict_end) begin
      stable_count <= 5'd0;
    end else if (!stable) begin
      stable_count <= stable_count + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drain_end) begin
            state <= STATE_EVICT;
          end
        end
        STATE_EVICT: begin
          if (evict_end) begin
            state <= pending ? STATE_DONE : STATE_IDLE;
          end
        end
        default: begin
          if (!pending) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = state != STATE_IDLE;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      software_flush <= 1'b0;
    end else if (start) begin
      software_flush <= software_flush_start;
    end else if (evict_end) begin
      software_flush <= 1'b0;
    end
  end

  // one flop for each slice, kept apart in synthesis
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_evict_all
      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          evict_all[s] <= 1'b0;
        end else if (drain_end) begin
          evict_all[s] <= 1'b1;
        end else if (evict_end) begin
          evict_all[s] <= 1'b0;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_complete <= 1'b0;
    end else begin
      flush_complete <= (evict_end | (state == STATE_DONE)) & pending;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= enable & ~software_flush;
    end
  end

endmodule
