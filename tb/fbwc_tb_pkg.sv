// ==========================================================================
// fbwc_tb_pkg.sv : quad and tile generation for the testbench
// ==========================================================================
`timescale 1ns/1ps

package fbwc_tb_pkg;

  // $urandom and shuffle() draw from one stream per simulator thread, so the
  // values a process gets depend on the order in which processes run at one
  // time step. Every process that draws numbers owns one of these instead.
  class fbwc_random;

    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed * 64'hD6E8_FEB8_6659_FD93 + 64'h9E37_79B9_7F4A_7C15;
    endfunction

    // splitmix64
    function int unsigned next();
      longint unsigned mixed;
      state += 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction

    // Same argument order as $urandom_range
    function int unsigned range(input int unsigned limit, input int unsigned low = 0);
      int unsigned span;
      if (limit < low) begin
        span = low;
        low = limit;
        limit = span;
      end
      span = limit - low + 1;
      if (span == 0) return next();
      return low + next() % span;
    endfunction

    function void shuffle(ref int items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int held;
        j = int'(range(i));
        held = items[i];
        items[i] = items[j];
        items[j] = held;
      end
    endfunction

    // Seed for a new process
    function fbwc_random split();
      fbwc_random child;
      child = new({next(), next()});
      return child;
    endfunction

  endclass

  class fbwc_quad_maker;

    int         key_serial [int];
    int         used_tiles [int];
    logic [7:0] stamp_next = 8'd0;
    int         stamp_spread = 1;

    // Every byte of a pixel key changes from one quad to the next, so that
    // a burst byte names the quad that wrote it.
    function logic [175:0] make(input fbwc_random rng, input int tile, input int qx, input int qy,
                                input logic [15:0] mask);
      logic [175:0] bits;
      int key;
      int serial;
      key = (tile << 4) | (qy << 2) | qx;
      serial = key_serial.exists(key) ? key_serial[key] + 1 : int'(rng.range(255));
      key_serial[key] = serial;
      for (int j = 0; j < 16; j++) begin
        logic [31:0] hash;
        hash = (key * 32'h9E37_79B1) ^ (j * 32'h85EB_CA6B);
        bits[8*j +: 8] = 8'(serial * (2 * j + 1)) ^ hash[23:16];
      end
      bits[143:128] = mask;
      bits[145:144] = 2'(qx);
      bits[147:146] = 2'(qy);
      bits[167:148] = 20'(tile);
      bits[175:168] = stamp_next;
      stamp_next = stamp_next + 8'(rng.range(stamp_spread, 1));
      return bits;
    endfunction

    function logic [15:0] random_mask(input fbwc_random rng);
      int choice;
      choice = int'(rng.range(99));
      if (choice < 30) return 16'hFFFF;
      if (choice < 40) return 16'h0001 << rng.range(15);
      return 16'(rng.range(16'hFFFF, 1));
    endfunction

    function int new_tile(input fbwc_random rng, input int slice);
      int tile;
      do begin
        tile = (int'(rng.range(32'h3FFFF)) << 2) | slice;
      end while (used_tiles.exists(tile));
      used_tiles[tile] = 1;
      return tile;
    endfunction

    // Tiles of one slice with the arrival compare's 12-bit signature of
    // the given tile.
    function int signature(input int tile);
      logic [19:0] bits;
      bits = 20'(tile);
      return int'({4'h0, bits[9:2] ^ bits[17:10] ^ {6'b0, bits[19:18]}});
    endfunction

    // New tile of one slice whose folded tag has the given value
    function int tile_with_fold(input fbwc_random rng, input int slice, input int fold);
      logic [19:0] bits;
      int tile;
      do begin
        bits[1:0] = 2'(slice);
        bits[19:18] = 2'(rng.range(3));
        bits[17:10] = 8'(rng.range(255));
        bits[9:2] = 8'(fold) ^ bits[17:10] ^ {6'b0, bits[19:18]};
        tile = int'(bits);
      end while (used_tiles.exists(tile));
      used_tiles[tile] = 1;
      return tile;
    endfunction

    function int same_signature_tile(input fbwc_random rng, input int tile);
      int other;
      int mask;
      do begin
        mask = int'(rng.range(255, 1));
        other = tile ^ (mask << 2) ^ (mask << 10);
        if (rng.range(3) == 0) other = other ^ (1 << 18) ^ (1 << 2);
      end while (used_tiles.exists(other));
      used_tiles[other] = 1;
      return other;
    endfunction

  endclass

endpackage
