-- ===========================================================================
-- fbwc_messages.m : quad, eviction and flush messages of fbwc_top
-- ===========================================================================
--
-- Not modelled: resets, the register ring, software flush, the urgent pins
-- and byte masks (every quad writes its whole pixel key). A burst is one
-- beat. Core units move on one shared clock edge with one register stage
-- per message, and only the sender, the flush requester and the AXI
-- subordinate are free in time. The subordinate takes AW with the first W
-- beat. The sender holds at most MAX_QUADS quads in the ingress and the
-- slice FIFOs together, and a flush starts with at most one of them held.
-- The slice's retag and read order are checked cycle by cycle in
-- fbwc_slice_pipeline.m, so here an eviction moves a whole tile at once.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  PORTS        : 3;
  SLICES       : 2;
  KEYS         : 3;
  TILES        : 3;
  ROWS         : 1;
  QUEUE_DEPTH  : 2;
  CREDITS      : 1;
  ENTRIES      : 1;
  WFIFO_DEPTH  : 2;
  MAX_BURSTS   : 1;
  MAX_QUADS    : 3;
  BURST_ORDERS : 3;

type
  port_t        : 0..PORTS-1;
  slice_t       : 0..SLICES-1;
  key_t         : 0..KEYS-1;
  tile_t        : 0..TILES-1;
  row_t         : 0..ROWS-1;
  slot_t        : 0..QUEUE_DEPTH-1;
  entry_index_t : 0..ENTRIES-1;
  order_t       : 0..MAX_QUADS-1;
  burst_order_t : 0..BURST_ORDERS-1;
  pick_t        : 0..KEYS;

  quad_t : record
    key   : key_t;
    order : order_t;
  end;

  queue_entry_t : record
    quad      : quad_t;
    wait      : array [port_t] of boolean;
    wait_slot : array [port_t] of slot_t;
  end;

  queue_t : record
    entry : array [slot_t] of queue_entry_t;
    head  : slot_t;
    count : 0..QUEUE_DEPTH;
  end;

  cell_t : record
    written : boolean;
    fresh   : boolean;
  end;

  tile_entry_t : record
    valid : boolean;
    tag   : tile_t;
    cell  : array [row_t] of cell_t;
  end;

  evict_buffer_t : record
    busy  : boolean;
    tile  : tile_t;
    cell  : array [row_t] of cell_t;
    order : burst_order_t;
    sent  : 0..ROWS;
  end;

  slice_state_t : record
    fifo   : array [0..CREDITS-1] of quad_t;
    count  : 0..CREDITS;
    entry  : array [entry_index_t] of tile_entry_t;
    lrw    : array [entry_index_t] of entry_index_t;
    buffer : evict_buffer_t;
  end;

  beat_t : record
    tile  : tile_t;
    row   : row_t;
    cell  : cell_t;
    order : burst_order_t;
  end;

  flush_phase_t : enum { FLUSH_IDLE, FLUSH_DRAIN, FLUSH_EVICT, FLUSH_DONE };

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- ingress
  staged         : array [port_t] of boolean;
  stage          : array [port_t] of quad_t;
  ready          : array [port_t] of boolean;
  queue          : array [port_t] of array [slice_t] of queue_t;
  grant_pointer  : array [slice_t] of port_t;
  accept_pointer : array [port_t] of slice_t;
  credits        : array [slice_t] of 0..CREDITS;
  flush_sample   : boolean;
  held           : 0..MAX_QUADS;
  edge_open      : boolean;

  -- slices
  slice          : array [slice_t] of slice_state_t;

  -- eviction merge and W FIFO
  request        : array [slice_t] of boolean;
  ebus_credit    : array [slice_t] of boolean;
  owner_valid    : boolean;
  owner          : slice_t;
  given          : 0..ROWS;
  merge_pointer  : slice_t;
  wfifo          : array [0..WFIFO_DEPTH-1] of beat_t;
  wcount         : 0..WFIFO_DEPTH;

  -- AXI subordinate and memory image
  beats_taken    : row_t;
  burst_tile     : tile_t;
  responses      : 0..MAX_BURSTS;
  memory_fresh   : array [key_t] of boolean;

  -- flush
  flush_req      : boolean;
  flush_phase    : flush_phase_t;

