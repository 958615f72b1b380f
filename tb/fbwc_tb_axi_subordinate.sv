// ==========================================================================
// fbwc_tb_axi_subordinate.sv : AXI4 write subordinate with stalls
// ==========================================================================
`timescale 1ns/1ps

module fbwc_tb_axi_subordinate (
  input  logic       clk,
  input  logic       resetn,
  input  logic       awvalid,
  output logic       awready,
  input  logic [1:0] awid,
  input  logic       wvalid,
  output logic       wready,
  input  logic       wlast,
  output logic       bvalid,
  input  logic       bready,
  output logic [1:0] bid,
  output logic [1:0] bresp
);

  typedef struct {
    int     id;
    longint due;
  } response_t;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int        aw_ready_percent = 100;
  int        w_ready_percent = 100;
  bit        aw_stall = 1'b0;
  bit        w_stall = 1'b0;
  bit        b_stall = 1'b0;
  int        b_latency_min = 1;
  int        b_latency_max = 4;
  int        error_percent = 0;
  bit        reorder = 1'b0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int        aw_ids [$];
  int        w_bursts_done = 0;
  response_t responses [$];
  longint    cycle = 0;
  bit        aw_taken = 1'b0;
  logic [1:0] awid_taken = '0;
  bit        w_last_taken = 1'b0;
  bit        b_taken = 1'b0;
  fbwc_tb_pkg::fbwc_random rng = new(64'h52);

  function automatic void clear();
    aw_ids.delete();
    w_bursts_done = 0;
    responses.delete();
  endfunction

  function automatic int outstanding();
    return responses.size() + (bvalid ? 1 : 0);
  endfunction

  // Next response: the oldest, or with reorder any whose ID has no older
  // response waiting.
  function automatic int pick_response();
    int choices [$];
    for (int i = 0; i < responses.size(); i++) begin
      bit older_same_id;
      older_same_id = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (responses[j].id == responses[i].id) older_same_id = 1'b1;
      end
      if (responses[i].due <= cycle && !older_same_id) choices.push_back(i);
      if (!reorder && i == 0) break;
    end
    if (choices.size() == 0) return -1;
    return choices[rng.range(choices.size() - 1)];
  endfunction

  // Handshakes are taken on the rising edge and the outputs change on the
  // falling edge. The reset pin clears them at once, as ARESETn does.
  always @(negedge resetn) begin
    clear();
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
  end

  always @(posedge clk) begin
    aw_taken = resetn && awvalid && awready;
    awid_taken = awid;
    w_last_taken = resetn && wvalid && wready && wlast;
    b_taken = resetn && bvalid && bready;
  end

  always @(negedge clk) begin
    if (!resetn) begin
      clear();
      awready = 1'b0;
      wready = 1'b0;
      bvalid = 1'b0;
      bid = '0;
      bresp = '0;
    end else begin
      cycle++;

      if (aw_taken) aw_ids.push_back(int'(awid_taken));
      if (w_last_taken) w_bursts_done++;
      aw_taken = 1'b0;
      w_last_taken = 1'b0;

      while (aw_ids.size() > 0 && w_bursts_done > 0) begin
        response_t response;
        response.id = aw_ids.pop_front();
        response.due = cycle + rng.range(b_latency_max, b_latency_min);
        responses.push_back(response);
        w_bursts_done--;
      end

      if (!bvalid || b_taken) begin
        int index;
        index = b_stall ? -1 : pick_response();
        if (index >= 0) begin
          bvalid = 1'b1;
          bid = 2'(responses[index].id);
          if (error_percent > 0 && rng.range(99) < error_percent) begin
            bresp = rng.range(1) ? 2'b10 : 2'b11;
          end else begin
            bresp = 2'b00;
          end
          responses.delete(index);
        end else begin
          bvalid = 1'b0;
        end
      end
      b_taken = 1'b0;

      awready = !aw_stall && (aw_ready_percent >= 100 || rng.range(99) < aw_ready_percent);
      wready = !w_stall && (w_ready_percent >= 100 || rng.range(99) < w_ready_percent);
    end
  end

endmodule
