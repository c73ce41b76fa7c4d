const
  SLICES     : 2;
  FRAME      : 4;            -- words per frame, marker at position 0
  SEQUENCES  : 2;            -- frame numbers that the checks tell apart
  STREAM     : FRAME * SEQUENCES;
  SKEW       : 1;            -- far-end skew between slices, words
  EB_DEPTH   : 1;
  DK_DEPTH   : FRAME;        -- deskew entries per slice
  OCC_MAX    : DK_DEPTH - 1; -- more unread words than this is a deskew error
  LEAD_MAX   : 1;            -- a larger lead is a deskew error
  FIFO_DEPTH : 1;
  MUTANT     : 0;            -- 0 is the design, 1 and 2 select a broken rule

type
  slice_t  : scalarset(SLICES);
  stream_t : 0 .. STREAM - 1;
  pos_t    : 0 .. FRAME - 1;
  seq_t    : 0 .. SEQUENCES - 1;
  tag_t    : record seq : seq_t; pos : pos_t; end;
  eb_ptr_t : 0 .. 2 * EB_DEPTH - 1;
  eb_idx_t : 0 .. EB_DEPTH - 1;
  dk_ptr_t : 0 .. 2 * DK_DEPTH - 1;
  dk_idx_t : 0 .. DK_DEPTH - 1;
  ff_ptr_t : 0 .. 2 * FIFO_DEPTH - 1;
  ff_idx_t : 0 .. FIFO_DEPTH - 1;

var
  -- FAR END
  sent       : array[slice_t] of stream_t;   -- next word of the slice's stream

  -- SLICE SIDE (clk_slc)
  slc_reset  : array[slice_t] of boolean;
  slc_lock   : array[slice_t] of boolean;
  expect     : array[slice_t] of pos_t;      -- frame position the locked slice expects
  eb_mem     : array[slice_t] of array[eb_idx_t] of tag_t;
  eb_wr      : array[slice_t] of eb_ptr_t;
  eb_rd_seen : array[slice_t] of eb_ptr_t;   -- read position through the synchronizer

  -- PARTITION CORE SIDE (clk_core)
  eb_rd      : array[slice_t] of eb_ptr_t;
  eb_wr_seen : array[slice_t] of eb_ptr_t;
  peer_reset : array[slice_t] of boolean;    -- slice reset seen in clk_core
  sts_lock   : array[slice_t] of boolean;

  -- DESKEW (clk_core)
  dk_mem     : array[slice_t] of array[dk_idx_t] of seq_t;   -- position is the address
  dk_wr      : array[slice_t] of dk_ptr_t;
  started    : array[slice_t] of boolean;    -- first marker written at address 0
  dk_rd      : dk_ptr_t;
  armed      : boolean;
  last_seq   : seq_t;                        -- frame of the last aligned word, none after a realignment

  -- RATE-MATCH FIFO
  ff_mem     : array[ff_idx_t] of boolean;   -- holds an unread block
  ff_wr      : ff_ptr_t;
  ff_rd_seen : ff_ptr_t;
  ff_rd      : ff_ptr_t;
  ff_wr_seen : ff_ptr_t;
  ser_reset  : boolean;
  ser_seen   : boolean;                      -- serial reset seen in clk_core

-- STREAM FUNCTIONS

function tag_of(index : stream_t) : tag_t;
var t : tag_t;
begin
  t.seq := index / FRAME;
  t.pos := index % FRAME;
  return t;
end;

-- The far end keeps every slice within SKEW words of every other.
function may_send(s : slice_t) : boolean;
var ahead : 0 .. STREAM - 1;
begin
  for o : slice_t do
    if o != s then
      ahead := (sent[s] + STREAM - sent[o]) % STREAM;
      if ahead < STREAM - SKEW & ahead >= SKEW then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Both clocks run at one rate and clk_core reads every cycle that the buffer
