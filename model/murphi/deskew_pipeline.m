const
  FRAME      : 5;            -- words per frame: marker, header, payload
  DK_DEPTH   : FRAME;        -- deskew entries per slice
  OCC_MAX    : 3;            -- more unread words than this is a deskew error
  LEAD_MAX   : 1;            -- a larger lead is a deskew error
  SKEW       : 1;            -- skew between slices at the eb_ ports, words
  SEQUENCES  : 2;
  FIFO_DEPTH : 3;
  ROOM_MIN   : 3;            -- free entries that the room flag asks for
  ALIGN_WORDS : FRAME + 2 * SKEW;   -- words of slice 0 within which a realignment completes
  STALL_MAX  : 1;            -- edges that a read waits once the lanes have drained
  MUTANT     : 0;            -- 0 is the design, 1 to 5 select a broken rule

type
  slice_t  : 0 .. 1;
  band_t   : 0 .. 1;         -- one read-pointer copy per slice band
  slot_t   : 0 .. 1;         -- far-end frame slot, even or odd
  pos_t    : 0 .. FRAME - 1;
  seq_t    : 0 .. SEQUENCES - 1;
  tag_t    : record config : boolean; seq : seq_t; pos : pos_t; end;
  entry_t  : record config : boolean; seq : seq_t; end;   -- position is the address
  dk_ptr_t : 0 .. 2 * DK_DEPTH - 1;
  dk_idx_t : 0 .. DK_DEPTH - 1;
  ff_ptr_t : 0 .. 2 * FIFO_DEPTH - 1;
  ff_idx_t : 0 .. FIFO_DEPTH - 1;

var
  -- FAR END AND PARTITIONS
  slot       : array[slice_t] of slot_t;
  pos        : array[slice_t] of pos_t;      -- next word of the slice's stream
  slot_cfg   : array[slot_t] of boolean;     -- configuration frame in this slot
  slot_seq   : array[slot_t] of seq_t;
  eb_valid   : array[slice_t] of boolean;
  eb_word    : array[slice_t] of tag_t;

  -- DESKEW WRITE
  mem        : array[slice_t] of array[dk_idx_t] of entry_t;
  wr_count   : array[slice_t] of dk_ptr_t;
  wr_late    : array[slice_t] of dk_ptr_t;   -- write count one cycle later
  started    : array[slice_t] of boolean;

  -- DESKEW CONTROL
  rd_count   : array[band_t] of dk_ptr_t;
  request    : boolean;                      -- CONTROL.realign written
  error_q    : boolean;                      -- counted deskew error, realign next edge
  rearm_q    : boolean;                      -- slices took different frames, realign next edge
  held       : boolean;                      -- read held for room since the realignment
  rearmed    : boolean;                      -- the last realignment was a silent restart
  rdata      : array[slice_t] of entry_t;    -- macro output register

  -- LANE SCRAMBLER INPUT
  sc_valid   : boolean;
  sc_marker  : boolean;                      -- marker held for the header's frame type
  sc_drop    : boolean;                      -- word of a configuration frame
  sc_word    : tag_t;
  sc_gap     : boolean;                      -- first word read after a realignment
  frame_cfg  : boolean;                      -- frame type of the frame being read
  scr_skip   : boolean;                      -- the scrambler moved over a word that left no block

  -- RATE-MATCH FIFO, clk_core side
  fifo       : array[ff_idx_t] of boolean;   -- unread block, true when scrambled after a lost word
  ff_wr      : ff_ptr_t;
  room       : boolean;
  ser_seen   : boolean;

  -- RATE-MATCH FIFO, clk_ser side
  ff_rd      : ff_ptr_t;
  ser_reset  : boolean;
  lane_start : boolean;                      -- the next block is the first since the lanes started

  -- CHECKS
  last_word  : tag_t;                        -- last word forwarded or dropped with a count
  gap        : boolean;                      -- realignment since the last deskew read
  lane_gap   : boolean;                      -- realignment before a dropped configuration frame
  arming     : 0 .. ALIGN_WORDS;             -- words of slice 0 since the realignment
  stall      : 0 .. STALL_MAX;               -- edges with a drained FIFO and no read

-- FUNCTIONS

function lead(a : slice_t; b : slice_t) : dk_ptr_t;
begin
  return (wr_count[a] + 2 * DK_DEPTH - wr_count[b]) % (2 * DK_DEPTH);