-- ---------------------------------------------------------------------------
-- Pixel keys
-- ---------------------------------------------------------------------------

-- Keys 0 and 1 share slice 0 and a signature but not a tile, so they give
-- false matches and evict each other. Key 2 is alone on slice 1.

function key_tile(k : key_t) : tile_t;
begin
  if k = 0 then return 0; end;
  if k = 1 then return 2; end;
  return 1;
end;

function key_row(k : key_t) : row_t;
begin
  return (k = 1 ? 1 : 0) % ROWS;
end;

function key_signature(k : key_t) : 0..1;
begin
  return (k = 2 ? 1 : 0);
end;

function tile_slice(t : tile_t) : slice_t;
begin
  return t % SLICES;
end;

function key_slice(k : key_t) : slice_t;
begin
  return tile_slice(key_tile(k));
end;

function cell_has_key(t : tile_t; r : row_t) : boolean;
begin
  return exists k : key_t do key_tile(k) = t & key_row(k) = r end;
end;

function cell_key(t : tile_t; r : row_t) : key_t;
begin
  for k : key_t do
    if key_tile(k) = t & key_row(k) = r then return k; end;
  end;
  error "no key in this cell";
end;

-- ---------------------------------------------------------------------------
-- Quads held in the block
-- ---------------------------------------------------------------------------

function held_of_key(k : key_t) : 0..MAX_QUADS;
var n : 0..MAX_QUADS;
begin
  n := 0;
  for p : port_t do
    if staged[p] then
      if stage[p].key = k then n := n + 1; end;
    end;
    for s : slice_t do
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue[p][s].count then
          if queue[p][s].entry[(queue[p][s].head + i) % QUEUE_DEPTH].quad.key = k then n := n + 1; end;
        end;
      end;
    end;
  end;
  for s : slice_t do
    for i := 0 to CREDITS - 1 do
      if i < slice[s].count then
        if slice[s].fifo[i].key = k then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- Every held quad knows how many held quads of its key are older.
procedure advance_orders(k : key_t);
begin
  for p : port_t do
    if staged[p] then
      if stage[p].key = k then stage[p].order := stage[p].order - 1; end;
    end;
    for s : slice_t do
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue[p][s].count then
          alias quad : queue[p][s].entry[(queue[p][s].head + i) % QUEUE_DEPTH].quad do
            if quad.key = k then quad.order := quad.order - 1; end;
          end;
        end;
      end;
    end;
  end;
  for s : slice_t do
    for i := 0 to CREDITS - 1 do
      if i < slice[s].count then
        if slice[s].fifo[i].key = k then slice[s].fifo[i].order := slice[s].fifo[i].order - 1; end;
      end;
    end;
  end;
end;

-- A new quad makes every stored value of its key stale.
procedure make_stale(k : key_t);
var t : tile_t;
    r : row_t;
    s : slice_t;
begin
  t := key_tile(k);
  r := key_row(k);
  s := tile_slice(t);

  for e : entry_index_t do
    alias entry : slice[s].entry[e] do
      if entry.valid then
        if entry.tag = t & entry.cell[r].written then entry.cell[r].fresh := false; end;
      end;
    end;
  end;

  alias buffer : slice[s].buffer do
    if buffer.busy then
      if buffer.tile = t & r >= buffer.sent then
        if buffer.cell[r].written then buffer.cell[r].fresh := false; end;
      end;
    end;
  end;

  for i := 0 to WFIFO_DEPTH - 1 do
    if i < wcount then
      if wfifo[i].tile = t & wfifo[i].row = r & wfifo[i].cell.written then
        wfifo[i].cell.fresh := false;
      end;
    end;
  end;

  memory_fresh[k] := false;
