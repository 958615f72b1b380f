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

  // ==========================================================================
  // Quad feeds
  // ==========================================================================
  // A feed draws quads while a run goes, one for each port that has none
  // queued. The source reports the transfers of an edge before it asks for
  // the quads of the next one, so a quad may repeat the pixel key of a quad
  // transferred at the previous edge without waiting.
  virtual class fbwc_quad_feed;
    pure virtual function void taken(input int port, input logic [175:0] bits);
    pure virtual function void start_cycle();
    pure virtual function logic [175:0] next(input int port);
  endclass

  // Resident tiles, each owned by one port. In every cycle the ports are
  // given the four slices in a new random order, and each writes a random
  // position of one of its own tiles there. A port may instead repeat the
  // pixel key that another port transferred at the previous edge, with the
  // probability repeat_rate in 100,000; it then takes that key's slice from
  // whichever port held it.
  class fbwc_resident_feed extends fbwc_quad_feed;

    fbwc_random     rng;
    fbwc_quad_maker maker;
    int             tiles [4][4][$];
    int             repeat_rate = 0;
    int             slice_of_port [4];
    int             repeat_key [4];
    int             edge_key [4] = '{-1, -1, -1, -1};
    longint         quads = 0;
    longint         repeats = 0;

    function new(input fbwc_random rng, input fbwc_quad_maker maker);
      this.rng = rng;
      this.maker = maker;
    endfunction

    function void taken(input int port, input logic [175:0] bits);
      edge_key[port] = int'(bits[167:144]);
    endfunction

    function void start_cycle();
      int slices [$];
      int previous_key [4];
      slices = '{0, 1, 2, 3};
      rng.shuffle(slices);
      previous_key = edge_key;
      edge_key = '{-1, -1, -1, -1};
      for (int port = 0; port < 4; port++) begin
        slice_of_port[port] = slices[port];
        repeat_key[port] = -1;
      end
      if (repeat_rate == 0) return;

      for (int port = 0; port < 4; port++) begin
        int others [$];
        int key;
        int holder;
        if (rng.range(99_999) >= repeat_rate) continue;
        for (int other = 0; other < 4; other++) begin
          if (other != port && previous_key[other] >= 0) others.push_back(other);
        end
        if (others.size() == 0) continue;
        key = previous_key[others[rng.range(others.size() - 1)]];
        holder = port;
        for (int other = 0; other < 4; other++) begin
          if (slice_of_port[other] == ((key >> 4) & 3)) holder = other;
        end
        if (holder != port && repeat_key[holder] >= 0) continue;
        slice_of_port[holder] = slice_of_port[port];
        slice_of_port[port] = (key >> 4) & 3;
        repeat_key[port] = key;
      end
    endfunction

    function logic [175:0] next(input int port);
      int key;
      quads++;
      if (repeat_key[port] >= 0) begin
        key = repeat_key[port];
        repeats++;
      end else begin
        int slice;
        slice = slice_of_port[port];
        key = (tiles[port][slice][rng.range(tiles[port][slice].size() - 1)] << 4) | int'(rng.range(15));
      end
      return maker.make(rng, key >> 4, key & 3, (key >> 2) & 3, 16'hFFFF);
    endfunction

  endclass

  // Uniform traffic. Each quad goes to a slice drawn at random and to one of
  // the three open tiles there. A tile takes each of its 16 positions twice
  // in random order and is then replaced by a new tile. A position whose
  // other quad is drawn but not yet transferred is passed over for now, so
  // that no port waits on the ordering rule.
  class fbwc_uniform_feed extends fbwc_quad_feed;

    localparam int OPEN_TILES = 3;

    fbwc_random     rng;
    fbwc_quad_maker maker;
    int             open [4][OPEN_TILES];
    int             positions [int][$];
    bit             pending [int];
    int             tiles [$];
    longint         quads = 0;
    longint         redraws = 0;

    function new(input fbwc_random rng, input fbwc_quad_maker maker);
      this.rng = rng;
      this.maker = maker;
      for (int slice = 0; slice < 4; slice++) begin
        for (int index = 0; index < OPEN_TILES; index++) open_tile(slice, index);
      end
    endfunction

    function void open_tile(input int slice, input int index);
      int tile;
      int order [$];
      tile = maker.new_tile(rng, slice);
      for (int i = 0; i < 32; i++) order.push_back(i % 16);
      rng.shuffle(order);
      positions[tile] = order;
      open[slice][index] = tile;
    endfunction

    function void taken(input int port, input logic [175:0] bits);
      pending.delete(int'(bits[167:144]));
    endfunction

    function void start_cycle();
    endfunction

    // With four quads at most drawn and not yet transferred, some open tile
    // of the other slices always has a free position.
    function logic [175:0] next(input int port);
      int slice;
      slice = int'(rng.range(3));
      forever begin
        int order [$];
        for (int index = 0; index < OPEN_TILES; index++) order.push_back(index);
        rng.shuffle(order);
        foreach (order[i]) begin
          int tile;
          int left [$];
          tile = open[slice][order[i]];
          left = positions[tile];
          foreach (left[j]) begin
            int key;
            key = (tile << 4) | left[j];
            if (pending.exists(key)) continue;
            left.delete(j);
            if (left.size() == 31) tiles.push_back(tile);
            if (left.size() > 0) begin
              positions[tile] = left;
            end else begin
              positions.delete(tile);
              open_tile(slice, order[i]);
            end
            pending[key] = 1'b1;
            quads++;
            return maker.make(rng, key >> 4, key & 3, (key >> 2) & 3, 16'hFFFF);
          end
        end
        redraws++;
        slice = (slice + 1) % 4;
      end
    endfunction

  endclass

endpackage
