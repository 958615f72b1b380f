-- ===========================================================================
-- fbwc_slice_pipeline.m : slice tag, write and eviction pipeline
-- ===========================================================================
--
-- Not modelled: the input FIFO beyond its head, byte lanes (a quad sets a
-- whole row half of its mask word), the ebus beats (the buffer drains
-- after any number of cycles) and throughput. Data and mask contents are
-- kept for one watched column pair, chosen at reset, so that every column
-- pair is checked on some path; addresses and timing are kept for all.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  ENTRIES  : 2;
  TILES    : 3;
  COLUMNS  : 4;
  QUAD_ROWS: 2;
  MAX_WAIT : 2;

type
  entry_t  : 0..ENTRIES-1;
  tile_t   : scalarset (TILES);
  column_t : 0..COLUMNS-1;
  qy_t     : 0..QUAD_ROWS-1;
  rank_t   : 0..COLUMNS;

  quad_t : record
    tile   : tile_t;
    column : column_t;
    qy     : qy_t;
  end;

  -- a write in the write stage or at the macro inputs
  write_t : record
    valid  : boolean;
    entry  : entry_t;
    column : column_t;
    qy     : qy_t;
    tile   : tile_t;
    fresh  : boolean;
    first  : boolean;
  end;

  word_t : record
    holds : boolean;
    tile  : tile_t;
    fresh : boolean;
  end;

  row_bits_t : array [qy_t] of boolean;

  buffer_phase_t : enum { BUFFER_IDLE, BUFFER_READING, BUFFER_FULL };

  evict_buffer_t : record
    phase     : buffer_phase_t;
    entry     : entry_t;
    tile      : tile_t;
    first     : column_t;
    reads     : rank_t;
    unwritten : boolean;
    expected  : row_bits_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  watched   : column_t;

  -- tag stage input and write pipeline
  staged    : boolean;
  stage     : quad_t;
  waited    : 0..MAX_WAIT;
  write1    : write_t;
  write2    : write_t;

  -- tables
  valid     : array [entry_t] of boolean;
  tag       : array [entry_t] of tile_t;
  older     : entry_t;
  unwritten : array [entry_t] of boolean;

  -- watched column of the data and mask macros
  data      : array [entry_t] of array [qy_t] of word_t;
  mask      : array [entry_t] of row_bits_t;
  expected  : array [entry_t] of row_bits_t;

  buffer    : evict_buffer_t;
  evict_all : boolean;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

-- Read order: the new quad's column pair, then the others upwards.
function read_column(first : column_t; rank : rank_t) : column_t;
var n : rank_t;
begin
  if rank = 0 then return first; end;
  n := 0;
  for c : column_t do
    if c != first then
      n := n + 1;
      if n = rank then return c; end;
    end;
  end;
  error "read rank out of range";
end;

function rank_of(first : column_t; c : column_t) : rank_t;
begin
  for r := 0 to COLUMNS - 1 do
    if read_column(first, r) = c then return r; end;
  end;
  error "column not in read order";
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

-- Words that no eviction will read again hold no data, and their mask bits
-- are set to ones, the worst leftover for a missed flag.
procedure forget_words(e : entry_t);
begin
  for y : qy_t do
    undefine data[e][y];
    data[e][y].holds := false;
    mask[e][y] := true;
  end;
end;

procedure make_stale(var w : write_t; e : entry_t; y : qy_t; t : tile_t);
begin
  if w.valid then
    if w.entry = e & w.column = watched then
      if w.qy = y & w.tile = t then w.fresh := false; end;
    end;
  end;
end;

procedure retag(e : entry_t; t : tile_t);
begin
  valid[e] := true;
  tag[e] := t;
  unwritten[e] := true;
  for y : qy_t do expected[e][y] := false; end;
end;

