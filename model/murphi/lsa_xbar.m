-- ----------------------------------------------------------------------------
-- lsa_xbar.m : crossbar requests and read returns
-- ----------------------------------------------------------------------------
-- Reduced to a ring of 4 slots with 2 rows and 2 groups, so there are 8 banks
-- of 2 words, a frame is 8 beats and a position 4 words. The step limit and
-- the hold-off scale with the ring (both 1 here), positions wrap at 8 and the
-- output FIFO holds 2 words with its head register. Within a frame pix_valid
-- drops at most once in any 7 cycles. Word contents are not carried: a lost
-- update is a read or a drain of a word while a write to it is still in
-- flight. Left out: flush, stray beats, the skid register of an early
-- pix_sof, BIST, resets and the clock gates.

const
  ROWS     : 2;
  GROUPS   : 2;
  WORDS    : ROWS * GROUPS;
  BEATS    : 2 * WORDS;
  SLOTS    : 4;
  SPAN     : 2 * SLOTS;
  STEP_MAX : ROWS - 1;
  HOLDOFF  : SLOTS - ROWS - 1;
  DEPTH    : 2;
  BANKS    : 8;
  LAST     : 6;

type
  position_t    : 0..SPAN-1;
  slot_t        : 0..SLOTS-1;
  row_t         : 0..ROWS-1;
  group_t       : 0..GROUPS-1;
  word_t        : 0..WORDS-1;
  index_t       : 0..WORDS;
  beat_t        : 0..BEATS-1;
  bank_t        : 0..BANKS-1;
  address_t     : 0..SLOTS/2-1;
  lane_t        : 0..1;
  stage_t       : 0..LAST;
  credit_t      : 0..DEPTH;
  entry_t       : 0..DEPTH-1;
  destination_t : enum { LANE0, LANE1, DRAIN };
  kind_t        : enum { READ, WRITE, ERASE };

  lane_beat_t : record
    valid  : boolean;
    second : boolean;
    row    : row_t;
    group  : group_t;
    pos    : position_t;
  end;

  access_t : record
    valid : boolean;
    pos   : position_t;
    word  : word_t;
  end;

  request_t : record
    valid   : boolean;
    kind    : kind_t;
    bank    : bank_t;
    address : address_t;
    source  : destination_t;
  end;

  read_t : record
    valid   : boolean;
    address : address_t;
    target  : destination_t;
  end;

  reply_t : record
    valid   : boolean;
    bank    : bank_t;
    address : address_t;
  end;

  flags_t : array [slot_t] of array [row_t] of array [group_t] of boolean;

var
  -- displacement and frame control
  held           : boolean;
  held_d         : position_t;
  new_scan       : boolean;
  d_old          : position_t;
  frame_active   : boolean;
  frame_rejected : boolean;
  frame_d        : position_t;
  frame_beat     : beat_t;
  retire_wait    : boolean;
  pix_ready      : boolean;
  quiet_cycles   : 0..LAST;

  -- lanes
  stage          : array [stage_t] of lane_beat_t;

  -- drain
  limit          : position_t;
  dp             : position_t;
  read_index     : index_t;
  clear_index    : index_t;
  credits        : credit_t;
  drain_read     : access_t;  -- c2, request register
  drain_clear    : access_t;
  drain_capture  : access_t;  -- c3, macro output
  drain_return   : access_t;  -- c4, bank read register on the return bus
  drain_push     : boolean;   -- c5, return register at the FIFO

  -- output FIFO
  head_valid     : boolean;
  stored         : entry_t;

  -- bank slices and return buses
  macro_out      : array [bank_t] of read_t;
  read_register  : array [bank_t] of read_t;

  -- checks
  drained        : flags_t;

-- ----------------------------------------------------------------------------
-- Maps
-- ----------------------------------------------------------------------------

function distance(later : position_t; earlier : position_t) : position_t;
begin
  return (later + SPAN - earlier) % SPAN;
end;

function bank(p : position_t; r : row_t; g : group_t) : bank_t;
begin
  return 4 * (p % 2) + 2 * (r % 2) + g;
end;

function address(p : position_t) : address_t;
begin
  return (p % SLOTS) / 2;
end;

function lane_pos(p : position_t; l : lane_t) : position_t;
begin
  return (p + l) % SPAN;
end;

function lane_of(l : lane_t) : destination_t;
begin
  if l = 0 then
    return LANE0;
  end;
  return LANE1;
end;

function lanes_empty() : boolean;
begin
  for k : stage_t do
    if stage[k].valid then
      return false;
    end;
  end;
  return true;
end;

function in_flight() : 0..4;
var
  count : 0..4;
begin
  count := 0;
  if drain_read.valid then count := count + 1; end;
  if drain_capture.valid then count := count + 1; end;
  if drain_return.valid then count := count + 1; end;
  if drain_push then count := count + 1; end;
  return count;