end;

-- ---------------------------------------------------------------------------
-- Ingress
-- ---------------------------------------------------------------------------

function eligible(p : port_t; s : slice_t) : boolean;
begin
  alias q : queue[p][s] do
    return q.count > 0 & forall o : port_t do !q.entry[q.head].wait[o] end;
  end;
end;

function newest_slot(p : port_t; s : slice_t) : slot_t;
begin
  return (queue[p][s].head + queue[p][s].count - 1) % QUEUE_DEPTH;
end;

function signature_match(p : port_t; s : slice_t; k : key_t) : boolean;
begin
  alias q : queue[p][s] do
    return exists i : slot_t do
      i < q.count & key_signature(q.entry[(q.head + i) % QUEUE_DEPTH].quad.key) = key_signature(k)
    end;
  end;
end;

function key_match(p : port_t; s : slice_t; k : key_t) : boolean;
begin
  alias q : queue[p][s] do
    return exists i : slot_t do
      i < q.count & q.entry[(q.head + i) % QUEUE_DEPTH].quad.key = k
    end;
  end;
end;

-- An empty queue restarts at slot 0: no wait refers to it, so the slot
-- numbers of an empty queue are never seen.
procedure pop_queue(p : port_t; s : slice_t);
var slot : slot_t;
begin
  alias q : queue[p][s] do
    slot := q.head;
    undefine q.entry[slot];
    q.count := q.count - 1;
    if q.count = 0 then
      q.head := 0;
    else
      q.head := (slot + 1) % QUEUE_DEPTH;
    end;
  end;

  -- clear the waits on that slot
  for o : port_t do
    if o != p then
      alias w : queue[o][s] do
        for i := 0 to QUEUE_DEPTH - 1 do
          if i < w.count then
            alias entry : w.entry[(w.head + i) % QUEUE_DEPTH] do
              if entry.wait[p] then
                if entry.wait_slot[p] = slot then
                  entry.wait[p] := false;
                  undefine entry.wait_slot[p];
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- The queues as they stand hold this edge's appends of lower ports and no
-- longer hold the entries popped on this edge.
procedure append(p : port_t; quad : quad_t);
var s     : slice_t;
    slot  : slot_t;
    waits : 0..PORTS;
begin
  s := key_slice(quad.key);
  alias q : queue[p][s] do
    assert q.count < QUEUE_DEPTH "append to a full slice queue";
    slot := (q.head + q.count) % QUEUE_DEPTH;
    q.entry[slot].quad := quad;
    waits := 0;
    for o : port_t do
      q.entry[slot].wait[o] := false;
      undefine q.entry[slot].wait_slot[o];
      if o != p then
        if signature_match(o, s, quad.key) then
          q.entry[slot].wait[o] := true;
          q.entry[slot].wait_slot[o] := newest_slot(o, s);
          waits := waits + 1;
          if !key_match(o, s, quad.key) then
            cover "false signature match" true;
          end;
        end;
      end;
    end;
    q.count := q.count + 1;
    cover "wait on two ports" waits = 2;
  end;
end;

function room(p : port_t) : boolean;
begin
  return forall s : slice_t do
    queue[p][s].count + (staged[p] & key_slice(stage[p].key) = s ? 1 : 0) + 1 <= QUEUE_DEPTH
  end;
end;

function ingress_idle() : boolean;
begin
  return (forall p : port_t do !staged[p] end)
       & (forall p : port_t do forall s : slice_t do queue[p][s].count = 0 end end)
       & (forall s : slice_t do credits[s] = CREDITS end);
end;

-- One-iteration request, grant and accept on the registered queue heads.
function allocate() : boolean;
var grant_valid  : array [slice_t] of boolean;
    grant        : array [slice_t] of port_t;
    accept_valid : array [port_t] of boolean;
    accept       : array [port_t] of slice_t;
    candidate    : port_t;
    target       : slice_t;
