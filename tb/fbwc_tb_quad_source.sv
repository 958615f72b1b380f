// ==========================================================================
// fbwc_tb_quad_source.sv : quad senders for the four ports
// ==========================================================================
`timescale 1ns/1ps

module fbwc_tb_quad_source (
  input  logic                clk,
  input  logic [3:0]          ready,
  output logic [3:0]          valid,
  output logic [3:0][175:0]   data,
  output logic [3:0]          urgent
);

  typedef struct {
    logic [175:0] bits;
    int           order;
    bit           exempt;
  } item_t;

  item_t       queue_by_port [4][$];
  int          order_by_key [int][$];
  int          next_order = 0;
  bit [3:0]    hold = '0;
  int          gap_percent = 0;
  bit          urgent_random = 1'b1;
  int          errors = 0;
  bit [3:0]    presenting = '0;

  // Draws a quad for each port whose queue is empty, while it is set
  fbwc_tb_pkg::fbwc_quad_feed feed = null;

  // Last quads transferred on each port
  logic [175:0] recent [4][$];

  // --------------------------------------------------------------------------
  // Queue interface
  // --------------------------------------------------------------------------
  // An exempt quad skips the stamp-order rule; it is used to transfer two
  // quads of one pixel key on purpose.
  function automatic void push(input int port, input logic [175:0] bits, input bit exempt = 1'b0);
    item_t item;
    int key;
    item.bits = bits;
    item.order = next_order;
    item.exempt = exempt;
    next_order++;
    key = int'(bits[167:144]);
    if (!exempt) order_by_key[key].push_back(item.order);
    queue_by_port[port].push_back(item);
  endfunction

  function automatic int depth(input int port);
    return queue_by_port[port].size();
  endfunction

  function automatic int total_depth();
    return queue_by_port[0].size() + queue_by_port[1].size() + queue_by_port[2].size() + queue_by_port[3].size();
  endfunction

  // The head may be presented once every stamp-older quad of its pixel key
  // has been transferred.
  function automatic bit eligible(input item_t item);
    int key;
    key = int'(item.bits[167:144]);
    if (item.exempt) return !order_by_key.exists(key);
    return order_by_key[key][0] == item.order;
  endfunction

  function automatic void retire(input item_t item);
    int key;
    key = int'(item.bits[167:144]);
    if (item.exempt) return;
    if (!order_by_key.exists(key) || order_by_key[key][0] != item.order) begin
      $display("ERROR %0t quad source: transfer out of stamp order on key %06h", $realtime, key);
      errors++;
    end else begin
      void'(order_by_key[key].pop_front());
      if (order_by_key[key].size() == 0) order_by_key.delete(key);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Presentation
  // --------------------------------------------------------------------------
  fbwc_tb_pkg::fbwc_random rng = new(64'h51);

  initial begin
    valid = '0;
    data = '0;
    urgent = '0;
  end

  // The rising edge only notes the transfers. The queues change and the
  // next quads are driven on the falling edge, so no input changes at the
  // edge that samples it, and the test sees the queues change only there.
  bit [3:0]    transferred = '0;

  always @(posedge clk) transferred = presenting & valid & ready;

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (transferred[port]) begin
        if (feed != null) feed.taken(port, queue_by_port[port][0].bits);
        retire(queue_by_port[port][0]);
        recent[port].push_back(queue_by_port[port][0].bits);
        if (recent[port].size() > 16) void'(recent[port].pop_front());
        void'(queue_by_port[port].pop_front());
        presenting[port] = 1'b0;
      end
    end
    transferred = '0;

    if (feed != null) begin
      feed.start_cycle();
      for (int port = 0; port < 4; port++) begin
        if (!hold[port] && queue_by_port[port].size() == 0) push(port, feed.next(port));
      end
    end

    for (int port = 0; port < 4; port++) begin
      if (!presenting[port] && !hold[port] && queue_by_port[port].size() > 0) begin
        if (eligible(queue_by_port[port][0])) begin
          if (gap_percent == 0 || rng.range(99) >= gap_percent) presenting[port] = 1'b1;
        end
      end
    end

    for (int port = 0; port < 4; port++) begin
      valid[port] = presenting[port];
      if (presenting[port]) data[port] = queue_by_port[port][0].bits;
    end
    urgent = urgent_random ? 4'(rng.next()) : '0;
  end

endmodule