end;

function drain_idle() : boolean;
begin
  return dp = limit & clear_index = read_index & !drain_clear.valid & in_flight() = 0;
end;

-- A second beat at stage k that will write word (p, r, g) in either lane
function writes(k : stage_t; p : position_t; r : row_t; g : group_t) : boolean;
begin
  if !stage[k].valid | !stage[k].second | stage[k].row != r | stage[k].group != g then
    return false;
  end;
  for l : lane_t do
    if lane_pos(stage[k].pos, l) % SLOTS = p % SLOTS then
      return true;
    end;
  end;
  return false;
end;

-- The group whose first beat was the last one taken still owes its write
function open_group(p : position_t; r : row_t; g : group_t) : boolean;
var
  q : position_t;
begin
  if !frame_active | frame_rejected | frame_beat % 2 = 0 then
    return false;
  end;
  if (frame_beat - 1) / (2 * GROUPS) != r | ((frame_beat - 1) / 2) % GROUPS != g then
    return false;
  end;
  for l : lane_t do
    q := lane_pos((frame_d + r) % SPAN, l);
    if q % SLOTS = p % SLOTS then
      return true;
    end;
  end;
  return false;
end;

procedure turn(var p : position_t);
begin
  if !isundefined(p) then
    p := (p + SPAN - SLOTS) % SPAN;
  end;
end;

-- A turn by one ring length keeps every slot, bank and address, so states are
-- stored with dp in the lower half of the position range.
procedure normalize();
begin
  if dp >= SLOTS then
    turn(held_d);
    turn(d_old);
    turn(frame_d);
    for k : stage_t do
      turn(stage[k].pos);
    end;
    turn(limit);
    turn(dp);
    turn(drain_read.pos);
    turn(drain_clear.pos);
    turn(drain_capture.pos);
    turn(drain_return.pos);
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- A beat that pix_ready refuses, and a ready with no word at the head, give
-- the same cycle as their absence, so they are not offered.
ruleset input : enum { IDLE, BEAT, CUT }; ready : boolean do
rule "cycle"
  (input != CUT | frame_active) & (input != IDLE | !frame_active | quiet_cycles = LAST)
  & (input != BEAT | pix_ready) & (head_valid | !ready)
==>
var
  request      : array [0..5] of request_t;
  requests     : 0..6;
  served       : array [bank_t] of request_t;
  reply        : array [destination_t] of reply_t;
  lane_next    : array [bank_t] of boolean;
  new_beat     : lane_beat_t;
  q            : position_t;
  clear_go     : boolean;
  read_go      : boolean;
  advance      : boolean;
  pop          : boolean;
  head_free    : boolean;
  bypass       : boolean;
  store        : boolean;
  unload       : boolean;
  accepted     : boolean;
  start        : boolean;
  take         : boolean;
  held_now     : boolean;
  new_scan_now : boolean;
  active_now   : boolean;
  dp_now       : position_t;
  empty_now    : boolean;
