// ==========================================================================
// fbwc_tb_scoreboard.sv : quads and bursts against the reference model
// ==========================================================================
`timescale 1ns/1ps

module fbwc_tb_scoreboard
  import fbwc_ref_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          quad_valid,
  input  logic [3:0]          quad_ready,
  input  logic [3:0][175:0]   quad_data,
  input  logic                awvalid,
  input  logic                awready,
  input  logic [1:0]          awid,
  input  logic [39:0]         awaddr,
  input  logic                wvalid,
  input  logic                wready,
  input  logic [255:0]        wdata,
  input  logic [31:0]         wstrb,
  input  logic                wlast,
  input  logic                bvalid,
  input  logic                bready,
  input  logic [1:0]          bresp,
  input  logic                flush_done
);

  fbwc_ref       model;
  int            errors = 0;
  longint        cycle = 0;
  logic [39:0]   fb_base = '0;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  longint        quads = 0;
  longint        quads_by_port [4] = '{0, 0, 0, 0};
  longint        quads_discarded = 0;
  longint        bursts = 0;
  longint        aw_count = 0;
  longint        w_started = 0;
  longint        b_count = 0;
  longint        b_errors = 0;
  longint        same_edge_pairs = 0;
  longint        w_beats = 0;
  longint        port_stalls = 0;
  int            max_outstanding = 0;
  bit            over_limit = 1'b0;

  // Tiles of recent bursts, for directed eviction checks
  int            burst_tiles [$];

  // --------------------------------------------------------------------------
  // Burst assembly
  // --------------------------------------------------------------------------
  logic [39:0]   aw_addresses [$];
  int            aw_ids [$];
  logic [2047:0] w_data_queue [$];
  logic [255:0]  w_strobe_queue [$];
  logic [2047:0] beat_data;
  logic [255:0]  beat_strobe;
  int            beats = 0;
  bit            previous_flush_done = 1'b0;

  initial model = new();

  // Repeats of one kind of error are counted but printed ten times only.
  int          error_kinds [string];

  function automatic void fail(input string message);
    string kind;
    kind = message.substr(0, 27);
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 10) $display("ERROR %0t scoreboard: %s", $realtime, message);
    errors++;
  endfunction

  function automatic void clear_bursts();
    aw_addresses.delete();
    aw_ids.delete();
    w_data_queue.delete();
    w_strobe_queue.delete();
    beats = 0;
  endfunction

  function automatic longint outstanding();
    longint started;
    started = aw_count > w_started ? aw_count : w_started;
    return started - b_count;
  endfunction

  function automatic void check_burst(input logic [39:0] address, input int id, input logic [2047:0] data,
                                      input logic [255:0] strobe);
    logic [39:0] offset;
    int tile;
    string message;
    offset = address - fb_base;
    tile = int'(offset[27:8]);
    if (offset[7:0] != 0 || offset[39:28] != 0) begin
      fail($sformatf("awaddr %010h is not FB_BASE %010h plus 256 times a tile", address, fb_base));
      return;
    end
    if (id != (tile & 3)) fail($sformatf("tile 0x%05h burst with awid %0d", tile, id));
    message = model.burst(tile, data, strobe);
    if (message != "") fail($sformatf("burst mismatch: %s", message));
    bursts++;
    burst_tiles.push_back(tile);
    if (burst_tiles.size() > 4096) void'(burst_tiles.pop_front());
  endfunction

  // Drain check: every accepted quad written and acknowledged.
  function automatic void check_drained(input string when);
    string message;
    if (model.pending_total != 0) begin
      fail($sformatf("%s: %0d accepted quads not written, first %s", when, model.pending_total, model.first_pending()));
    end
    if (outstanding() != 0 || aw_addresses.size() != 0 || w_data_queue.size() != 0 || beats != 0) begin
      fail($sformatf("%s: bursts still open (%0d without response, %0d AW and %0d W unmatched, %0d beats)",
                     when, outstanding(), aw_addresses.size(), w_data_queue.size(), beats));
    end
    message = model.compare_images();
    if (message != "") fail($sformatf("%s: memory differs from the reference image: %s", when, message));
  endfunction

  function automatic void check_drained_before(input longint cycle_limit, input string when);
    int count;
    count = model.pending_before(cycle_limit);
    if (count != 0) begin
      fail($sformatf("%s: %0d quads accepted before cycle %0d not written, first %s", when, count, cycle_limit, model.first_pending()));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Counters stay monotonic; the open-burst count restarts at zero.
  always @(negedge rst_n) begin
    model.core_reset();
    clear_bursts();
    aw_count = b_count;
    w_started = b_count;
  end

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;

    // Flush completion is judged before this edge's handshakes.
    if (flush_done && !previous_flush_done && rst_n) begin
      check_drained("flush_done rose");
    end
    previous_flush_done = flush_done;

    for (int port = 0; port < 4; port++) begin
      for (int other = port + 1; other < 4; other++) begin
        if ((quad_valid[port] && quad_ready[port]) && (quad_valid[other] && quad_ready[other]) &&
            key_of(quad_data[port]) == key_of(quad_data[other])) same_edge_pairs++;
      end
    end

    for (int port = 0; port < 4; port++) begin
      if (quad_valid[port] && !quad_ready[port]) port_stalls++;
      if (quad_valid[port] && quad_ready[port]) begin
        if (!rst_n) begin
          quads_discarded++;
        end else begin
          model.accept(quad_data[port], cycle, port);
          quads++;
          quads_by_port[port]++;
          if (model.pending_length(key_of(quad_data[port])) > 250) begin
            fail("bench limit: more than 250 pending quads on one pixel key");
          end
        end
      end
    end

    if (rst_n) begin
      if (awvalid && awready) begin
        aw_addresses.push_back(awaddr);
        aw_ids.push_back(int'(awid));
        aw_count++;
      end

      if (wvalid && wready) begin
        w_beats++;
        if (beats == 0) w_started++;
        beat_data[256*beats +: 256] = wdata;
        beat_strobe[32*beats +: 32] = wstrb;
        beats++;
        if (wlast != (beats == 8)) fail($sformatf("wlast %0d on beat %0d of a burst", wlast, beats));
        if (wlast || beats == 8) begin
          w_data_queue.push_back(beat_data);
          w_strobe_queue.push_back(beat_strobe);
          beats = 0;
        end
      end

      while (aw_addresses.size() > 0 && w_data_queue.size() > 0) begin
        check_burst(aw_addresses.pop_front(), aw_ids.pop_front(), w_data_queue.pop_front(), w_strobe_queue.pop_front());
      end

      if (bvalid && bready) begin
        b_count++;
        if (bresp[1]) b_errors++;
        if (b_count > aw_count) fail("B response accepted for a burst whose AW was not sent");
      end

      if (outstanding() > max_outstanding) max_outstanding = int'(outstanding());
      if (outstanding() > 16 && !over_limit) begin
        fail($sformatf("%0d bursts sent without a response, limit 16 (%0d AW and %0d W bursts started, %0d responses)",
                       outstanding(), aw_count - b_count, w_started - b_count, b_count));
      end
      over_limit = outstanding() > 16;
    end
  end

endmodule
