// ==========================================================================
// fbwc_ingress_control.v : ingress reset, enable, flush and status
// ==========================================================================
module fbwc_ingress_control (
  input  wire       clk,
  input  wire       rst_n,

  output reg        reset_early,
  output reg        reset,
  output wire       ready_enable,

  input  wire       accept_enable,
  input  wire       flush_req,
  input  wire       flush_complete,
  output reg        flush_pending,
  output reg        flush_done,

  input  wire [3:0] stage_valid,
  input  wire       queues_empty,
  input  wire       credits_full,
  output reg  [2:0] quad_count,
  output reg        ingress_idle
);

  // --------------------------------------------------------------------------
  // Reset stages
  // --------------------------------------------------------------------------

  // Stage 1 clears the ready flops and stage 2 the logic behind them, so
  // ready falls one edge before the logic enters reset.
  always @(posedge clk) begin
    reset_early <= ~rst_n;
    reset       <= reset_early;
  end

  // ready stays low for 8 cycles after the logic leaves reset
  reg [3:0] warm_count;

  wire warm = warm_count[3];

  always @(posedge clk) begin
    if (reset) begin
      warm_count <= 4'd0;
    end else if (!warm) begin
      warm_count <= warm_count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Enable and flush
  // --------------------------------------------------------------------------

  reg accept_enabled;
  reg flush_sampled;
  reg flush_complete_sampled;

  always @(posedge clk) begin
    if (reset) begin
      accept_enabled         <= 1'b0;
      flush_sampled          <= 1'b0;
      flush_complete_sampled <= 1'b0;
    end else begin
      accept_enabled         <= accept_enable;
      flush_sampled          <= flush_req;
      flush_complete_sampled <= flush_complete;
    end
  end

  // A new request is passed on only after the top has dropped
  // flush_complete of the previous one, so a quick lower and raise of
  // flush_req cannot reuse a stale completion.
  always @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      flush_done    <= 1'b0;
    end else begin
      flush_pending <= flush_sampled & (flush_pending | ~flush_complete_sampled);
      flush_done    <= flush_sampled & flush_pending & flush_complete_sampled;
    end
  end

  assign ready_enable = accept_enabled & ~flush_sampled & warm;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      quad_count   <= 3'd0;
      ingress_idle <= 1'b0;
    end else begin
      quad_count   <= {2'd0, stage_valid[0]}
                    + {2'd0, stage_valid[1]}
                    + {2'd0, stage_valid[2]}
                    + {2'd0, stage_valid[3]};
      ingress_idle <= ~|stage_valid & queues_empty & credits_full;
    end
  end

endmodule
