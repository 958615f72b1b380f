// ==========================================================================
// fbwc_tb_probes.sv : white-box probes of allocator and slices
// ==========================================================================
`timescale 1ns/1ps

// The probes name signals inside the partitions, which a hardened
// partition's netlist does not keep. The module is therefore built only into
// the RTL bench that defines FBWC_TB_PROBES, never into the gate-level runs.
`define FBWC_TB_STORAGE(slice) fbwc_tb.dut.u_slice``slice``.u_storage.g_bank[0]
`define FBWC_TB_TAGS(slice) fbwc_tb.dut.u_slice``slice``.u_tags
`define FBWC_TB_ALLOCATOR fbwc_tb.dut.u_ingress.u_allocator

module fbwc_tb_probes;

  int          errors = 0;
  longint      edge_count = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t probes: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Storage writes
  // ==========================================================================
  // A quad is in its tile buffer from the edge that writes the data macros
  // of its row pair. Both macros of a pair share one enable, and every pair
  // gets the whole quad on its data pins.
  logic [3:0]         store_enable;
  logic [3:0][3:0]    store_rows;
  logic [3:0][6:0]    store_address;
  logic [3:0][127:0]  store_data;

`define FBWC_TB_STORE_PINS(slice) \
  assign store_rows[slice] = {`FBWC_TB_STORAGE(slice).g_row[6].u_data.wr_en, \
                              `FBWC_TB_STORAGE(slice).g_row[4].u_data.wr_en, \
                              `FBWC_TB_STORAGE(slice).g_row[2].u_data.wr_en, \
                              `FBWC_TB_STORAGE(slice).g_row[0].u_data.wr_en}; \
  assign store_address[slice] = `FBWC_TB_STORAGE(slice).g_row[0].u_data.wr_addr; \
  assign store_data[slice] = {`FBWC_TB_STORAGE(slice).g_row[1].u_data.wr_data, \
                              `FBWC_TB_STORAGE(slice).g_row[0].u_data.wr_data};

  `FBWC_TB_STORE_PINS(0)
  `FBWC_TB_STORE_PINS(1)
  `FBWC_TB_STORE_PINS(2)
  `FBWC_TB_STORE_PINS(3)

  always_comb begin
    for (int slice = 0; slice < 4; slice++) store_enable[slice] = |store_rows[slice];
  end

  // ==========================================================================
  // Latency from the port transfer to the storage write
  // ==========================================================================
  typedef struct {
    logic [127:0] data;
    int           column;
    int           row;
    int           port;
    longint       transfer_edge;
    bit           measured;
  } flight_t;

  flight_t     in_flight [4][$];
  bit          measure_on = 1'b0;
  longint      latency_count [4];
  longint      latency_total [4];
  int          latency_longest [4];

  function automatic void latency_clear();
    for (int port = 0; port < 4; port++) begin
      latency_count[port] = 0;
      latency_total[port] = 0;
      latency_longest[port] = 0;
    end
  endfunction

  function automatic int flight_total();
    return in_flight[0].size() + in_flight[1].size() + in_flight[2].size() + in_flight[3].size();
  endfunction

  initial latency_clear();

  // Transfers are pushed in port order before the writes of the same edge
  // are matched, which only matters for a zero-latency fault.
  always @(posedge fbwc_tb.core_clk) begin
    edge_count++;
    if (!fbwc_tb.core_rst_n) begin
      for (int slice = 0; slice < 4; slice++) in_flight[slice].delete();
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (fbwc_tb.quad_valid[port] && fbwc_tb.quad_ready[port]) begin
          flight_t item;
          logic [175:0] bits;
          bits = fbwc_tb.quad_data[port];
          item.data = bits[127:0];
          item.column = int'(bits[145:144]);
          item.row = int'(bits[147:146]);
          item.port = port;
          item.transfer_edge = edge_count;
          item.measured = measure_on;
          in_flight[int'(bits[149:148])].push_back(item);
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (store_enable[slice] === 1'b1) store_write(slice);
      end
    end
  end

  function automatic void store_write(input int slice);
    int row;
    int found [$];
    row = -1;
    for (int pair = 0; pair < 4; pair++) begin
      if (store_rows[slice][pair]) row = (row < 0) ? pair : 4;
    end
    found = in_flight[slice].find_first_index(item) with (item.data == store_data[slice] &&
                                                          item.column == int'(store_address[slice][1:0]) &&
                                                          item.row == row);
    if (found.size() == 0) begin
      fail($sformatf("slice %0d writes row pair enables %b column %0d data %032h, which no transferred quad holds",
                     slice, store_rows[slice], store_address[slice][1:0], store_data[slice]));
      return;
    end
    begin
      flight_t item;
      int latency;
      item = in_flight[slice][found[0]];
      in_flight[slice].delete(found[0]);
      latency = int'(edge_count - item.transfer_edge);
      if (item.measured) begin
        latency_count[item.port]++;
        latency_total[item.port] += latency;
        if (latency > latency_longest[item.port]) latency_longest[item.port] = latency;
      end
    end
  endfunction

  // ==========================================================================
  // Stalls behind eviction reads
  // ==========================================================================
  // A cycle counts in a slice when a quad waits for the eviction buffer to
  // read out a victim: the write stage holds a quad for the entry under
  // eviction whose column pair has not been read yet (write_stall), or the
  // decide stage holds a quad that does not advance. The decide stage
  // stalls only behind the write stage or on a miss that finds every entry
  // valid while the eviction buffer is busy, so every counted cycle is one
  // in which a quad of a new tile waits on eviction reads.
  bit          stall_count_on = 1'b0;
  longint      stall_cycles [4] = '{0, 0, 0, 0};
  logic [3:0]  eviction_wait;

`define FBWC_TB_EVICTION_WAIT(slice) \
  assign eviction_wait[slice] = `FBWC_TB_TAGS(slice).write_stall | \
                                (`FBWC_TB_TAGS(slice).decide_valid & ~`FBWC_TB_TAGS(slice).advance);

  `FBWC_TB_EVICTION_WAIT(0)
  `FBWC_TB_EVICTION_WAIT(1)
  `FBWC_TB_EVICTION_WAIT(2)
  `FBWC_TB_EVICTION_WAIT(3)

  always @(posedge fbwc_tb.core_clk) begin
    if (stall_count_on) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (eviction_wait[slice] === 1'b1) stall_cycles[slice]++;
      end
    end
  end

  function automatic void stall_clear();
    for (int slice = 0; slice < 4; slice++) stall_cycles[slice] = 0;
  endfunction

  function automatic longint stall_total();
    return stall_cycles[0] + stall_cycles[1] + stall_cycles[2] + stall_cycles[3];
  endfunction

  // ==========================================================================
  // Allocator
  // ==========================================================================
  // A cycle model of the allocation rules runs on the allocator's requests.
  // Its accepts are compared with the allocator's at every edge, and its
  // pointers and holds, which it moves on the accepts seen, with the
  // allocator's registers at the next edge. After a mismatch the model takes
  // the allocator's state, so one fault is reported once.
  logic [15:0] allocator_request;
  logic [15:0] allocator_accept;
  logic [15:0] allocator_grant_pointer;
  logic [15:0] allocator_accept_pointer;
  logic [3:0]  allocator_hold;
  logic        allocator_reset;

  assign allocator_request        = `FBWC_TB_ALLOCATOR.request;
  assign allocator_accept         = `FBWC_TB_ALLOCATOR.accept;
  assign allocator_grant_pointer  = `FBWC_TB_ALLOCATOR.grant_pointer;
  assign allocator_accept_pointer = `FBWC_TB_ALLOCATOR.accept_pointer;
  assign allocator_hold           = `FBWC_TB_ALLOCATOR.hold;
  assign allocator_reset          = `FBWC_TB_ALLOCATOR.reset;

  int          grant_pointer [4];
  int          accept_pointer [4];
  int          untaken [4];
  bit [3:0]    hold;
  bit          allocator_started = 1'b0;
  longint      allocator_cycles = 0;
  longint      class_grants [4] = '{0, 0, 0, 0};

  // grant classes, as counted in class_grants
  localparam int HOLD_CLASS   = 0;
  localparam int FIRST_CLASS  = 1;
  localparam int FREE_CLASS   = 2;
  localparam int OTHER_CLASS  = 3;

  // first candidate at or after the pointer, or -1
  function automatic int first_at(input logic [3:0] candidate, input int pointer);
    for (int step = 0; step < 4; step++) begin
      if (candidate[(pointer + step) % 4]) return (pointer + step) % 4;
    end
    return -1;
  endfunction

  // index of a one-hot pointer, or -1
  function automatic int pointer_index(input logic [3:0] pointer);
    case (pointer)
      4'b0001: return 0;
      4'b0010: return 1;
      4'b0100: return 2;
      4'b1000: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic string pointer_list(input int pointer [4]);
    return $sformatf("%0d %0d %0d %0d", pointer[0], pointer[1], pointer[2], pointer[3]);
  endfunction

  function automatic void allocator_model_reset();
    for (int index = 0; index < 4; index++) begin
      grant_pointer[index] = 0;
      accept_pointer[index] = 0;
      untaken[index] = 0;
    end
    hold = '0;
  endfunction

  // registers against the model
  function automatic void allocator_state_check();
    int seen_grant [4];
    int seen_accept [4];
    bit same;
    same = allocator_hold === hold;
    for (int index = 0; index < 4; index++) begin
      seen_grant[index] = pointer_index(allocator_grant_pointer[4*index +: 4]);
      seen_accept[index] = pointer_index(allocator_accept_pointer[4*index +: 4]);
      if (seen_grant[index] != grant_pointer[index] || seen_accept[index] != accept_pointer[index]) same = 1'b0;
    end
    if (same) return;
    fail($sformatf("allocator edge %0d: grant pointers %s, accept pointers %s, holds %b; expected %s, %s, %b",
                   edge_count, pointer_list(seen_grant), pointer_list(seen_accept), allocator_hold,
                   pointer_list(grant_pointer), pointer_list(accept_pointer), hold));
    for (int index = 0; index < 4; index++) begin
      if (seen_grant[index] >= 0) grant_pointer[index] = seen_grant[index];
      if (seen_accept[index] >= 0) accept_pointer[index] = seen_accept[index];
    end
    hold = allocator_hold;
  endfunction

  function automatic void allocator_step();
    logic [3:0]  requests [4];
    logic [3:0]  grants [4];
    logic [3:0]  chosen;
    int          first_choice [4];
    int          choice [4];
    int          granted [4];
    int          grant_class [4];
    logic [15:0] expected;

    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < 4; port++) requests[slice][port] = allocator_request[4*port+slice];
      grants[slice] = '0;
    end

    // Choices and first choices. Of two slices with one choice, the lower
    // keeps it as its first choice.
    chosen = '0;
    for (int slice = 0; slice < 4; slice++) begin
      choice[slice] = first_at(requests[slice], grant_pointer[slice]);
      first_choice[slice] = -1;
      if (choice[slice] >= 0 && !chosen[choice[slice]]) first_choice[slice] = choice[slice];
      if (choice[slice] >= 0) chosen[choice[slice]] = 1'b1;
    end

    // Grants
    for (int slice = 0; slice < 4; slice++) begin
      logic [3:0] others;
      logic [3:0] free;
      others = '0;
      for (int other = 0; other < 4; other++) begin
        if (other != slice && choice[other] >= 0) others[choice[other]] = 1'b1;
      end
      free = requests[slice] & ~others;
      if (hold[slice]) begin
        granted[slice] = choice[slice];
        grant_class[slice] = HOLD_CLASS;
      end else if (first_choice[slice] >= 0) begin
        granted[slice] = first_choice[slice];
        grant_class[slice] = FIRST_CLASS;
      end else if (|free) begin
        granted[slice] = first_at(free, grant_pointer[slice]);
        grant_class[slice] = FREE_CLASS;
      end else begin
        granted[slice] = choice[slice];
        grant_class[slice] = OTHER_CLASS;
      end
      if (granted[slice] >= 0) begin
        grants[granted[slice]][slice] = 1'b1;
        class_grants[grant_class[slice]]++;
      end
    end

    // Accepts
    expected = '0;
    for (int port = 0; port < 4; port++) begin
      int taken;
      taken = first_at(grants[port], accept_pointer[port]);
      if (taken >= 0) expected[4*port+taken] = 1'b1;
    end
    if (allocator_accept !== expected) begin
      fail($sformatf("allocator edge %0d: accepts %04h, expected %04h (requests %04h, grant pointers %s, accept pointers %s, holds %b; grants by slice %0d %0d %0d %0d)",
                     edge_count, allocator_accept, expected, allocator_request, pointer_list(grant_pointer),
                     pointer_list(accept_pointer), hold, granted[0], granted[1], granted[2], granted[3]));
    end

    // Pointers and holds, moved on the accepts seen
    for (int slice = 0; slice < 4; slice++) begin
      if (choice[slice] >= 0 && allocator_accept[4*choice[slice]+slice]) begin
        grant_pointer[slice] = (choice[slice] + 1) % 4;
        untaken[slice] = 0;
        hold[slice] = 1'b0;
      end else if (|requests[slice] && !hold[slice]) begin
        untaken[slice]++;
        if (untaken[slice] == 2) hold[slice] = 1'b1;
      end
    end
    for (int port = 0; port < 4; port++) begin
      int taken;
      taken = first_at(allocator_accept[4*port +: 4], 0);
      if (taken >= 0) accept_pointer[port] = (taken + 1) % 4;
    end
    allocator_cycles++;
  endfunction

  // Nothing is compared before the first reset has reached the allocator.
  always @(posedge fbwc_tb.core_clk) begin
    if (allocator_reset !== 1'b0) begin
      allocator_started = allocator_reset === 1'b1;
      allocator_model_reset();
    end else if (allocator_started) begin
      allocator_state_check();
      allocator_step();
    end
  end

  // ==========================================================================
  // Grant pointer moves
  // ==========================================================================
  // Apart from the model, every grant pointer is held to its own rule. It
  // changes only at an edge at which a port accepts a grant of its slice,
  // and then to the port after that port.
  logic [15:0] pointer_before;
  logic [15:0] accept_before;
  bit          pointer_armed = 1'b0;
  longint      pointer_moves = 0;

  function automatic void pointer_move_check();
    for (int slice = 0; slice < 4; slice++) begin
      int taker;
      logic [3:0] expected;
      taker = -1;
      for (int port = 0; port < 4; port++) begin
        if (accept_before[4*port+slice]) taker = port;
      end
      expected = taker < 0 ? pointer_before[4*slice +: 4] : 4'b0001 << ((taker + 1) % 4);
      if (allocator_grant_pointer[4*slice +: 4] === pointer_before[4*slice +: 4]) continue;
      pointer_moves++;
      if (allocator_grant_pointer[4*slice +: 4] !== expected) begin
        fail($sformatf("grant pointer of slice %0d moved from %b to %b at the last edge, at which %s",
                       slice, pointer_before[4*slice +: 4], allocator_grant_pointer[4*slice +: 4],
                       taker < 0 ? "no port accepted a grant of the slice"
                                 : $sformatf("port %0d accepted its grant, so %b was expected", taker, expected)));
      end
    end
  endfunction

  always @(posedge fbwc_tb.core_clk) begin
    if (allocator_reset !== 1'b0) begin
      pointer_armed = 1'b0;
    end else begin
      if (pointer_armed) pointer_move_check();
      pointer_armed = 1'b1;
    end
    pointer_before = allocator_grant_pointer;
    accept_before = allocator_accept;
  end

endmodule

`undef FBWC_TB_STORE_PINS
`undef FBWC_TB_EVICTION_WAIT
`undef FBWC_TB_STORAGE
`undef FBWC_TB_TAGS
`undef FBWC_TB_ALLOCATOR
