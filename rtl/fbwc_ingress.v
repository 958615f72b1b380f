// ==========================================================================
// fbwc_ingress.v : quad ingress partition
// ==========================================================================
module fbwc_ingress (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,

  input  wire         quad0_valid,
  output wire         quad0_ready,
  input  wire [175:0] quad0_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         quad0_urgent,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         quad1_valid,
  output wire         quad1_ready,
  input  wire [175:0] quad1_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         quad1_urgent,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         quad2_valid,
  output wire         quad2_ready,
  input  wire [175:0] quad2_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         quad2_urgent,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         quad3_valid,
  output wire         quad3_ready,
  input  wire [175:0] quad3_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         quad3_urgent,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire         flush_req,
  output wire         flush_done,
  input  wire         accept_enable,
  output wire         flush_pending,
  input  wire         flush_complete,
  output wire         ingress_idle,
  output wire [2:0]   quad_count,

  output wire         qbus0_valid,
  output wire [165:0] qbus0_data,
  input  wire         qbus0_credit,
  output wire         qbus1_valid,
  output wire [165:0] qbus1_data,
  input  wire         qbus1_credit,
  output wire         qbus2_valid,
  output wire [165:0] qbus2_data,
  input  wire         qbus2_credit,
  output wire         qbus3_valid,
  output wire [165:0] qbus3_data,
  input  wire         qbus3_credit
);

  // The flow stitches the scan chains.
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  wire       reset_early;
  wire       reset;
  wire       ready_enable;
  wire [3:0] stage_valid;
  wire       queues_empty;
  wire       credits_full;

  fbwc_ingress_control u_control (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .reset_early    (reset_early),
    .reset          (reset),
    .ready_enable   (ready_enable),
    .accept_enable  (accept_enable),
    .flush_req      (flush_req),
    .flush_complete (flush_complete),
    .flush_pending  (flush_pending),
    .flush_done     (flush_done),
    .stage_valid    (stage_valid),
    .queues_empty   (queues_empty),
    .credits_full   (credits_full),
    .quad_count     (quad_count),
    .ingress_idle   (ingress_idle)
  );

  // --------------------------------------------------------------------------
  // Per-port buses
  // --------------------------------------------------------------------------

  wire [3:0]    quad_valid = {quad3_valid, quad2_valid, quad1_valid, quad0_valid};
  wire [3:0]    quad_ready;
  wire [703:0]  quad_data  = {quad3_data, quad2_data, quad1_data, quad0_data};

  wire [7:0]    stage_slice;
  wire [15:0]   stage_slice_select;
  wire [95:0]   compare_select;
  wire [663:0]  stage_quad;
  wire [87:0]   stage_key;

  wire [5631:0] entry_key;
  wire [255:0]  entry_valid;
  wire [63:0]   queue_tail;
  wire [63:0]   queue_count;
  wire [15:0]   head_ready;

  wire [15:0]   read_select;
  wire [15:0]   read_slot;
  wire [663:0]  read_quad;

  wire [15:0]   request;
  wire [15:0]   accept;
  wire [3:0]    credit_available;

  assign quad0_ready = quad_ready[0];
  assign quad1_ready = quad_ready[1];
  assign quad2_ready = quad_ready[2];
  assign quad3_ready = quad_ready[3];

  assign queues_empty = ~|queue_count;

  genvar p;
  genvar j;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port

      // ----------------------------------------------------------------------
      // Views of the other three ports
      // ----------------------------------------------------------------------

      wire [2:0]    other_new_valid;
      wire [11:0]   other_new_slice_select;
      wire [65:0]   other_new_key;
      wire [4223:0] other_entry_key;
      wire [191:0]  other_entry_valid;
      wire [47:0]   other_tail;
      wire [11:0]   other_read_select;
      wire [11:0]   other_read_slot;

      for (j = 0; j < 3; j = j + 1) begin : g_other
        localparam integer OTHER = (j < p) ? j : j + 1;

        assign other_new_valid[j]                  = stage_valid[OTHER];
        assign other_new_slice_select[4*j +: 4]    = stage_slice_select[4*OTHER +: 4];
        assign other_new_key[22*j +: 22]        = stage_key[22*OTHER +: 22];
        assign other_entry_key[1408*j +: 1408] = entry_key[1408*OTHER +: 1408];
        assign other_entry_valid[64*j +: 64]       = entry_valid[64*OTHER +: 64];
        assign other_tail[16*j +: 16]              = queue_tail[16*OTHER +: 16];
        assign other_read_select[4*j +: 4]         = read_select[4*OTHER +: 4];
        assign other_read_slot[4*j +: 4]           = read_slot[4*OTHER +: 4];
      end

      // ----------------------------------------------------------------------
      // Capture, compare and queue
      // ----------------------------------------------------------------------

      wire [47:0] match_entry;
      wire [2:0]  match_append;
      wire [11:0] match_tail;

      fbwc_input_stage u_input (
        .clk                (core_clk),
        .reset_early        (reset_early),
        .reset              (reset),
        .scan_en            (scan_en),
        .quad_valid         (quad_valid[p]),
        .quad_ready         (quad_ready[p]),
        .quad_data          (quad_data[176*p +: 176]),
        .ready_enable       (ready_enable),
        .queue_count        (queue_count[16*p +: 16]),
        .stage_valid        (stage_valid[p]),
        .stage_slice        (stage_slice[2*p +: 2]),
        .stage_slice_select (stage_slice_select[4*p +: 4]),
        .compare_select     (compare_select[24*p +: 24]),
        .stage_quad         (stage_quad[166*p +: 166]),
        .stage_key          (stage_key[22*p +: 22])
      );

      fbwc_arrival_compare #(
        .PORT (p)
      ) u_compare (
        .new_slice_select       (stage_slice_select[4*p +: 4]),
        .compare_select         (compare_select[24*p +: 24]),
        .new_key                (stage_key[22*p +: 22]),
        .other_new_valid        (other_new_valid),
        .other_new_slice_select (other_new_slice_select),
        .other_new_key          (other_new_key),
        .other_entry_key        (other_entry_key),
        .other_entry_valid      (other_entry_valid),
        .other_tail             (other_tail),
        .match_entry            (match_entry),
        .match_append           (match_append),
        .match_tail             (match_tail)
      );

      fbwc_port_queue u_queue (
        .clk                 (core_clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .append_valid        (stage_valid[p]),
        .append_slice        (stage_slice[2*p +: 2]),
        .append_slice_select (stage_slice_select[4*p +: 4]),
        .append_quad         (stage_quad[166*p +: 166]),
        .append_key          (stage_key[22*p +: 22]),
        .match_entry         (match_entry),
        .match_append        (match_append),
        .match_tail          (match_tail),
        .other_read_select   (other_read_select),
        .other_read_slot     (other_read_slot),
        .accept              (accept[4*p +: 4]),
        .head_ready          (head_ready[4*p +: 4]),
        .entry_key           (entry_key[1408*p +: 1408]),
        .entry_valid         (entry_valid[64*p +: 64]),
        .queue_tail          (queue_tail[16*p +: 16]),
        .queue_count         (queue_count[16*p +: 16]),
        .read_select         (read_select[4*p +: 4]),
        .read_slot           (read_slot[4*p +: 4]),
        .read_quad           (read_quad[166*p +: 166])
      );

      assign request[4*p +: 4] = head_ready[4*p +: 4] & credit_available;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Allocation and credits
  // --------------------------------------------------------------------------

  fbwc_allocator u_allocator (
    .clk         (core_clk),
    .reset       (reset),
    .request     (request),
    .accept      (accept)
  );

  wire [3:0] credit_take = accept[3:0] | accept[7:4] | accept[11:8] | accept[15:12];

  fbwc_ingress_credit u_credit (
    .clk              (core_clk),
    .reset            (reset),
    .credit_return    ({qbus3_credit, qbus2_credit, qbus1_credit, qbus0_credit}),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .credits_full     (credits_full)
  );

  // --------------------------------------------------------------------------
  // Quad buses
  // --------------------------------------------------------------------------

  wire [3:0]   qbus_valid;
  wire [663:0] qbus_data;

  fbwc_crossbar u_crossbar (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_select (read_select),
    .read_quad   (read_quad),
    .qbus_valid  (qbus_valid),
    .qbus_data   (qbus_data)
  );

  assign qbus0_valid = qbus_valid[0];
  assign qbus1_valid = qbus_valid[1];
  assign qbus2_valid = qbus_valid[2];
  assign qbus3_valid = qbus_valid[3];
  assign qbus0_data  = qbus_data[165:0];
  assign qbus1_data  = qbus_data[331:166];
  assign qbus2_data  = qbus_data[497:332];
  assign qbus3_data  = qbus_data[663:498];

endmodule