begin
  -- grant
  for s : slice_t do
    grant_valid[s] := false;
    undefine grant[s];
    for i := 0 to PORTS - 1 do
      candidate := (grant_pointer[s] + i) % PORTS;
      if !grant_valid[s] & eligible(candidate, s) & credits[s] > 0 then
        grant_valid[s] := true;
        grant[s] := candidate;
      end;
    end;
  end;

  -- accept
  for p : port_t do
    accept_valid[p] := false;
    undefine accept[p];
    for i := 0 to SLICES - 1 do
      target := (accept_pointer[p] + i) % SLICES;
      if !accept_valid[p] & grant_valid[target] then
        if grant[target] = p then
          accept_valid[p] := true;
          accept[p] := target;
        end;
      end;
    end;
  end;
  cover "grant not accepted" exists s : slice_t do
    grant_valid[s] & accept[grant[s]] != s
  end;
  cover "eligible head without a credit while another quad passes"
    exists p : port_t do exists s : slice_t do
      eligible(p, s) & credits[s] = 0 & exists o : port_t do accept_valid[o] end
    end end;

  -- pointers move on accepted grants only
  for p : port_t do
    if accept_valid[p] then
      target := accept[p];
      assert credits[target] > 0 "quad bus without a credit";
      assert slice[target].count < CREDITS "slice FIFO overflow";
      credits[target] := credits[target] - 1;
      slice[target].fifo[slice[target].count] := queue[p][target].entry[queue[p][target].head].quad;
      slice[target].count := slice[target].count + 1;
      pop_queue(p, target);
      accept_pointer[p] := (target + 1) % SLICES;
      grant_pointer[target] := (p + 1) % PORTS;
    end;
  end;
  return exists p : port_t do accept_valid[p] end;
end;

-- ---------------------------------------------------------------------------
-- Slices
-- ---------------------------------------------------------------------------

function valid_entries(s : slice_t) : boolean;
begin
  return exists e : entry_index_t do slice[s].entry[e].valid end;
end;

function slice_idle(s : slice_t) : boolean;
begin
  return slice[s].count = 0 & !slice[s].buffer.busy
       & (flush_phase != FLUSH_EVICT | !valid_entries(s));
end;

procedure touch(s : slice_t; e : entry_index_t);
var j : entry_index_t;
begin
  alias lrw : slice[s].lrw do
    j := 0;
    for i : entry_index_t do
      if lrw[i] = e then j := i; end;
    end;
    for i : entry_index_t do
      if i >= j & i < ENTRIES - 1 then lrw[i] := lrw[i + 1]; end;
    end;
    lrw[ENTRIES - 1] := e;
  end;
end;

-- A burst is counted in its buffer until its first beat leaves, then by
-- that beat in the W FIFO until the subordinate takes it.
function buffer_holds_burst(s : slice_t) : boolean;
begin
  return slice[s].buffer.busy & slice[s].buffer.sent = 0;
end;

function bursts_of_tile(t : tile_t) : 0..SLICES + WFIFO_DEPTH;
var n : 0..SLICES + WFIFO_DEPTH;
begin
  n := 0;
  for s : slice_t do
    if buffer_holds_burst(s) then
      if slice[s].buffer.tile = t then n := n + 1; end;
    end;
  end;
  for i := 0 to WFIFO_DEPTH - 1 do
    if i < wcount then
      if wfifo[i].tile = t & wfifo[i].row = 0 then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure advance_burst_orders(t : tile_t);
begin
  for s : slice_t do
    if buffer_holds_burst(s) then
      if slice[s].buffer.tile = t then slice[s].buffer.order := slice[s].buffer.order - 1; end;
    end;
  end;
  for i := 0 to WFIFO_DEPTH - 1 do
    if i < wcount then
      if wfifo[i].tile = t & wfifo[i].row = 0 then wfifo[i].order := wfifo[i].order - 1; end;
    end;
  end;