-- holds a word, so no word waits longer than EB_DEPTH words in it.
function eb_drained(s : slice_t) : boolean;
var oldest : tag_t;
begin
  if eb_rd[s] = eb_wr[s] then
    return true;
  end;
  oldest := eb_mem[s][eb_rd[s] % EB_DEPTH];
  if isundefined(oldest.pos) then
    return true;
  end;
  return (sent[s] + STREAM - (oldest.seq * FRAME + oldest.pos)) % STREAM < EB_DEPTH;
end;

-- A lock loss reaches sts_lock through two flops, within a word or two, long
-- before any other slice can bring the marker of another frame.
function loss_seen(s : slice_t) : boolean;
begin
  return slc_lock[s] | !sts_lock[s];
end;

-- ELASTIC BUFFER

function eb_full(s : slice_t) : boolean;
begin
  return (eb_wr[s] + 2 * EB_DEPTH - eb_rd_seen[s]) % (2 * EB_DEPTH) = EB_DEPTH;
end;

procedure eb_write(s : slice_t; t : tag_t);
begin
  if eb_full(s) then
    -- overflow: dropped, counted, frame lock dropped
    slc_lock[s] := false;
    undefine expect[s];
    return;
  end;
  assert "elastic-buffer entry overwritten unread"
    isundefined(eb_mem[s][eb_wr[s] % EB_DEPTH].pos);
  eb_mem[s][eb_wr[s] % EB_DEPTH] := t;
  eb_wr[s] := (eb_wr[s] + 1) % (2 * EB_DEPTH);
end;

-- Relock takes three frames, far longer than draining the buffer, so a slice
-- relocks only into an empty buffer.
function may_lock(s : slice_t) : boolean;
begin
  return eb_rd[s] = eb_wr[s] & eb_wr_seen[s] = eb_wr[s];
end;

-- DESKEW

procedure realign();
begin
  for s : slice_t do
    undefine dk_mem[s];
    dk_wr[s] := 0;
    started[s] := false;
  end;
  dk_rd := 0;
  armed := false;
  undefine last_seq;
end;

function lead(a : slice_t; b : slice_t) : dk_ptr_t;
begin
  return (dk_wr[a] + 2 * DK_DEPTH - dk_wr[b]) % (2 * DK_DEPTH);
end;

procedure deskew_check();
var all_started : boolean;
var fault : boolean;
begin
  all_started := forall s : slice_t do started[s] end;
  fault := false;
  for a : slice_t do
    if (dk_wr[a] + 2 * DK_DEPTH - dk_rd) % (2 * DK_DEPTH) > OCC_MAX then
      fault := true;
    end;
    for b : slice_t do
      if lead(a, b) > LEAD_MAX & lead(a, b) < DK_DEPTH then
        fault := true;
      end;
    end;
  end;
  if fault then
    realign();
    if !all_started then
      armed := true;            -- slices took markers of different frames: arm again, no count
    end;
  end;
end;

procedure deskew_write(s : slice_t; t : tag_t);
begin
  if !sts_lock[s] | !armed then
    return;
  end;
  if !started[s] then
    if t.pos != 0 then
      return;
    end;
    started[s] := true;
  end;
  assert "word written at its frame position" t.pos = dk_wr[s] % DK_DEPTH;
  assert "deskew entry overwritten unread" isundefined(dk_mem[s][dk_wr[s] % DK_DEPTH]);
  dk_mem[s][dk_wr[s] % DK_DEPTH] := t.seq;
  dk_wr[s] := (dk_wr[s] + 1) % (2 * DK_DEPTH);
  deskew_check();
end;

-- RATE-MATCH FIFO

function room() : boolean;
begin
  return ser_seen | (ff_wr + 2 * FIFO_DEPTH - ff_rd_seen) % (2 * FIFO_DEPTH) < FIFO_DEPTH;
end;

procedure fifo_write();
begin
  if ser_seen then
    return;                     -- LANE_DROPPED
  end;
  assert "FIFO entry overwritten unread" isundefined(ff_mem[ff_wr % FIFO_DEPTH]);
  ff_mem[ff_wr % FIFO_DEPTH] := true;
  ff_wr := (ff_wr + 1) % (2 * FIFO_DEPTH);
