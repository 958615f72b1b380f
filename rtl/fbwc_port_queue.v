// ==========================================================================
// fbwc_port_queue.v : port buffer with four slice queues
// ==========================================================================
module fbwc_port_queue (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire          append_valid,
  input  wire [1:0]    append_slice,
  input  wire [3:0]    append_slice_select,
  input  wire [165:0]  append_quad,
  input  wire [21:0]   append_key,
  input  wire [47:0]   match_entry,
  input  wire [2:0]    match_append,
  input  wire [11:0]   match_tail,

  input  wire [11:0]   other_read_select,
  input  wire [11:0]   other_read_slot,

  input  wire [3:0]    accept,
  output wire [3:0]    head_ready,

  output wire [1407:0] entry_key,
  output wire [63:0]   entry_valid,
  output wire [15:0]   queue_tail,
  output wire [15:0]   queue_count,

  output reg  [3:0]    read_select,
  output reg  [3:0]    read_slot,
  output wire [165:0]  read_quad
);

  wire [15:0] queue_head;
  wire [3:0]  ready_next;

  // at least two bits set
  function at_least_two;
    input [15:0] bits;
    reg   [3:0]  group_any;
    reg   [3:0]  group_two;
    integer g;
    begin
      for (g = 0; g < 4; g = g + 1) begin
        group_any[g] = |bits[4*g +: 4];
        group_two[g] = (bits[4*g] & (bits[4*g+1] | bits[4*g+2] | bits[4*g+3]))
                     | (bits[4*g+1] & (bits[4*g+2] | bits[4*g+3]))
                     | (bits[4*g+2] & bits[4*g+3]);
      end
      at_least_two = (|group_two)
                   | (group_any[0] & (group_any[1] | group_any[2] | group_any[3]))
                   | (group_any[1] & (group_any[2] | group_any[3]))
                   | (group_any[2] & group_any[3]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Wait of the last appended entry
  // --------------------------------------------------------------------------

  // The compare result is registered, and the appended entry takes its wait
  // bits and slots one edge after its key, so that neither the compare nor
  // the fanout to the 64 entries shares a cycle with the other. A pop of the
  // waited slot on the append edge is found in that cycle and released in
  // the next. The entry is eligible in its first cycle only without a wait.
  reg  [3:0]  fresh_select;
  reg  [3:0]  fresh_index;
  reg  [47:0] fresh_entry;
  reg  [2:0]  fresh_append;
  reg  [11:0] fresh_tail;
  wire [2:0]  fresh_wait;
  wire [11:0] fresh_slot;
  wire [2:0]  fresh_popped;
  reg  [3:0]  settled_select;
  reg  [3:0]  settled_index;
  reg  [2:0]  settled_popped;

  always @(posedge clk) begin
    if (reset) begin
      fresh_select   <= 4'd0;
      settled_select <= 4'd0;
    end else begin
      fresh_select   <= append_slice_select & {4{append_valid}};
      settled_select <= fresh_select;
    end
  end

  always @(posedge clk) begin
    fresh_index    <= queue_tail[4*append_slice +: 4];
    fresh_entry    <= match_entry;
    fresh_append   <= match_append;
    fresh_tail     <= match_tail;
    settled_index  <= fresh_index;
    settled_popped <= fresh_popped;
  end

  genvar s;
  genvar k;
  genvar j;

  generate

    // A single match names its own slot. Two or more, which only repeats of
    // one key on the other port give, wait for the newest slot, younger than
    // all of them. A lower port's append on the same edge took the tail.
    for (j = 0; j < 3; j = j + 1) begin : g_fresh
      wire [15:0] hit = fresh_entry[16*j +: 16];
      wire [3:0]  hit_slot;
      wire [3:0]  tail = fresh_tail[4*j +: 4];

      assign hit_slot[0] = |(hit & 16'hAAAA);
      assign hit_slot[1] = |(hit & 16'hCCCC);
      assign hit_slot[2] = |(hit & 16'hF0F0);
      assign hit_slot[3] = |(hit & 16'hFF00);

      assign fresh_wait[j]       = (|hit) | fresh_append[j];
      assign fresh_slot[4*j +: 4] = fresh_append[j] ? tail : at_least_two(hit) ? tail - 4'd1 : hit_slot;

      // a pop of the waited slot on the edge that appended the entry
      assign fresh_popped[j] = (|(fresh_select & other_read_select[4*j +: 4]))
                             & (fresh_slot[4*j +: 4] == other_read_slot[4*j +: 4]);
    end

    for (s = 0; s < 4; s = s + 1) begin : g_queue

      reg  [3:0]  head;
      reg  [3:0]  tail;
      reg  [3:0]  count;
      reg  [15:0] valid;
      reg         ready;

      wire        push = append_valid & append_slice_select[s];
      wire        pop  = accept[s];

      wire [15:0] head_select = 16'd1 << head;
      wire [15:0] next_select = {head_select[14:0], head_select[15]};
      wire [15:0] tail_select = 16'd1 << tail;
      wire [15:0] entry_free;

      // pops of the other ports from this slice, one edge late
      wire [2:0]  slice_read = {other_read_select[8+s], other_read_select[4+s], other_read_select[s]};

      // ----------------------------------------------------------------------
      // Entries
      // ----------------------------------------------------------------------

      for (k = 0; k < 16; k = k + 1) begin : g_entry

        reg  [21:0] key;
        reg  [11:0] wait_slot;
        reg  [2:0]  wait_flag;
        wire [2:0]  released;
        wire        write = push & tail_select[k];
        wire        fresh   = fresh_select[s] & (fresh_index == k);
        wire        settled = settled_select[s] & (settled_index == k);
        wire        key_clock;
        wire        slot_clock;

        fbwc_clock_gate u_key_gate (
          .clk     (clk),
          .enable  (write),
          .scan_en (scan_en),
          .gclk    (key_clock)
        );

        fbwc_clock_gate u_slot_gate (
          .clk     (clk),
          .enable  (fresh),
          .scan_en (scan_en),
          .gclk    (slot_clock)
        );

        always @(posedge key_clock) begin
          key <= append_key;
        end

        always @(posedge slot_clock) begin
          wait_slot <= fresh_slot;
        end

        // release when the waited slot leaves its queue, one edge late
        for (j = 0; j < 3; j = j + 1) begin : g_release
          assign released[j] = (slice_read[j] & (wait_slot[4*j +: 4] == other_read_slot[4*j +: 4]))
                             | (settled & settled_popped[j]);
        end

        always @(posedge clk) begin
          if (fresh) begin
            wait_flag <= fresh_wait;
          end else begin
            wait_flag <= wait_flag & ~released;
          end
        end

        assign entry_free[k] = fresh ? ~|fresh_wait : ~|(wait_flag & ~released);
        assign entry_key[(16*s+k)*22 +: 22] = key;
      end

      // ----------------------------------------------------------------------
      // Head readiness
      // ----------------------------------------------------------------------

      // Both candidates for the next head are prepared from flops, so the
      // late accept only drives the last multiplexer.
      wire head_valid    = |(head_select & valid);
      wire head_free     = |(head_select & valid & entry_free);
      wire next_valid    = |(next_select & valid);
      wire next_free     = |(next_select & valid & entry_free);
      wire stay_ready    = head_valid & head_free;
      wire advance_ready = next_valid & next_free;

      assign ready_next[s] = pop ? advance_ready : stay_ready;

      // ----------------------------------------------------------------------
      // Pointers
      // ----------------------------------------------------------------------

      always @(posedge clk) begin
        if (reset) begin
          head  <= 4'd0;
          tail  <= 4'd0;
          count <= 4'd0;
          valid <= 16'd0;
          ready <= 1'b0;
        end else begin
          head  <= head + {3'd0, pop};
          tail  <= tail + {3'd0, push};
          count <= count + {3'd0, push} - {3'd0, pop};
          valid <= (valid | (tail_select & {16{push}})) & ~(head_select & {16{pop}});
          ready <= ready_next[s];
        end
      end

      assign head_ready[s]           = ready;
      assign entry_valid[16*s +: 16] = valid;
      assign queue_head[4*s +: 4]    = head;
      assign queue_tail[4*s +: 4]    = tail;
      assign queue_count[4*s +: 4]   = count;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read address of the accepted head
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      read_select <= 4'd0;
    end else begin
      read_select <= accept;
    end
  end

  always @(posedge clk) begin
    read_slot <= ({4{accept[0]}} & queue_head[3:0])
               | ({4{accept[1]}} & queue_head[7:4])
               | ({4{accept[2]}} & queue_head[11:8])
               | ({4{accept[3]}} & queue_head[15:12]);
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  wire         read_valid    = |read_select;
  wire [1:0]   read_slice    = {read_select[3] | read_select[2], read_select[3] | read_select[1]};
  wire [5:0]   write_address = {append_slice, queue_tail[4*append_slice +: 4]};
  wire [191:0] write_word    = {26'd0, append_quad};

  // Whole words are written. A mask driven from the write enable fanned out
  // to 192 macro pins and missed setup by 208 ps after placement.
  wire [63:0]  write_mask    = {64{1'b1}};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [191:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fbwc_ram_64x64 u_buffer_low (
    .clk     (clk),
    .wr_en   (append_valid),
    .wr_addr (write_address),
    .wr_data (write_word[63:0]),
    .wr_mask (write_mask),
    .rd_en   (read_valid),
    .rd_addr ({read_slice, read_slot}),
    .rd_data (read_word[63:0])
  );

  fbwc_ram_64x64 u_buffer_middle (
    .clk     (clk),
    .wr_en   (append_valid),
    .wr_addr (write_address),
    .wr_data (write_word[127:64]),
    .wr_mask (write_mask),
    .rd_en   (read_valid),
    .rd_addr ({read_slice, read_slot}),
    .rd_data (read_word[127:64])
  );

  fbwc_ram_64x64 u_buffer_high (
    .clk     (clk),
    .wr_en   (append_valid),
    .wr_addr (write_address),
    .wr_data (write_word[191:128]),
    .wr_mask (write_mask),
    .rd_en   (read_valid),
    .rd_addr ({read_slice, read_slot}),
    .rd_data (read_word[191:128])
  );

  assign read_quad = read_word[165:0];

endmodule