end;

-- Copy an entry into the eviction buffer, free it and send ebus_request.
procedure evict(s : slice_t; e : entry_index_t);
var t : tile_t;
begin
  t := slice[s].entry[e].tag;
  alias buffer : slice[s].buffer do
    assert !buffer.busy "eviction into a busy buffer";
    buffer.order := bursts_of_tile(t);
    buffer.busy := true;
    buffer.tile := t;
    buffer.cell := slice[s].entry[e].cell;
    buffer.sent := 0;
  end;
  slice[s].entry[e].valid := false;
  undefine slice[s].entry[e].tag;
  undefine slice[s].entry[e].cell;

  assert !request[s] "ebus_request while a request is pending";
  request[s] := true;
end;

procedure allocate_entry(s : slice_t; e : entry_index_t; t : tile_t);
begin
  alias entry : slice[s].entry[e] do
    entry.valid := true;
    entry.tag := t;
    for r : row_t do
      entry.cell[r].written := false;
      undefine entry.cell[r].fresh;
    end;
  end;
end;

-- Tag match, allocation or eviction for the FIFO head; false on a stall.
function write_quad(s : slice_t) : boolean;
var quad  : quad_t;
    tile  : tile_t;
    e     : entry_index_t;
    found : boolean;
    i     : 0..CREDITS;
begin
  quad := slice[s].fifo[0];
  tile := key_tile(quad.key);
  assert tile_slice(tile) = s "quad on the wrong slice";

  found := false;
  for j : entry_index_t do
    if !found & slice[s].entry[j].valid then
      if slice[s].entry[j].tag = tile then
        e := j;
        found := true;
      end;
    end;
  end;
  if !found then
    for j : entry_index_t do
      if !found & !slice[s].entry[j].valid then
        e := j;
        found := true;
        allocate_entry(s, e, tile);
      end;
    end;
  end;
  if !found then
    if slice[s].buffer.busy then
      cover "miss stalls behind a busy eviction buffer" true;
      return false;
    end;
    e := slice[s].lrw[0];
    cover "miss evicts" true;
    evict(s, e);
    allocate_entry(s, e, tile);
  end;

  -- write in transfer order
  assert quad.order = 0 "quad overtakes an older quad of its pixel key";
  slice[s].entry[e].cell[key_row(quad.key)].written := true;
  touch(s, e);

  -- pop the FIFO and return the credit
  i := 0;
  while i + 1 < slice[s].count do
    slice[s].fifo[i] := slice[s].fifo[i + 1];
    i := i + 1;
  end;
  slice[s].count := slice[s].count - 1;
  undefine slice[s].fifo[slice[s].count];
  assert credits[s] < CREDITS "credit return with all credits held";
  credits[s] := credits[s] + 1;
  held := held - 1;
  advance_orders(quad.key);
  slice[s].entry[e].cell[key_row(quad.key)].fresh := held_of_key(quad.key) = 0;
  return true;
end;

-- Answer an ebus_credit with the next row of the buffer.
procedure send_beat(s : slice_t);
var beat : beat_t;
begin
  alias buffer : slice[s].buffer do
    assert buffer.busy & buffer.sent < ROWS "ebus_credit that the slice does not expect";
    beat.tile := buffer.tile;
    beat.row := buffer.sent;
    beat.cell := buffer.cell[buffer.sent];
    if buffer.sent = 0 then
      beat.order := buffer.order;
    else
      undefine beat.order;
    end;
    undefine buffer.cell[buffer.sent];
    buffer.sent := buffer.sent + 1;
    if buffer.sent = ROWS then
      buffer.busy := false;
      undefine buffer.tile;
      undefine buffer.cell;
      undefine buffer.order;
      undefine buffer.sent;
    end;
  end;

  assert wcount < WFIFO_DEPTH "W FIFO overflow";
  if wcount > 0 then
    alias last : wfifo[wcount - 1] do
      if last.row != ROWS - 1 then
        assert beat.tile = last.tile & beat.row = last.row + 1 "beats of two tiles interleave";
      else
        assert beat.row = 0 "burst without its first beat";
      end;
    end;
  end;
  wfifo[wcount] := beat;
  wcount := wcount + 1;