procedure start_eviction(e : entry_t; first : column_t);
begin
  buffer.phase := BUFFER_READING;
  buffer.entry := e;
  buffer.tile := tag[e];
  buffer.first := first;
  buffer.reads := 0;
  buffer.unwritten := unwritten[e];
  buffer.expected := expected[e];
end;

function hit(t : tile_t) : boolean;
begin
  return exists e : entry_t do valid[e] & tag[e] = t end;
end;

function hit_entry(t : tile_t) : entry_t;
begin
  for e : entry_t do
    if valid[e] & tag[e] = t then return e; end;
  end;
  error "no entry holds the tile";
end;

-- The tag stage takes a new quad on an edge at which it is empty or passes.
function stage_frees() : boolean;
var e : entry_t;
begin
  if !staged then return true; end;
  if hit(stage.tile) then
    e := hit_entry(stage.tile);
    if buffer.phase = BUFFER_READING & buffer.entry = e then
      return rank_of(buffer.first, stage.column) <= buffer.reads + 1;
    end;
    return true;
  end;
  return (exists i : entry_t do !valid[i] end) | buffer.phase = BUFFER_IDLE;
end;

function pipeline_empty() : boolean;
begin
  return !staged & !write1.valid & !write2.valid;
end;

-- ---------------------------------------------------------------------------
-- Reset state
-- ---------------------------------------------------------------------------

ruleset c : column_t do
startstate "reset"
begin
  watched := c;
  staged := false;
  undefine stage;
  waited := 0;
  clear_write(write1);
  clear_write(write2);
  for e : entry_t do
    valid[e] := false;
    undefine tag[e];
    unwritten[e] := true;
    forget_words(e);
    for y : qy_t do expected[e][y] := false; end;
  end;
  older := 0;
  undefine buffer;
  buffer.phase := BUFFER_IDLE;
  evict_all := false;
end;
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- The input of an edge is the next quad for the tag stage, if any. Only
-- the watched column pair has two quad rows.
procedure clock_edge(offer : boolean; quad : quad_t);
var moved     : boolean;
    reads     : rank_t;
    read_now  : boolean;
    read_col  : column_t;
    passed    : boolean;
    e         : entry_t;
    write_new : write_t;
    bits      : row_bits_t;