end;

function occupancy(s : slice_t) : dk_ptr_t;
begin
  return (wr_count[s] + 2 * DK_DEPTH - rd_count[0]) % (2 * DK_DEPTH);
end;

function stream_index(s : slice_t) : 0 .. 2 * FRAME - 1;
begin
  return slot[s] * FRAME + pos[s];
end;

function next_data(t : tag_t) : tag_t;
var n : tag_t;
begin
  n.config := false;
  if t.pos = FRAME - 1 then
    n.seq := (t.seq + 1) % SEQUENCES;
    n.pos := 0;
  else
    n.seq := t.seq;
    n.pos := t.pos + 1;
  end;
  return n;
end;

function occupancy_max() : 0 .. DK_DEPTH;
begin
  if MUTANT = 5 then
    return OCC_MAX + 1;
  end;
  return OCC_MAX;
end;

function room_min() : 0 .. FIFO_DEPTH;
begin
  if MUTANT = 2 then
    return ROOM_MIN - 1;
  end;
  return ROOM_MIN;
end;

function written(s : slice_t; b : band_t) : boolean;
begin
  if MUTANT = 1 then
    return wr_count[s] != rd_count[b];
  end;
  return wr_late[s] != rd_count[b];
end;

-- FIFO WRITE

procedure forward(t : tag_t; after_gap : boolean);
begin
  assert "no configuration word reaches the lanes" !t.config;
  if !after_gap & !lane_gap & !isundefined(last_word.pos) then
    assert "no word lost or repeated without a count" t = next_data(last_word);
  end;
  last_word := t;
  lane_gap := false;
  if ser_seen then
    return;                     -- LANE_DROPPED
  end;
  assert "FIFO entry overwritten unread" isundefined(fifo[ff_wr % FIFO_DEPTH]);
  fifo[ff_wr % FIFO_DEPTH] := scr_skip;
  scr_skip := false;
  ff_wr := (ff_wr + 1) % (2 * FIFO_DEPTH);
end;

-- START

ruleset first_cfg : boolean do
startstate
begin
  for s : slice_t do
    slot[s] := 0;
    pos[s] := 0;
    eb_valid[s] := false;
    undefine eb_word[s];
    undefine mem[s];
    wr_count[s] := 0;
    wr_late[s] := 0;
    started[s] := false;
    undefine rdata[s];
  end;
  slot_cfg[0] := first_cfg;
  slot_seq[0] := 0;
  undefine slot_cfg[1];
  undefine slot_seq[1];
  for b : band_t do
    rd_count[b] := 0;
  end;
  request := true;
  error_q := false;
  rearm_q := false;
  held := false;
  rearmed := false;
  sc_valid := false;
  sc_marker := false;
  sc_drop := false;
  undefine sc_word;
  sc_gap := false;
  undefine frame_cfg;
  scr_skip := false;
  undefine fifo;
  ff_wr := 0;
  room := true;
  ser_seen := false;
  ff_rd := 0;
  ser_reset := false;
  lane_start := true;
  undefine last_word;
  gap := false;
  lane_gap := false;
  arming := 0;
  stall := 0;
end;
end;

-- CLK_CORE EDGE
-- send[s] says whether slice s takes its next word from the far end in this
-- cycle; new_cfg is the type of a frame slot that the leading slice opens.

ruleset send0 : boolean; send1 : boolean; new_cfg : boolean do
rule "clk_core edge"
  true
