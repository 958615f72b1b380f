// ==========================================================================
// fbwc_tb_probes.sv : white-box probes of the slice pipelines
// ==========================================================================
`timescale 1ns/1ps

// The probes name signals inside the partitions, which a hardened
// partition's netlist does not keep. The module is therefore built only into
// the RTL bench that defines FBWC_TB_PROBES, never into the gate-level runs.
`define FBWC_TB_STORAGE(slice) fbwc_tb.dut.u_slice``slice``.u_storage.g_bank[0]
`define FBWC_TB_TAGS(slice) fbwc_tb.dut.u_slice``slice``.u_tags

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

endmodule

`undef FBWC_TB_STORE_PINS
`undef FBWC_TB_EVICTION_WAIT
`undef FBWC_TB_STORAGE
`undef FBWC_TB_TAGS
