// ==========================================================================
// fbwc_ref.sv : reference model of the block's memory image
// ==========================================================================
`timescale 1ns/1ps

package fbwc_ref_pkg;

  // --------------------------------------------------------------------------
  // Quad fields
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  mask;
    logic [63:0]  cycle;
    logic [7:0]   port;
  } ref_quad_t;

  function automatic int key_of(input logic [175:0] bits);
    return int'(bits[167:144]);
  endfunction

  // Byte offset inside a 256-byte tile of quad byte j at column qx, row qy.
  function automatic int tile_offset(input int qx, input int qy, input int j);
    int pixel;
    int x;
    int y;
    pixel = j / 4;
    x = 2 * qx + (pixel % 2);
    y = 2 * qy + (pixel / 2);
    return 32 * y + 4 * x + (j % 4);
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  class fbwc_ref;

    // Quads accepted by the block and not yet seen in a burst, by pixel key,
    // in transfer order.
    ref_quad_t     pending[int][$];
    int            pending_total;

    // Expected image (every accepted quad applied) and written image (bursts
    // applied), by tile, with a per-byte written flag.
    logic [2047:0] expect_data[int];
    logic [255:0]  expect_valid[int];
    logic [2047:0] memory_data[int];
    logic [255:0]  memory_valid[int];

    longint        quads_accepted;
    longint        quads_discarded;
    longint        bursts_checked;
    longint        bursts_empty;

    function new();
      pending_total = 0;
      quads_accepted = 0;
      quads_discarded = 0;
      bursts_checked = 0;
      bursts_empty = 0;
    endfunction

    // One accepted quad. Quads of one edge must be given in port order.
    function void accept(input logic [175:0] bits, input longint cycle, input int port);
      ref_quad_t entry;
      int key;
      int tile;
      int qx;
      int qy;
      int offset;
      key = key_of(bits);
      tile = int'(bits[167:148]);
      qx = int'(bits[145:144]);
      qy = int'(bits[147:146]);
      entry.data = bits[127:0];
      entry.mask = bits[143:128];
      entry.cycle = cycle;
      entry.port = port[7:0];
      pending[key].push_back(entry);
      pending_total++;
      quads_accepted++;
      if (!expect_data.exists(tile)) begin
        expect_data[tile] = '0;
        expect_valid[tile] = '0;
      end
      for (int j = 0; j < 16; j++) begin
        if (entry.mask[j]) begin
          offset = tile_offset(qx, qy, j);
          expect_data[tile][8*offset +: 8] = entry.data[8*j +: 8];
          expect_valid[tile][offset] = 1'b1;
        end
      end
    endfunction

    function int pending_length(input int key);
      if (!pending.exists(key)) return 0;
      return pending[key].size();
    endfunction

    // A burst of one tile must carry, for every pixel key of the tile, a
    // prefix of its pending quads: the strobes are the union of their masks
    // and every strobed byte holds the last write of the prefix. The shortest
    // such prefix is taken; data bytes of one key differ between quads, so
    // only a zero-mask quad can make it ambiguous, and those are consumed
    // with the prefix that they follow. Returns an empty string when correct.
    function string burst(input int tile, input logic [2047:0] data, input logic [255:0] strobe);
      string message;
      int consumed;
      message = "";
      consumed = 0;
      for (int qy = 0; qy < 4; qy++) begin
        for (int qx = 0; qx < 4; qx++) begin
          int key;
          int size;
          int found;
          logic [15:0] want_strobe;
          logic [127:0] want_data;
          logic [15:0] union_mask;
          logic [127:0] last_data;
          key = (tile << 4) | (qy << 2) | qx;
          for (int j = 0; j < 16; j++) begin
            int offset;
            offset = tile_offset(qx, qy, j);
            want_strobe[j] = strobe[offset];
            want_data[8*j +: 8] = data[8*offset +: 8];
          end
          size = pending_length(key);
          union_mask = '0;
          last_data = '0;
          found = -1;
          for (int k = 0; k <= size; k++) begin
            if (k > 0) begin
              for (int j = 0; j < 16; j++) begin
                if (pending[key][k-1].mask[j]) begin
                  last_data[8*j +: 8] = pending[key][k-1].data[8*j +: 8];
                end
              end
              union_mask |= pending[key][k-1].mask;
            end
            if (union_mask == want_strobe) begin
              bit same;
              same = 1'b1;
              for (int j = 0; j < 16; j++) begin
                if (want_strobe[j] && last_data[8*j +: 8] != want_data[8*j +: 8]) same = 1'b0;
              end
              if (same) begin
                found = k;
                break;
              end
            end
          end
          if (found < 0) begin
            message = $sformatf("%stile 0x%05h qx %0d qy %0d: strobe %04h data %032h matches no prefix of %0d pending quads%s; ",
                                message, tile, qx, qy, want_strobe, want_data, size, describe(key));
          end else begin
            while (found < size && pending[key][found].mask == '0) found++;
            for (int k = 0; k < found; k++) void'(pending[key].pop_front());
            if (pending[key].size() == 0) pending.delete(key);
            pending_total -= found;
            consumed += found;
          end
        end
      end
      if (message == "" && consumed == 0) begin
        message = $sformatf("tile 0x%05h: burst with no pending quad (repeated or invented burst)", tile);
      end
      if (message == "") begin
        if (!memory_data.exists(tile)) begin
          memory_data[tile] = '0;
          memory_valid[tile] = '0;
        end
        for (int offset = 0; offset < 256; offset++) begin
          if (strobe[offset]) begin
            memory_data[tile][8*offset +: 8] = data[8*offset +: 8];
            memory_valid[tile][offset] = 1'b1;
          end
        end
        bursts_checked++;
        if (strobe == '0) bursts_empty++;
      end
      return message;
    endfunction

    function string describe(input int key);
      string text;
      int size;
      text = "";
      size = pending_length(key);
      for (int k = 0; k < size && k < 4; k++) begin
        text = $sformatf("%s [%0d: port %0d cycle %0d mask %04h data %032h]", text, k,
                         pending[key][k].port, pending[key][k].cycle, pending[key][k].mask, pending[key][k].data);
      end
      return text;
    endfunction

    // Core reset: every quad held in the block is lost, so the expected
    // image falls back to what memory holds.
    function void core_reset();
      quads_discarded += pending_total;
      pending.delete();
      pending_total = 0;
      expect_data = memory_data;
      expect_valid = memory_valid;
    endfunction

    // Pending quads transferred before the given cycle.
    function int pending_before(input longint cycle);
      int count;
      count = 0;
      foreach (pending[key]) begin
        foreach (pending[key][k]) begin
          if (pending[key][k].cycle < cycle) count++;
        end
      end
      return count;
    endfunction

    function string first_pending();
      foreach (pending[key]) begin
        return $sformatf("tile 0x%05h qx %0d qy %0d%s", key >> 4, key & 3, (key >> 2) & 3, describe(key));
      end
      return "none";
    endfunction

    // Written image against expected image, over every tile touched.
    function string compare_images();
      int differences;
      string message;
      differences = 0;
      message = "";
      foreach (expect_data[tile]) begin
        logic [255:0] written;
        written = memory_data.exists(tile) ? memory_valid[tile] : '0;
        for (int offset = 0; offset < 256; offset++) begin
          bit bad;
          bad = 1'b0;
          if (expect_valid[tile][offset] != written[offset]) bad = 1'b1;
          else if (written[offset] && memory_data[tile][8*offset +: 8] != expect_data[tile][8*offset +: 8]) bad = 1'b1;
          if (bad) begin
            if (differences < 4) begin
              message = $sformatf("%stile 0x%05h byte %0d memory %02h/%0d expected %02h/%0d; ", message, tile, offset,
                                  memory_data.exists(tile) ? memory_data[tile][8*offset +: 8] : 8'h00, written[offset],
                                  expect_data[tile][8*offset +: 8], expect_valid[tile][offset]);
            end
            differences++;
          end
        end
      end
      foreach (memory_data[tile]) begin
        if (!expect_data.exists(tile)) begin
          message = $sformatf("%stile 0x%05h written but never expected; ", message, tile);
          differences++;
        end
      end
      if (differences > 0) message = $sformatf("%0d bytes differ: %s", differences, message);
      return message;
    endfunction

  endclass

endpackage