begin
  held_now     := held;
  new_scan_now := new_scan;
  active_now   := frame_active;
  dp_now       := dp;
  empty_now    := lanes_empty();

  -- requests on the buses
  requests := 0;
  for l : lane_t do
    if stage[2].valid & !stage[2].second then
      q := lane_pos(stage[2].pos, l);
      assert distance(q, dp) < SLOTS "lane read of a slot that is not drained";
      assert !drained[q % SLOTS][stage[2].row][stage[2].group] "lane read of a drained word";
      for k := 3 to LAST do
        assert !writes(k, q, stage[2].row, stage[2].group) "lane read ahead of a write to the word";
      end;
      request[requests].valid := true;
      request[requests].kind := READ;
      request[requests].bank := bank(q, stage[2].row, stage[2].group);
      request[requests].address := address(q);
      request[requests].source := lane_of(l);
      requests := requests + 1;
    end;
    if stage[6].valid & stage[6].second then
      q := lane_pos(stage[6].pos, l);
      assert distance(q, dp) < SLOTS "lane write to a slot that is not drained";
      assert !drained[q % SLOTS][stage[6].row][stage[6].group] "lane write to a drained word";
      request[requests].valid := true;
      request[requests].kind := WRITE;
      request[requests].bank := bank(q, stage[6].row, stage[6].group);
      request[requests].address := address(q);
      request[requests].source := lane_of(l);
      requests := requests + 1;
    end;
  end;
  if drain_read.valid then
    alias r : drain_read.word / GROUPS do
    alias g : drain_read.word % GROUPS do
      for k : stage_t do
        assert !writes(k, drain_read.pos, r, g) "drain read ahead of a write to the word";
      end;
      assert !open_group(drain_read.pos, r, g) "drain read ahead of a write to the word";
      drained[drain_read.pos % SLOTS][r][g] := true;
      request[requests].valid := true;
      request[requests].kind := READ;
      request[requests].bank := bank(drain_read.pos, r, g);
      request[requests].address := address(drain_read.pos);
      request[requests].source := DRAIN;
      requests := requests + 1;
    end;
    end;
  end;
  if drain_clear.valid then
    alias r : drain_clear.word / GROUPS do
    alias g : drain_clear.word % GROUPS do
      assert drained[drain_clear.pos % SLOTS][r][g] "clear before the read of the word";
      drained[drain_clear.pos % SLOTS][r][g] := false;
      request[requests].valid := true;
      request[requests].kind := ERASE;
      request[requests].bank := bank(drain_clear.pos, r, g);
      request[requests].address := address(drain_clear.pos);
      request[requests].source := DRAIN;
      requests := requests + 1;
    end;
    end;
  end;

  -- bank slices select their request
  for b : bank_t do
    undefine served[b];
    served[b].valid := false;
  end;
  for i := 0 to 5 do
    if i < requests then
      alias b : request[i].bank do
        assert !served[b].valid "two requests to one bank in one cycle";
        served[b] := request[i];
      end;
    end;
  end;

  -- read returns, one bus for each destination
  for t : destination_t do
    undefine reply[t];
    reply[t].valid := false;
  end;
  for b : bank_t do
    if read_register[b].valid then
      alias t : read_register[b].target do
        assert !reply[t].valid "two read returns on one bus";
        reply[t].valid := true;
        reply[t].bank := b;
        reply[t].address := read_register[b].address;
      end;
    end;
  end;
  for l : lane_t do
    if stage[4].valid & !stage[4].second then
      q := lane_pos(stage[4].pos, l);
      assert reply[lane_of(l)].valid "lane read never returned";
      assert reply[lane_of(l)].bank = bank(q, stage[4].row, stage[4].group)
        & reply[lane_of(l)].address = address(q) "lane got the return of another word";
    else
      assert !reply[lane_of(l)].valid "return to a lane that did not read";
    end;
  end;
  if drain_return.valid then
    q := drain_return.pos;
    assert reply[DRAIN].valid "drain read never returned";
    assert reply[DRAIN].bank = bank(q, drain_return.word / GROUPS, drain_return.word % GROUPS)
      & reply[DRAIN].address = address(q) "drain got the return of another word";
  else
    assert !reply[DRAIN].valid "return to the drain without a read";
  end;

  -- bank read registers
  for b : bank_t do
    read_register[b] := macro_out[b];
    undefine macro_out[b];
    macro_out[b].valid := false;
    if served[b].valid & served[b].kind = READ then
      macro_out[b].valid := true;
      macro_out[b].address := served[b].address;
      macro_out[b].target := served[b].source;
    end;
  end;

  -- drain decision for the next cycle
  for k : bank_t do
    lane_next[k] := false;
  end;
  for l : lane_t do
    if stage[1].valid & !stage[1].second then
      lane_next[bank(lane_pos(stage[1].pos, l), stage[1].row, stage[1].group)] := true;
    end;
    if stage[5].valid & stage[5].second then
      lane_next[bank(lane_pos(stage[5].pos, l), stage[5].row, stage[5].group)] := true;
    end;
  end;

  -- One clear at most is pending, and a read waits until it has been sent.
  clear_go := false;
  if clear_index < read_index then
    clear_go := !lane_next[bank(dp, clear_index / GROUPS, clear_index % GROUPS)];
  end;
  read_go := false;
  if dp != limit & read_index < WORDS & credits > 0 & (clear_index = read_index | clear_go) then
    read_go := !lane_next[bank(dp, read_index / GROUPS, read_index % GROUPS)];
  end;
  advance := clear_go & clear_index = WORDS - 1;

  -- output FIFO, loaded from the drain's return register
  pop       := ready & head_valid;
  head_free := !head_valid | ready;
  bypass    := drain_push & stored = 0 & !head_valid;
  store     := drain_push & !bypass;
  unload    := head_free & stored > 0;
  if store & !unload then
    assert stored < DEPTH - 1 "output FIFO overflow";
    stored := stored + 1;
  elsif unload & !store then
    stored := stored - 1;
  end;
  head_valid := bypass | unload | (head_valid & !pop);

  -- credits
  if read_go & !pop then
    credits := credits - 1;
  elsif pop & !read_go then
    assert credits < DEPTH "credit returned twice";
    credits := credits + 1;
  end;

  -- drain registers
  drain_push := drain_return.valid;
  drain_return := drain_capture;
  drain_capture := drain_read;
  undefine drain_clear;
  drain_clear.valid := false;
  if clear_go then
    drain_clear.valid := true;
    drain_clear.pos := dp_now;
    drain_clear.word := clear_index;
    clear_index := clear_index + 1;
  end;
  undefine drain_read;
  drain_read.valid := false;
  if read_go then
    drain_read.valid := true;
    drain_read.pos := dp_now;
    drain_read.word := read_index;
    read_index := read_index + 1;
  end;

  -- dp moves on as the last clear is sent
  if advance then
    assert !read_go "drain read while its position closes";
    dp := (dp + 1) % SPAN;
    read_index := 0;
    clear_index := 0;
  end;

  -- pixel input and frame control
  accepted := input = BEAT & pix_ready;
  start := accepted & !frame_active;
  undefine new_beat;
  new_beat.valid := false;
  if input = CUT then
    frame_active := false;
    frame_rejected := false;
    undefine frame_d;
    undefine frame_beat;
    retire_wait := true;
  elsif accepted then
    if start then
      assert held "frame started without a displacement word";
      take := new_scan;
      if !new_scan then
        take := distance(held_d, d_old) <= STEP_MAX;
      end;
      if new_scan then
        dp := held_d;
        limit := held_d;
        new_scan := false;
      elsif take then
        limit := held_d;
      end;
      frame_active := true;
      frame_rejected := !take;
      frame_beat := 0;
      if take then
        d_old := held_d;
        frame_d := held_d;
      end;
      held := false;
      undefine held_d;
      retire_wait := false;
    end;
    if !frame_rejected then
      new_beat.valid := true;
      new_beat.second := frame_beat % 2 = 1;
      new_beat.row := frame_beat / (2 * GROUPS);
      new_beat.group := (frame_beat / 2) % GROUPS;
      new_beat.pos := (frame_d + new_beat.row) % SPAN;
      for l : lane_t do
        q := lane_pos(new_beat.pos, l);
        assert !drained[q % SLOTS][new_beat.row][new_beat.group] "beat for a drained word";
      end;
    end;
    if frame_beat = BEATS - 1 then
      frame_active := false;
      frame_rejected := false;
      undefine frame_d;
      undefine frame_beat;
    else
      frame_beat := frame_beat + 1;
    end;
  end;
  if active_now & !accepted then
    quiet_cycles := 0;
  elsif quiet_cycles < LAST then
    quiet_cycles := quiet_cycles + 1;
  end;

  -- lane stages
  stage[6] := stage[5];
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := stage[0];
  stage[0] := new_beat;

  -- pix_ready is registered, so it is set from this cycle's state
  if frame_active then
    pix_ready := true;
  else
    pix_ready := held_now & (!retire_wait | empty_now);
    if pix_ready & !new_scan_now then
      if distance(held_d, d_old) <= STEP_MAX then
        pix_ready := distance(held_d, dp_now) <= HOLDOFF;
      end;
    end;
  end;

  -- a held word must open the input once nothing is left to drain
  if held_now & !active_now & dp_now = limit & empty_now then
    assert pix_ready "pixel input held off with nothing left to drain";
  end;

  normalize();