end;

-- ---------------------------------------------------------------------------
-- Top
-- ---------------------------------------------------------------------------

function outstanding() : 0..MAX_BURSTS + 1;
begin
  return responses + (beats_taken > 0 ? 1 : 0);
end;

function subordinate_can_move() : boolean;
begin
  return (wcount > 0 & (beats_taken > 0 | outstanding() < MAX_BURSTS)) | responses > 0;
end;

function credits_in_flight() : 0..SLICES;
var n : 0..SLICES;
begin
  n := 0;
  for s : slice_t do
    if ebus_credit[s] then n := n + 1; end;
  end;
  return n;
end;

function write_path_empty() : boolean;
begin
  return !owner_valid & wcount = 0 & beats_taken = 0 & responses = 0
       & (forall s : slice_t do !request[s] & !ebus_credit[s] end);
end;

-- Credits of one tile go to one slice in a row, as far as the W FIFO
-- allows, then to the next requesting slice.
function merge(requests : array [slice_t] of boolean) : boolean;
var candidate : slice_t;
begin
  if !owner_valid then
    for i := 0 to SLICES - 1 do
      candidate := (merge_pointer + i) % SLICES;
      if !owner_valid & requests[candidate] then
        owner_valid := true;
        owner := candidate;
      end;
    end;
    if owner_valid then
      request[owner] := false;
      merge_pointer := (owner + 1) % SLICES;
      given := 0;
    end;
  end;

  if owner_valid & wcount + credits_in_flight() < WFIFO_DEPTH then
    assert !ebus_credit[owner] "ebus_credit while one is pending";
    ebus_credit[owner] := true;
    given := given + 1;
    if given = ROWS then
      owner_valid := false;
      undefine owner;
      given := 0;
    end;
    return true;
  end;
  return false;
end;

-- ---------------------------------------------------------------------------
-- Reset state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for p : port_t do
    staged[p] := false;
    undefine stage[p];
    ready[p] := true;
    accept_pointer[p] := 0;
    for s : slice_t do
      undefine queue[p][s].entry;
      queue[p][s].head := 0;
      queue[p][s].count := 0;
    end;
  end;
  for s : slice_t do
    grant_pointer[s] := 0;
    credits[s] := CREDITS;
    undefine slice[s].fifo;
    slice[s].count := 0;
    for e : entry_index_t do
      slice[s].entry[e].valid := false;
      undefine slice[s].entry[e].tag;
      undefine slice[s].entry[e].cell;
      slice[s].lrw[e] := e;
    end;
    slice[s].buffer.busy := false;
    undefine slice[s].buffer.tile;
    undefine slice[s].buffer.cell;
    undefine slice[s].buffer.order;
    undefine slice[s].buffer.sent;
    request[s] := false;
    ebus_credit[s] := false;
  end;
  flush_sample := false;
  held := 0;
  edge_open := false;

  owner_valid := false;
  undefine owner;
  given := 0;
  merge_pointer := 0;
  undefine wfifo;
  wcount := 0;

  beats_taken := 0;
  undefine burst_tile;
  responses := 0;
  for k : key_t do memory_fresh[k] := true; end;

  flush_req := false;
  flush_phase := FLUSH_IDLE;
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- An edge is two steps that no other rule separates. The first moves every
-- core unit on the registered state; the second takes the sender's
-- transfers, which need the appends of the edge, and loads the ready flops.
rule "core edge"
  !edge_open