==>
var send     : array[slice_t] of boolean;
var opened   : boolean;
var realign  : boolean;
var advance  : array[band_t] of boolean;
var taken    : tag_t;
var address  : dk_idx_t;
var occupied : boolean;
var leading  : boolean;
var counted  : boolean;
var room_next : boolean;
var next_mem : array[slice_t] of array[dk_idx_t] of entry_t;
begin
  send[0] := send0;
  send[1] := send1;

  -- FAR END: the leading slice opens the next frame slot
  opened := false;
  for s : slice_t do
    if send[s] & pos[s] = FRAME - 1 & slot[1 - s] = slot[s] & !opened then
      if slot_cfg[slot[s]] then
        slot_seq[1 - slot[s]] := slot_seq[slot[s]];
      else
        slot_seq[1 - slot[s]] := (slot_seq[slot[s]] + 1) % SEQUENCES;
      end;
      slot_cfg[1 - slot[s]] := new_cfg;
      opened := true;
    end;
  end;
  assume "type choice only where a slot opens" opened | !new_cfg;

  -- signals of this cycle
  realign := request | error_q | rearm_q;
  room_next := ser_seen
    | FIFO_DEPTH - (ff_wr + 2 * FIFO_DEPTH - ff_rd) % (2 * FIFO_DEPTH) >= room_min();
  for b : band_t do
    advance[b] := room & forall s : slice_t do written(s, b) end;
  end;

  -- DESKEW READ: consume the word in rdata
  undefine taken;
  address := rd_count[0] % DK_DEPTH;
  if advance[0] then
    for s : slice_t do
      assert "deskew entry read before written" !isundefined(rdata[s].seq);
    end;
    assert "aligned words from one frame" rdata[0] = rdata[1];
    taken.config := rdata[0].config;
    taken.seq := rdata[0].seq;
    taken.pos := address;
    for s : slice_t do
      undefine mem[s][address];
    end;
  end;
  if room = false & forall s : slice_t do written(s, 0) end then
    held := true;
  end;
  if ff_rd = ff_wr & !advance[0] & forall s : slice_t do written(s, 0) end then
    assert "the read advances once the lanes have drained" stall < STALL_MAX;
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- LANE SCRAMBLER AND FIFO WRITE
  if sc_valid & sc_marker then
    if advance[0] then
      assert "a held marker is followed by its header" address = 1;
    end;
    if advance[0] & address = 1 then
      -- header in rdata gives the frame type of the held marker
      if rdata[0].config then
        assert "only configuration markers are dropped" sc_word.config;
        lane_gap := lane_gap | sc_gap;
        scr_skip := scr_skip | MUTANT = 4;
      else
        forward(sc_word, sc_gap);
      end;
      sc_valid := false;
    elsif realign then
      sc_valid := false;
    end;
  elsif sc_valid & sc_drop then
    assert "only configuration words are consumed" sc_word.config;
    lane_gap := lane_gap | sc_gap;
    scr_skip := scr_skip | MUTANT = 4;
    sc_valid := false;
  elsif sc_valid then
    forward(sc_word, sc_gap);
    sc_valid := false;
  end;
  if advance[0] then
    if address = 0 then
      if !realign then
        sc_valid := true;
        sc_marker := true;
        sc_drop := false;
        sc_word := taken;
        sc_gap := gap;
      end;
    else
      sc_valid := true;
      sc_marker := false;
      if address = 1 then
        frame_cfg := rdata[0].config;
      end;
      sc_drop := frame_cfg;
      sc_word := taken;
      sc_gap := gap;
    end;
    gap := false;
  end;
  if !sc_valid then
    sc_marker := false;
    sc_drop := false;
    undefine sc_word;
    sc_gap := false;
  end;
  room := room_next;

  -- DESKEW ERRORS, from this cycle's counts
  occupied := exists s : slice_t do started[s] & occupancy(s) > occupancy_max() end;
  leading := exists a : slice_t do exists b : slice_t do
    lead(a, b) > LEAD_MAX & lead(a, b) < DK_DEPTH end end;
  counted := (occupied | leading) & (MUTANT = 3 | forall s : slice_t do started[s] end);

  -- DESKEW WRITE: the eb_ word of this cycle
  next_mem := mem;
  for s : slice_t do
    wr_late[s] := wr_count[s];
    if !realign & eb_valid[s] & (started[s] | eb_word[s].pos = 0) then
      if !started[s] then
        wr_count[s] := 0;
        started[s] := true;
      end;
      assert "word written at its frame position" eb_word[s].pos = wr_count[s] % DK_DEPTH;
      assert "deskew entry overwritten unread"
        isundefined(next_mem[s][wr_count[s] % DK_DEPTH].seq);
      next_mem[s][wr_count[s] % DK_DEPTH].config := eb_word[s].config;
      next_mem[s][wr_count[s] % DK_DEPTH].seq := eb_word[s].seq;
      wr_count[s] := (wr_count[s] + 1) % (2 * DK_DEPTH);
    end;
  end;

  -- READ POINTER: next value drives raddr, the macro returns the old word
  for b : band_t do
    if realign then
      rd_count[b] := 0;
    elsif advance[b] then
      rd_count[b] := (rd_count[b] + 1) % (2 * DK_DEPTH);
    end;
  end;
  for s : slice_t do
    rdata[s] := mem[s][rd_count[0] % DK_DEPTH];
  end;
  mem := next_mem;
  if realign then
    undefine rdata;             -- stale words of the old alignment
  end;

  -- REALIGNMENT
  if realign then
    for s : slice_t do
      undefine mem[s];
      wr_count[s] := 0;
      wr_late[s] := 0;
      started[s] := false;
    end;
    if request | error_q | isundefined(arming) then
      arming := 0;              -- a silent re-arm keeps counting
    end;
    if request | error_q then
      rearmed := false;
    else
      assert "no second silent restart in a row while the skew is within the specification" !rearmed;
      rearmed := true;
    end;
    error_q := false;
    rearm_q := false;
    held := false;
    gap := true;
  else
    if counted then
      assert "no lead error while the skew is within the specification" !leading;
      assert "occupancy error only after a hold for room" held;
    end;
    error_q := counted;
    rearm_q := (occupied | leading) & !counted;
  end;
  request := false;
  if forall s : slice_t do started[s] end then
    undefine arming;
    rearmed := false;
  elsif send[0] & !realign then
    assert "a realignment completes" arming < ALIGN_WORDS;
    arming := arming + 1;
  end;

  -- PARTITIONS: eb_ registers for the next cycle
  for s : slice_t do
    if send[s] then
      eb_word[s].config := slot_cfg[slot[s]];
      eb_word[s].seq := slot_seq[slot[s]];
      eb_word[s].pos := pos[s];
      eb_valid[s] := true;
      if pos[s] = FRAME - 1 then
        pos[s] := 0;
        slot[s] := 1 - slot[s];
      else
        pos[s] := pos[s] + 1;
      end;
    else
      eb_valid[s] := false;
    end;
    if !eb_valid[s] then
      undefine eb_word[s];
    end;
  end;
  assume "skew within the specification"
    (stream_index(0) + 2 * FRAME - stream_index(1)) % (2 * FRAME) <= SKEW
    | (stream_index(1) + 2 * FRAME - stream_index(0)) % (2 * FRAME) <= SKEW;
  if slot[0] = slot[1] then
    undefine slot_cfg[1 - slot[0]];
    undefine slot_seq[1 - slot[0]];
  end;