begin
  moved := false;
  clear_write(write_new);

  -- eviction read of this edge, sampled before the write
  read_now := buffer.phase = BUFFER_READING;
  if read_now then reads := buffer.reads; end;
  if read_now then
    read_col := read_column(buffer.first, buffer.reads);
    if write2.valid then
      assert !(write2.entry = buffer.entry & write2.column = read_col)
        "word read and written on one edge";
    end;
    if read_col = watched then
      -- a word not written since allocation reads as zero
      for y : qy_t do
        bits[y] := !buffer.unwritten & mask[buffer.entry][y];
        assert bits[y] = buffer.expected[y] "evicted mask differs from the quads written";
        if bits[y] then
          alias word : data[buffer.entry][y] do
            assert word.holds & word.tile = buffer.tile "evicted data of another tile";
            assert word.fresh "evicted data misses a later write";
          end;
        end;
      end;
      forget_words(buffer.entry);
    end;
    buffer.reads := buffer.reads + 1;
    if buffer.reads = COLUMNS then
      buffer.phase := BUFFER_FULL;
    end;
    moved := true;
  end;

  -- macro write
  if write2.valid then
    if write2.column = watched then
      alias w : write2 do
        if w.first then
          for y : qy_t do mask[w.entry][y] := false; end;
        end;
        mask[w.entry][w.qy] := true;
        data[w.entry][w.qy].holds := true;
        data[w.entry][w.qy].tile := w.tile;
        data[w.entry][w.qy].fresh := w.fresh;
      end;
    end;
    moved := true;
  end;

  -- tag stage
  passed := false;
  if staged then
    if hit(stage.tile) then
      e := hit_entry(stage.tile);
      -- the write lands two edges on, so the word must be read by the next edge
      if read_now & buffer.entry = e then
        passed := rank_of(buffer.first, stage.column) <= reads + 1;
      else
        passed := true;
      end;
    elsif exists i : entry_t do !valid[i] end then
      for i : entry_t do
        if !passed & !valid[i] then
          e := i;
          passed := true;
        end;
      end;
      forget_words(e);
      retag(e, stage.tile);
    elsif buffer.phase = BUFFER_IDLE then
      e := older;
      start_eviction(e, stage.column);
      retag(e, stage.tile);
      passed := true;
      cover "miss evicts" true;
    else
      cover "miss stalls behind a busy eviction buffer" true;
    end;

    if passed then
      older := (e + 1) % ENTRIES;
      write_new.valid := true;
      write_new.entry := e;
      write_new.column := stage.column;
      if stage.column = watched then
        write_new.qy := stage.qy;
        write_new.tile := stage.tile;
        write_new.fresh := true;
        write_new.first := unwritten[e];
        unwritten[e] := false;
        expected[e][stage.qy] := true;

        -- older copies of the same word become stale
        if data[e][stage.qy].holds then
          if data[e][stage.qy].tile = stage.tile then data[e][stage.qy].fresh := false; end;
        end;
        make_stale(write1, e, stage.qy, stage.tile);
      end;
      moved := true;
      staged := false;
      undefine stage;
      waited := 0;
    elsif hit(stage.tile) then
      cover "write waits for its word to be read" true;
      assert waited < MAX_WAIT "new tile waits more than two cycles";
      waited := waited + 1;
    end;
  end;

  -- flush eviction, one entry at a time once the pipeline is empty
  if evict_all & pipeline_empty() & buffer.phase = BUFFER_IDLE
     & exists i : entry_t do valid[i] end then
    e := older;
    if !valid[e] then e := (e + 1) % ENTRIES; end;
    start_eviction(e, 0);
    valid[e] := false;
    undefine tag[e];
    unwritten[e] := true;
    for y : qy_t do expected[e][y] := false; end;
    moved := true;
    cover "flush evicts" true;
  end;

  -- pipeline registers
  if write1.valid then moved := true; end;
  write2 := write1;
  write1 := write_new;

  -- deadlock: nothing moved and nothing outside can change that
  if !moved & !offer & buffer.phase != BUFFER_FULL then
    assert !staged & pipeline_empty() & !(evict_all & exists i : entry_t do valid[i] end)
      "deadlock";
  end;

  -- inputs
  if offer then
    assert !staged "quad offered to a busy tag stage";
    staged := true;
    stage := quad;
  end;
end;

rule "clock edge"
  true
==>
var quad : quad_t;
begin
  undefine quad;
  clock_edge(false, quad);
end;

ruleset t : tile_t; c : column_t; y : qy_t do
rule "clock edge with a quad"
  !evict_all & (y = 0 | c = watched) & stage_frees()
==>
var quad : quad_t;
begin
  quad.tile := t;
  quad.column := c;
  if c = watched then
    quad.qy := y;
  else
    undefine quad.qy;
  end;
  clock_edge(true, quad);
end;
end;

-- The last beat leaves the buffer after any number of ebus credits.
rule "eviction buffer drained"
  buffer.phase = BUFFER_FULL
==>
begin
  undefine buffer;
  buffer.phase := BUFFER_IDLE;
end;

-- ---------------------------------------------------------------------------
-- Flush
-- ---------------------------------------------------------------------------

rule "evict_all rises"
  !evict_all & !staged & pipeline_empty() & buffer.phase = BUFFER_IDLE
==>
begin
  evict_all := true;
end;

rule "evict_all falls"
  evict_all & pipeline_empty() & buffer.phase = BUFFER_IDLE
  & forall i : entry_t do !valid[i] end
==>
begin
  evict_all := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "one entry per tile"
  forall i : entry_t do forall j : entry_t do
    (i != j & valid[i] & valid[j]) -> tag[i] != tag[j]
  end end;