end;
end;

-- ----------------------------------------------------------------------------
-- Inputs between cycles
-- ----------------------------------------------------------------------------

-- Every word beyond STEP_MAX is rejected the same way, so one illegal step
-- stands for all of them.
ruleset s : 0..STEP_MAX+1 do
rule "displacement word"
  !held & !new_scan
==>
begin
  held := true;
  held_d := (d_old + s) % SPAN;
end;
end;

ruleset d : slot_t do
rule "first displacement word"
  !held & new_scan
==>
begin
  held := true;
  held_d := d;
end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  held := false;
  undefine held_d;
  new_scan := true;
  undefine d_old;
  frame_active := false;
  frame_rejected := false;
  undefine frame_d;
  undefine frame_beat;
  retire_wait := false;
  pix_ready := false;
  quiet_cycles := LAST;

  for k : stage_t do
    undefine stage[k];
    stage[k].valid := false;
  end;

  limit := 0;
  dp := 0;
  read_index := 0;
  clear_index := 0;
  undefine drain_read;
  drain_read.valid := false;
  undefine drain_clear;
  drain_clear.valid := false;
  undefine drain_capture;
  drain_capture.valid := false;
  undefine drain_return;
  drain_return.valid := false;
  drain_push := false;
  credits := DEPTH;
  head_valid := false;
  stored := 0;

  for b : bank_t do
    undefine macro_out[b];
    macro_out[b].valid := false;
    undefine read_register[b];
    read_register[b].valid := false;
  end;

  for s : slot_t do
    for r : row_t do
      for g : group_t do
        drained[s][r][g] := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits cover the reads in flight and the FIFO"
  credits + in_flight() + stored + (head_valid ? 1 : 0) = DEPTH;

liveness "everything drains"
  !frame_active & drain_idle() & lanes_empty() & !head_valid & stored = 0;

liveness "frames keep being accumulated"
  frame_active & !frame_rejected;