==>
var requests     : array [slice_t] of boolean;
    credit_seen  : array [slice_t] of boolean;
    fifo_seen    : array [slice_t] of 0..CREDITS;
    evict_all    : boolean;
    all_idle     : boolean;
    phase_seen   : flush_phase_t;
    appends      : array [slice_t] of 0..PORTS;
    moved        : boolean;
    found        : boolean;
    e            : entry_index_t;
    target       : slice_t;
begin
  -- registered inputs of this edge
  for s : slice_t do
    requests[s] := request[s];
    credit_seen[s] := ebus_credit[s];
    fifo_seen[s] := slice[s].count;
  end;
  evict_all := flush_phase = FLUSH_EVICT;
  all_idle := forall s : slice_t do slice_idle(s) end;
  phase_seen := flush_phase;
  moved := false;

  -- flush controller
  if flush_phase = FLUSH_IDLE & flush_sample then
    flush_phase := FLUSH_DRAIN;
  elsif flush_phase = FLUSH_DRAIN & ingress_idle() & all_idle then
    -- units are seen empty at once here; the block's 16-cycle idle window
    -- stands in for that
    cover "flush with resident tiles" exists s : slice_t do valid_entries(s) end;
    flush_phase := FLUSH_EVICT;
  elsif flush_phase = FLUSH_EVICT & all_idle & write_path_empty() then
    assert held = 0 "flush_done with a quad in the block";
    assert forall k : key_t do memory_fresh[k] end "flush_done before the last quad is in memory";
    flush_phase := FLUSH_DONE;
  elsif flush_phase = FLUSH_DONE & !flush_sample then
    flush_phase := FLUSH_IDLE;
  end;
  moved := flush_phase != phase_seen;

  -- beats for last edge's credits, then new credits
  for s : slice_t do
    if credit_seen[s] then
      ebus_credit[s] := false;
      send_beat(s);
      moved := true;
    end;
  end;
  if merge(requests) then moved := true; end;

  -- slices: the FIFO head or a flush eviction
  for s : slice_t do
    if fifo_seen[s] > 0 then
      if write_quad(s) then moved := true; end;
    elsif evict_all & !slice[s].buffer.busy & valid_entries(s) then
      found := false;
      for i : entry_index_t do
        if !found & slice[s].entry[slice[s].lrw[i]].valid then
          e := slice[s].lrw[i];
          found := true;
        end;
      end;
      evict(s, e);
      moved := true;
    end;
  end;

  -- ingress: allocate, then append the input stages, lower ports first
  if allocate() then moved := true; end;
  for s : slice_t do appends[s] := 0; end;
  for p : port_t do
    if staged[p] then
      target := key_slice(stage[p].key);
      appends[target] := appends[target] + 1;
      append(p, stage[p]);
      staged[p] := false;
      undefine stage[p];
      moved := true;
    end;
  end;
  cover "three appends to one slice on one edge" exists s : slice_t do appends[s] = 3 end;

  -- Without new quads nothing here waits for a later quad, so an edge that
  -- moves nothing, with no AXI or flush handshake able to fire, repeats for
  -- ever: held work or a closed port is then a deadlock.
  if !moved & flush_sample = flush_req
     & (forall p : port_t do ready[p] = (room(p) & !flush_sample) end)
     & !subordinate_can_move()
     & !(flush_req & flush_phase = FLUSH_DONE) then
    assert held = 0 & write_path_empty()
         & (forall s : slice_t do !slice[s].buffer.busy end)
         & flush_phase = FLUSH_IDLE
         & (forall p : port_t do ready[p] end)
      "deadlock";
  end;

  edge_open := true;
end;

-- One rule per sender choice: pick 0 is no transfer, pick k + 1 is key k.
ruleset pick0 : pick_t; pick1 : pick_t; pick2 : pick_t do
rule "quad transfers"
  edge_open
  & (pick0 = 0 | ready[0]) & (pick1 = 0 | ready[1]) & (pick2 = 0 | ready[2])
  & held + (pick0 = 0 ? 0 : 1) + (pick1 = 0 ? 0 : 1) + (pick2 = 0 ? 0 : 1) <= MAX_QUADS