end;
end;

-- REALIGNMENT REQUEST
-- A lock loss or slice reset also realigns, and the message model covers the
-- stopped slice. Here a CONTROL.realign write starts one at any cycle.

rule "realignment requested"
  !request
==>
begin
  request := true;
end;

-- CLK_SER SIDE

-- The FIFO positions are used here without their synchronizers, because a
-- stale position only lowers the room and the crossing is in the message model.
rule "lane data block"
  !ser_reset & ff_rd != ff_wr
==>
begin
  assert "FIFO entry read before written" !isundefined(fifo[ff_rd % FIFO_DEPTH]);
  if !lane_start then
    assert "every data block continues the scrambler stream of the one before it"
      !fifo[ff_rd % FIFO_DEPTH];
  end;
  lane_start := false;
  undefine fifo[ff_rd % FIFO_DEPTH];
  ff_rd := (ff_rd + 1) % (2 * FIFO_DEPTH);
end;

rule "serial reset asserted"
  !ser_reset
==>
begin
  ser_reset := true;
  lane_start := true;
end;

-- The clk_core edge that sees the serial reset also resets the write position,
-- and later edges drop every block until it is seen to end. The scrambler keeps
-- its state, so the first block after the reset is exempt from the check.
rule "serial reset into clk_core"
  ser_seen != ser_reset
==>
begin
  ser_seen := ser_reset;
  if ser_seen then
    ff_wr := 0;
    undefine fifo;
    room := true;
  end;
end;

rule "serial read position reset"
  ser_reset & ser_seen & ff_rd != 0
==>
begin
  ff_rd := 0;
end;

rule "serial reset released"
  ser_reset & ser_seen & ff_wr = 0 & ff_rd = 0
==>
begin
  ser_reset := false;
end;

-- PROPERTIES

invariant "read-pointer copies agree"
  rd_count[0] = rd_count[1];

invariant "FIFO within its depth"
  ser_reset | ser_seen
  | (ff_wr + 2 * FIFO_DEPTH - ff_rd) % (2 * FIFO_DEPTH) <= FIFO_DEPTH;