end;

-- START

startstate
begin
  for s : slice_t do
    sent[s] := 0;
    slc_reset[s] := false;
    slc_lock[s] := false;
    undefine expect[s];
    undefine eb_mem[s];
    eb_wr[s] := 0;
    eb_rd_seen[s] := 0;
    eb_rd[s] := 0;
    eb_wr_seen[s] := 0;
    peer_reset[s] := false;
    sts_lock[s] := false;
  end;
  realign();
  undefine ff_mem;
  ff_wr := 0;
  ff_rd_seen := 0;
  ff_rd := 0;
  ff_wr_seen := 0;
  ser_reset := false;
  ser_seen := false;
end;

ruleset s : slice_t do

  -- FAR END AND FRAME SYNC

  rule "word on slice"
    may_send(s) & eb_drained(s) & loss_seen(s)
  ==>
  var t : tag_t;
  begin
    t := tag_of(sent[s]);
    sent[s] := (sent[s] + 1) % STREAM;
    if !slc_reset[s] & slc_lock[s] then
      assert "word where the locked slice expects it" t.pos = expect[s];
      expect[s] := (t.pos + 1) % FRAME;
      eb_write(s, t);
    end;
  end;

  rule "marker on slice, frame lock"
    may_send(s) & eb_drained(s) & loss_seen(s) & sent[s] % FRAME = 0 & !slc_reset[s] & !slc_lock[s]
    & may_lock(s)
  ==>
  var t : tag_t;
  begin
    t := tag_of(sent[s]);
    sent[s] := (sent[s] + 1) % STREAM;
    slc_lock[s] := true;
    expect[s] := 1;
    eb_write(s, t);
  end;

  -- A skip changes no state here, because the elastic buffer never writes it
  -- and the skew bound counts data words only.
  rule "skip on slice"
    sent[s] % FRAME = 0
  ==>
  begin
    if !slc_reset[s] & slc_lock[s] then
      assert "skip only between frames" expect[s] = 0;
    end;
  end;

  rule "frame lock lost"
    !slc_reset[s] & slc_lock[s]
  ==>
  begin
    slc_lock[s] := false;
    undefine expect[s];
  end;

  -- ELASTIC BUFFER READ AND DESKEW WRITE

  rule "elastic buffer read"
    !peer_reset[s] & eb_rd[s] != eb_wr_seen[s]
  ==>
  var t : tag_t;
  begin
    t := eb_mem[s][eb_rd[s] % EB_DEPTH];
    assert "elastic-buffer entry read before written" !isundefined(t.pos);
    undefine eb_mem[s][eb_rd[s] % EB_DEPTH];
    eb_rd[s] := (eb_rd[s] + 1) % (2 * EB_DEPTH);
    deskew_write(s, t);
  end;

  -- CROSSINGS

  rule "write position into clk_core"
    eb_wr_seen[s] != eb_wr[s]
  ==>
  begin
    eb_wr_seen[s] := eb_wr[s];
  end;

  rule "read position into clk_slc"
    eb_rd_seen[s] != eb_rd[s]
  ==>
  begin
    eb_rd_seen[s] := eb_rd[s];
  end;

  rule "frame lock into clk_core"
    sts_lock[s] != slc_lock[s]
  ==>
  begin
    sts_lock[s] := slc_lock[s];
    if !sts_lock[s] then
      realign();
    end;
  end;

  rule "slice reset into clk_core"
    peer_reset[s] != slc_reset[s]
  ==>
  begin
    peer_reset[s] := slc_reset[s];
    if peer_reset[s] then
      eb_rd[s] := 0;
      undefine eb_mem[s];
    end;
  end;

  -- SLICE RESET

  rule "slice reset asserted"
    !slc_reset[s]
  ==>
  begin
    slc_reset[s] := true;
    slc_lock[s] := false;
    undefine expect[s];
  end;

  -- The write position returns to its base only after clk_core has stopped
  -- reading it, so the synchronized Gray value never jumps under a reader.
  rule "slice write position reset"
    slc_reset[s] & peer_reset[s] & eb_wr[s] != 0
  ==>
  begin
    eb_wr[s] := 0;
    undefine eb_mem[s];
  end;

  rule "slice reset released"
    slc_reset[s] & peer_reset[s] & eb_wr[s] = 0 & eb_rd[s] = 0 & eb_rd_seen[s] = 0
    & (MUTANT = 1 | eb_wr_seen[s] = 0)
  ==>
  begin
    slc_reset[s] := false;
  end;

