// ==========================================================================
// fbwc_input_stage.v : quad port capture register and ready flop
// ==========================================================================
module fbwc_input_stage (
  input  wire         clk,
  input  wire         reset_early,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         quad_valid,
  output reg          quad_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [175:0] quad_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire         ready_enable,
  input  wire [15:0]  queue_count,

  output reg          stage_valid,
  output wire [1:0]   stage_slice,
  output wire [3:0]   stage_slice_select,
  output wire [23:0]  compare_select,
  output wire [165:0] stage_quad,
  output wire [21:0]  stage_key
);

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  wire transfer = quad_valid & quad_ready;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= transfer;
    end
  end

  // The stamp (bits 175:168) has no consumer inside the block, so it is not
  // captured. The slice is held one-hot, which takes a decoder out of the
  // compare cycle.
  wire        capture_clock;
  reg [165:0] stage_data;
  reg [3:0]   slice_select;

  fbwc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (transfer),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always @(posedge capture_clock) begin
    stage_data   <= {quad_data[167:150], quad_data[147:0]};
    slice_select <= 4'd1 << quad_data[149:148];
  end

  // Six copies of the slice select steer the key multiplexers of the
  // compare, each 22 x 4 x 8 of them, which one flop drives only through
  // four buffer levels.
  (* keep *) reg [23:0] select_copy;

  always @(posedge capture_clock) begin
    select_copy <= {6{4'd1 << quad_data[149:148]}};
  end

  assign compare_select = select_copy;

  assign stage_slice_select = slice_select;
  assign stage_slice        = {slice_select[3] | slice_select[2], slice_select[3] | slice_select[1]};
  assign stage_quad         = stage_data;

  // pixel key {qy, qx, tile[19:2]}
  assign stage_key = {stage_data[147:144], stage_data[165:148]};

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is granted only if every slice queue can hold the quad in this
  // stage, a quad that may be transferred on the coming edge and the one
  // this ready admits, with at most 15 of the 16 slots in use. Keeping one
  // slot free means a slot popped on one edge is never written on the next
  // edge, when the buffer reads it.
  reg [3:0] slice_room;

  integer s;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      slice_room[s] = ({1'b0, queue_count[4*s +: 4]}
                       + {4'd0, stage_valid & slice_select[s]}
                       + {4'd0, quad_ready}) <= 5'd14;
    end
  end

  always @(posedge clk) begin
    if (reset_early) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= ready_enable & (&slice_room);
    end
  end

endmodule