==>
var quad : quad_t;
    pick : array [port_t] of pick_t;
begin
  pick[0] := pick0;
  pick[1] := pick1;
  pick[2] := pick2;
  for p : port_t do
    if pick[p] != 0 then
      quad.key := pick[p] - 1;
      quad.order := held_of_key(quad.key);
      make_stale(quad.key);
      stage[p] := quad;
      staged[p] := true;
      held := held + 1;
    end;
  end;
  cover "same key on two ports on one edge" exists p : port_t do exists o : port_t do
    p < o & staged[p] & staged[o] & stage[p].key = stage[o].key
  end end;

  -- ready for the next edge, then sample flush_req
  for p : port_t do
    ready[p] := room(p) & !flush_sample;
  end;
  flush_sample := flush_req;
  edge_open := false;
end;
end;

-- ---------------------------------------------------------------------------
-- AXI subordinate
-- ---------------------------------------------------------------------------

rule "W handshake"
  !edge_open & wcount > 0 & (beats_taken > 0 | outstanding() < MAX_BURSTS)
==>
var beat : beat_t;
    i    : 0..WFIFO_DEPTH;
begin
  beat := wfifo[0];
  i := 0;
  while i + 1 < wcount do
    wfifo[i] := wfifo[i + 1];
    i := i + 1;
  end;
  wcount := wcount - 1;
  undefine wfifo[wcount];

  -- AW with the first beat
  assert beat.row = beats_taken "W beat out of order";
  if beat.row = 0 then
    assert beat.order = 0 "bursts of one tile out of eviction order";
    advance_burst_orders(beat.tile);
    burst_tile := beat.tile;
  else
    assert beat.tile = burst_tile "W beat of another burst's tile";
  end;

  if beat.cell.written then
    assert cell_has_key(beat.tile, beat.row) "strobe on a pixel no quad wrote";
    memory_fresh[cell_key(beat.tile, beat.row)] := beat.cell.fresh;
  end;

  if beat.row = ROWS - 1 then
    beats_taken := 0;
    undefine burst_tile;
    responses := responses + 1;
  else
    beats_taken := beats_taken + 1;
  end;
end;

rule "B handshake"
  !edge_open & responses > 0
==>
begin
  responses := responses - 1;
end;

-- ---------------------------------------------------------------------------
-- Flush requester
-- ---------------------------------------------------------------------------

-- A flush starts with at most one quad held, to bound the state space;
-- the two edges before the ports close can still bring in six more.
rule "flush_req rises"
  !edge_open & !flush_req & flush_phase = FLUSH_IDLE & held <= 1
==>
begin
  flush_req := true;
end;

rule "flush_req falls"
  !edge_open & flush_req & flush_phase = FLUSH_DONE
==>
begin
  flush_req := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "one entry per tile"
  forall s : slice_t do forall i : entry_index_t do forall j : entry_index_t do
    (i != j & slice[s].entry[i].valid & slice[s].entry[j].valid)
      -> slice[s].entry[i].tag != slice[s].entry[j].tag
  end end end;

invariant "tile on its own slice"
  forall s : slice_t do forall e : entry_index_t do
    slice[s].entry[e].valid -> tile_slice(slice[s].entry[e].tag) = s
  end end;

invariant "ports closed during a flush"
  flush_phase = FLUSH_EVICT | (flush_phase = FLUSH_DONE & flush_sample)
    -> forall p : port_t do !ready[p] end;

invariant "credits balance"
  forall s : slice_t do credits[s] + slice[s].count = CREDITS end;

cover "two bursts of one tile outstanding"
  exists t : tile_t do bursts_of_tile(t) >= 2 end;

cover "slice queue wraps"
  exists p : port_t do exists s : slice_t do
    queue[p][s].head + queue[p][s].count > QUEUE_DEPTH
  end end;