end;

-- DESKEW READ AND FIFO WRITE

rule "realignment armed"
  !armed & forall s : slice_t do sts_lock[s] end
==>
begin
  armed := true;
end;

rule "deskew read"
  armed & room() & forall s : slice_t do started[s] & dk_wr[s] != dk_rd end
==>
var t : tag_t;
begin
  undefine t;
  t.pos := dk_rd % DK_DEPTH;
  for s : slice_t do
    assert "deskew entry read before written" !isundefined(dk_mem[s][dk_rd % DK_DEPTH]);
    if isundefined(t.seq) then
      t.seq := dk_mem[s][dk_rd % DK_DEPTH];
    else
      assert "aligned words from one frame" t.seq = dk_mem[s][dk_rd % DK_DEPTH];
    end;
    undefine dk_mem[s][dk_rd % DK_DEPTH];
  end;
  if t.pos != 0 then
    assert "no word lost or repeated within a frame" t.seq = last_seq;
  elsif !isundefined(last_seq) then
    assert "no frame lost or repeated without a realignment" t.seq = (last_seq + 1) % SEQUENCES;
  end;
  last_seq := t.seq;
  dk_rd := (dk_rd + 1) % (2 * DK_DEPTH);
  fifo_write();
end;

-- FIFO CROSSINGS

rule "FIFO read position into clk_core"
  ff_rd_seen != ff_rd
==>
begin
  ff_rd_seen := ff_rd;
end;

rule "FIFO write position into clk_ser"
  ff_wr_seen != ff_wr
==>
begin
  ff_wr_seen := ff_wr;
end;

-- LANES (clk_ser)

rule "lane block"
  !ser_reset & ff_rd != ff_wr_seen
==>
begin
  assert "FIFO entry read before written" !isundefined(ff_mem[ff_rd % FIFO_DEPTH]);
  undefine ff_mem[ff_rd % FIFO_DEPTH];
  ff_rd := (ff_rd + 1) % (2 * FIFO_DEPTH);
end;

-- SERIAL RESET

rule "serial reset asserted"
  !ser_reset
==>
begin
  ser_reset := true;
end;

rule "serial reset into clk_core"
  ser_seen != ser_reset
==>
begin
  ser_seen := ser_reset;
  if ser_seen then
    ff_wr := 0;
    undefine ff_mem;
  end;
end;

-- As in the elastic buffer, the read position returns to its base only
-- after clk_core has stopped using it.
rule "serial read position reset"
  ser_reset & (ser_seen | MUTANT = 2) & ff_rd != 0
==>
begin
  ff_rd := 0;
end;

rule "serial reset released"
  ser_reset & ser_seen & ff_wr = 0 & ff_rd = 0 & ff_wr_seen = 0 & ff_rd_seen = 0
==>
begin
  ser_reset := false;
end;

-- PROPERTIES

invariant "elastic buffer within its depth"
  forall s : slice_t do
    slc_reset[s] | peer_reset[s]
    | (eb_wr[s] + 2 * EB_DEPTH - eb_rd[s]) % (2 * EB_DEPTH) <= EB_DEPTH
  end;

invariant "FIFO within its depth"
  ser_reset | ser_seen | (ff_wr + 2 * FIFO_DEPTH - ff_rd) % (2 * FIFO_DEPTH) <= FIFO_DEPTH;

liveness "an aligned marker can be read"
  dk_rd = 1;

liveness "the following word can be read"
  dk_rd = 2;
