// ==========================================================================
// fbwc_tb_protocol_checker.sv : port protocol, reset and flush rules
// ==========================================================================
`timescale 1ns/1ps

module fbwc_tb_protocol_checker (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          quad_valid,
  input  logic [3:0]          quad_ready,
  input  logic                flush_req,
  input  logic                flush_done,
  input  logic                awvalid,
  input  logic                awready,
  input  logic [1:0]          awid,
  input  logic [39:0]         awaddr,
  input  logic [7:0]          awlen,
  input  logic [2:0]          awsize,
  input  logic [1:0]          awburst,
  input  logic [3:0]          awcache,
  input  logic [2:0]          awprot,
  input  logic                wvalid,
  input  logic                wready,
  input  logic [255:0]        wdata,
  input  logic [31:0]         wstrb,
  input  logic                wlast,
  input  logic                bready
);

  // Edges allowed for ready to fall after core_rst_n is asserted, edges
  // that ready must stay low after release, and the edges after which
  // axi_bready must be high again.
  localparam int READY_FALL_EDGES  = 6;
  localparam int READY_HOLD_EDGES  = 8;
  localparam int BREADY_RISE_EDGES = 16;

  int          errors = 0;
  longint      cycle = 0;

  // Settings from the test. While AXI_ATTR changes, a burst may carry the
  // previous attributes until the first burst with the new ones.
  logic [6:0]  axi_attr = 7'h03;
  logic [6:0]  axi_attr_previous = 7'h03;
  bit          attr_changing = 1'b0;
  bit          enable_off = 1'b1;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int          edges_in_reset = 0;
  int          edges_after_release = 1000;
  bit          aw_pending = 1'b0;
  logic [61:0] aw_payload;
  bit          w_pending = 1'b0;
  logic [288:0] w_payload;

  typedef enum int {FLUSH_IDLE, FLUSH_REQUESTED, FLUSH_RELEASED} flush_state_t;
  flush_state_t flush_state = FLUSH_IDLE;
  int          flush_edges = 0;
  longint      flush_start_cycle = 0;
  longint      flush_done_cycle = 0;
  longint      last_accept_cycle = -1000;
  int          flush_offset = -1;
  longint      accepts_first_edges [2] = '{0, 0};

  // Repeats of one kind of error are counted but printed ten times only.
  int          error_kinds [string];

  function automatic void fail(input string message);
    string kind;
    kind = message.substr(0, 27);
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 10) $display("ERROR %0t protocol: %s", $realtime, message);
    errors++;
  endfunction

  // --------------------------------------------------------------------------
  // AXI valids follow the reset pin
  // --------------------------------------------------------------------------
  always @(negedge rst_n) begin
    #0.01;
    if (!rst_n && (awvalid || wvalid)) fail("axi_awvalid or axi_wvalid high with core_rst_n low");
  end

  always @(negedge clk) begin
    if (!rst_n && (awvalid || wvalid)) fail("axi_awvalid or axi_wvalid high with core_rst_n low");
  end

  // --------------------------------------------------------------------------
  // Edge checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    bit ready_quiet;
    cycle++;

    // Reset windows
    if (!rst_n) begin
      edges_in_reset++;
      edges_after_release = 0;
    end else begin
      if (edges_in_reset > 0) edges_after_release = 0;
      edges_in_reset = 0;
      edges_after_release++;
    end
    if (!rst_n && (awvalid || wvalid)) fail("axi_awvalid or axi_wvalid high with core_rst_n low");

    ready_quiet = (!rst_n && edges_in_reset > READY_FALL_EDGES) || (rst_n && edges_after_release <= READY_HOLD_EDGES);
    if (ready_quiet && quad_ready != 0) begin
      fail($sformatf("quad ready %b in reset (%0d edges in reset, %0d edges after release)", quad_ready,
                     edges_in_reset, edges_after_release));
    end
    if (ready_quiet && bready) begin
      fail($sformatf("axi_bready high in reset (%0d edges in reset, %0d edges after release)", edges_in_reset,
                     edges_after_release));
    end
    if (rst_n && edges_after_release > BREADY_RISE_EDGES && !bready) begin
      fail($sformatf("axi_bready low %0d edges after core reset", edges_after_release));
    end
    if (!rst_n && edges_in_reset > READY_FALL_EDGES && flush_done) fail("flush_done high during core reset");

    // ENABLE known to be 0
    if (enable_off && quad_ready != 0 && !(!rst_n && edges_in_reset <= READY_FALL_EDGES)) begin
      fail($sformatf("quad ready %b while CTRL.ENABLE is 0", quad_ready));
    end

    // AW channel
    if (rst_n) begin
      if (aw_pending && !(awvalid && {awid, awaddr, awlen, awsize, awburst, awcache, awprot} == aw_payload)) begin
        fail("AW valid or payload changed before awready");
      end
      if (awvalid && awready) begin
        if (awlen != 8'd7) fail($sformatf("awlen %0d", awlen));
        if (awsize != 3'd5) fail($sformatf("awsize %0d", awsize));
        if (awburst != 2'd1) fail($sformatf("awburst %0d", awburst));
        if ({awprot, awcache} == axi_attr) begin
          attr_changing = 1'b0;
        end else if (!(attr_changing && {awprot, awcache} == axi_attr_previous)) begin
          fail($sformatf("awcache %0d awprot %0d with AXI_ATTR %02h%s", awcache, awprot, axi_attr,
                         attr_changing ? $sformatf(" (before %02h)", axi_attr_previous) : ""));
        end
      end
      aw_pending = awvalid && !awready;
      aw_payload = {awid, awaddr, awlen, awsize, awburst, awcache, awprot};

      if (w_pending && !(wvalid && {wdata, wstrb, wlast} == w_payload)) fail("W valid or payload changed before wready");
      w_pending = wvalid && !wready;
      w_payload = {wdata, wstrb, wlast};
    end else begin
      aw_pending = 1'b0;
      w_pending = 1'b0;
    end

    // Flush handshake. flush_offset is the distance from the last
    // acceptance to the first edge that samples flush_req high.
    if ((quad_valid & quad_ready) != 0 && rst_n) last_accept_cycle = cycle;
    if (!rst_n) begin
      flush_state = FLUSH_IDLE;
      flush_edges = 0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_done) fail("flush_done high without flush_req");
          if (flush_req) begin
            flush_state = FLUSH_REQUESTED;
            flush_edges = 0;
            flush_start_cycle = cycle;
            flush_offset = int'(cycle - last_accept_cycle);
          end
        end
        FLUSH_REQUESTED: begin
          flush_edges++;
          if (flush_done && flush_done_cycle < flush_start_cycle) flush_done_cycle = cycle;
          if (!flush_done && flush_req && flush_done_cycle >= flush_start_cycle) fail("flush_done fell while flush_req is high");
          if (!flush_req) begin
            if (flush_done_cycle < flush_start_cycle) fail("flush_req fell before flush_done rose");
            flush_state = FLUSH_RELEASED;
          end
        end
        FLUSH_RELEASED: begin
          if (flush_req && flush_done) fail("flush_req raised again before flush_done fell");
          if (!flush_done) begin
            flush_state = flush_req ? FLUSH_REQUESTED : FLUSH_IDLE;
            last_accept_cycle = -1000;
          end
          if (!flush_done && flush_req) begin
            flush_edges = 0;
            flush_start_cycle = cycle;
            flush_offset = int'(cycle - last_accept_cycle);
          end
        end
      endcase
      if (flush_state == FLUSH_REQUESTED && flush_edges < 2 && (quad_valid & quad_ready) != 0) begin
        accepts_first_edges[flush_edges]++;
      end
      if (flush_state == FLUSH_REQUESTED && flush_edges >= 2 && (quad_valid & quad_ready) != 0) begin
        fail($sformatf("quad transferred %0d edges after flush_req was first sampled", flush_edges));
      end
      if (flush_state == FLUSH_RELEASED && flush_done && (quad_valid & quad_ready) != 0) begin
        fail("quad transferred while flush_done is high");
      end
    end
  end

endmodule
