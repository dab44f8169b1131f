-- ----------------------------------------------------------------------------
-- lsa_pipe.m : accumulate lanes and drain, cycle by cycle
-- ----------------------------------------------------------------------------
-- Reduced to a ring of 4 slots with 2 rows and 2 groups, so a frame is 8
-- beats and a position 4 words. The step limit and the hold-off scale with
-- the ring (both 1 here), positions wrap at 8, and the output FIFO holds 2
-- words with its head register. A sum is the count of parts added to it,
-- modulo 4. Within a frame pix_valid drops at most once in any 7 cycles.
-- Left out: pixel values, rounding and saturation, malformed frames and stray
-- beats, the register crossings, resets in mid-traffic, the clear after
-- reset, BIST and the unit clock gates.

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
  COUNT    : 4;
  BANKS    : 8;
  LAST     : 6;

type
  position_t : 0..SPAN-1;
  slot_t     : 0..SLOTS-1;
  row_t      : 0..ROWS-1;
  group_t    : 0..GROUPS-1;
  word_t     : 0..WORDS-1;
  index_t    : 0..WORDS;
  beat_t     : 0..BEATS-1;
  bank_t     : 0..BANKS-1;
  lane_t     : 0..1;
  stage_t    : 0..LAST;
  count_t    : 0..COUNT-1;
  credit_t   : 0..DEPTH;
  entry_t    : 0..DEPTH-1;

  value_t : record
    low  : count_t;
    high : count_t;
  end;

  lane_beat_t : record
    valid  : boolean;
    second : boolean;
    row    : row_t;
    group  : group_t;
    pos    : position_t;
    data   : array [lane_t] of value_t;
  end;

  tag_t : record
    valid : boolean;
    row   : row_t;
    group : group_t;
    pos   : position_t;
  end;

  access_t : record
    valid : boolean;
    pos   : position_t;
    word  : word_t;
  end;

  ring_t  : array [slot_t] of array [row_t] of array [group_t] of value_t;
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
  pix_ready      : boolean;
  quiet_cycles   : 0..LAST;
  flush_pending  : boolean;
  flushing       : boolean;

  -- lanes
  stage          : array [stage_t] of lane_beat_t;
  sum_tag        : tag_t;
  sum_value      : array [lane_t] of value_t;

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
  drain_push     : access_t;  -- c5, return register at the FIFO

  -- output FIFO
  head_valid     : boolean;
  stored         : entry_t;

  -- ring contents and checks
  memory         : ring_t;
  drained        : flags_t;
  out_pos        : position_t;
  out_word       : word_t;
  jump_pending   : boolean;
  jump_pos       : position_t;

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

function word_bank(p : position_t; j : word_t) : bank_t;
begin
  return bank(p, j / GROUPS, j % GROUPS);
end;

function lane_pos(p : position_t; l : lane_t) : position_t;
begin
  return (p + l) % SPAN;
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
  if drain_push.valid then count := count + 1; end;
  return count;
end;

-- The drain is idle only once the last clear has been written and every read
-- has reached the FIFO.
function drain_idle() : boolean;
begin
  return dp = limit & clear_index = read_index & !drain_clear.valid & in_flight() = 0;
end;

-- ----------------------------------------------------------------------------
-- Canonical form
-- ----------------------------------------------------------------------------

-- Word values are kept relative to the parts accepted for the word, so a
-- complete word reads zero and idle words do not add states. Accepting a
-- second beat therefore lowers every copy of its word, in the macro and in
-- flight.
procedure lower(var v : value_t);
begin
  v.low := (v.low + COUNT - 1) % COUNT;
  v.high := (v.high + COUNT - 1) % COUNT;
end;

procedure owe(p : position_t; r : row_t; g : group_t);
begin
  lower(memory[p % SLOTS][r][g]);
  for k : stage_t do
    if stage[k].valid & !stage[k].second & stage[k].row = r & stage[k].group = g then
      for l : lane_t do
        if lane_pos(stage[k].pos, l) % SLOTS = p % SLOTS & !isundefined(stage[k].data[l].low) then
          lower(stage[k].data[l]);
        end;
      end;
    end;
  end;
  if sum_tag.valid & sum_tag.row = r & sum_tag.group = g then
    for l : lane_t do
      if lane_pos(sum_tag.pos, l) % SLOTS = p % SLOTS then
        lower(sum_value[l]);
      end;
    end;
  end;
end;

procedure turn(var p : position_t);
begin
  if !isundefined(p) then
    p := (p + SPAN - SLOTS) % SPAN;
  end;
end;

-- A turn by one ring length keeps every slot and bank, so states are stored
-- with dp in the lower half of the position range.
procedure normalize();
begin
  if dp >= SLOTS then
    turn(held_d);
    turn(d_old);
    turn(frame_d);
    for k : stage_t do
      turn(stage[k].pos);
    end;
    turn(sum_tag.pos);
    turn(limit);
    turn(dp);
    turn(drain_read.pos);
    turn(drain_clear.pos);
    turn(drain_capture.pos);
    turn(drain_return.pos);
    turn(drain_push.pos);
    turn(out_pos);
    turn(jump_pos);
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- A beat that pix_ready refuses, and a ready with no word at the head, give
-- the same cycle as their absence, so they are not offered.
ruleset beat_in : boolean; ready : boolean do
rule "cycle"
  (beat_in | !frame_active | quiet_cycles = LAST) & (pix_ready | !beat_in) & (head_valid | !ready)
==>
var
  use          : array [bank_t] of 0..6;
  lane_next    : array [bank_t] of boolean;
  read_data    : array [lane_t] of value_t;
  new_sum      : array [lane_t] of value_t;
  new_beat     : lane_beat_t;
  q            : position_t;
  b            : bank_t;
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
  flush_now    : boolean;
  flushing_now : boolean;
  new_scan_now : boolean;
  active_now   : boolean;
  dp_now       : position_t;
  empty_now    : boolean;
  idle_now     : boolean;
begin
  held_now     := held;
  flush_now    := flush_pending;
  flushing_now := flushing;
  new_scan_now := new_scan;
  active_now   := frame_active;
  dp_now       := dp;
  empty_now    := lanes_empty();
  idle_now     := drain_idle();

  -- bank requests of this cycle
  for k : bank_t do
    use[k] := 0;
  end;
  for l : lane_t do
    if stage[2].valid & !stage[2].second then
      q := lane_pos(stage[2].pos, l);
      b := bank(q, stage[2].row, stage[2].group);
      use[b] := use[b] + 1;
      assert distance(q, dp) < SLOTS "lane read of a slot that is not drained";
    end;
    if stage[6].valid & stage[6].second then
      q := lane_pos(stage[6].pos, l);
      b := bank(q, stage[6].row, stage[6].group);
      use[b] := use[b] + 1;
      assert distance(q, dp) < SLOTS "lane write to a slot that is not drained";
    end;
  end;
  if drain_read.valid then
    b := word_bank(drain_read.pos, drain_read.word);
    use[b] := use[b] + 1;
  end;
  if drain_clear.valid then
    b := word_bank(drain_clear.pos, drain_clear.word);
    use[b] := use[b] + 1;
  end;
  for k : bank_t do
    assert use[k] <= 1 "two requests to one bank in one cycle";
  end;

  -- macro accesses
  for l : lane_t do
    undefine read_data[l];
    if stage[2].valid & !stage[2].second then
      q := lane_pos(stage[2].pos, l) % SLOTS;
      assert !drained[q][stage[2].row][stage[2].group] "lane read of a drained word";
      read_data[l] := memory[q][stage[2].row][stage[2].group];
    end;
  end;
  if drain_read.valid then
    alias word : memory[drain_read.pos % SLOTS][drain_read.word / GROUPS][drain_read.word % GROUPS] do
      assert word.low = 0 & word.high = 0 "drained word has lost or repeated a pixel part";
    end;
    drained[drain_read.pos % SLOTS][drain_read.word / GROUPS][drain_read.word % GROUPS] := true;
  end;
  for l : lane_t do
    if stage[6].valid & stage[6].second then
      q := lane_pos(stage[6].pos, l) % SLOTS;
      assert !drained[q][stage[6].row][stage[6].group] "lane write to a drained word";
      memory[q][stage[6].row][stage[6].group] := sum_value[l];
    end;
  end;
  if drain_clear.valid then
    alias flag : drained[drain_clear.pos % SLOTS][drain_clear.word / GROUPS][drain_clear.word % GROUPS] do
      assert flag "clear before the read of the word";
      flag := false;
    end;
    alias word : memory[drain_clear.pos % SLOTS][drain_clear.word / GROUPS][drain_clear.word % GROUPS] do
      word.low := 0;
      word.high := 0;
    end;
  end;

  -- accumulate loop, c5
  if stage[5].valid then
    if stage[5].second then
      assert sum_tag.valid & sum_tag.pos = stage[5].pos & sum_tag.row = stage[5].row
        & sum_tag.group = stage[5].group "second beat without the first beat's sum";
    end;
    for l : lane_t do
      if stage[5].second then
        new_sum[l] := sum_value[l];
        new_sum[l].high := (new_sum[l].high + 1) % COUNT;
      else
        new_sum[l] := stage[5].data[l];
        new_sum[l].low := (new_sum[l].low + 1) % COUNT;
      end;
    end;
    sum_value := new_sum;
    sum_tag.valid := true;
    sum_tag.row := stage[5].row;
    sum_tag.group := stage[5].group;
    sum_tag.pos := stage[5].pos;
  elsif stage[6].valid & stage[6].second then
    undefine sum_tag;
    sum_tag.valid := false;
    undefine sum_value;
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
  -- Consecutive words differ in bank, so a read and a clear sent together
  -- never meet.
  clear_go := false;
  if clear_index < read_index then
    clear_go := !lane_next[word_bank(dp, clear_index)];
  end;
  read_go := false;
  if dp != limit & read_index < WORDS & credits > 0 & (clear_index = read_index | clear_go) then
    read_go := !lane_next[word_bank(dp, read_index)];
  end;
  advance := clear_go & clear_index = WORDS - 1;

  -- output FIFO and order
  pop       := ready & head_valid;
  head_free := !head_valid | ready;
  bypass    := drain_push.valid & stored = 0 & !head_valid;
  store     := drain_push.valid & !bypass;
  unload    := head_free & stored > 0;
  if drain_push.valid then
    if jump_pending & out_word = 0 then
      out_pos := jump_pos;
      jump_pending := false;
      undefine jump_pos;
    end;
    assert drain_push.pos = out_pos & drain_push.word = out_word
      "position drained out of order or twice";
    if out_word = WORDS - 1 then
      out_word := 0;
      out_pos := (out_pos + 1) % SPAN;
    else
      out_word := out_word + 1;
    end;
  end;
  if store & !unload then
    assert stored < DEPTH - 1 "output FIFO overflow";
    stored := stored + 1;
  elsif unload & !store then
    stored := stored - 1;
  end;
  head_valid := bypass | unload | (head_valid & !pop);

  -- credits, taken by a read and returned by the estimator
  if read_go & !pop then
    credits := credits - 1;
  elsif pop & !read_go then
    assert credits < DEPTH "credit returned twice";
    credits := credits + 1;
  end;

  -- drain registers
  drain_push := drain_return;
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

  -- dp moves on as the last clear is sent, a cycle before the macro writes it
  if advance then
    assert !read_go "drain read while its position closes";
    dp := (dp + 1) % SPAN;
    read_index := 0;
    clear_index := 0;
  end;

  -- pixel input and frame control
  accepted := beat_in & pix_ready;
  start := accepted & !frame_active;
  undefine new_beat;
  new_beat.valid := false;
  if accepted then
    if start then
      assert held "frame started without a displacement word";
      take := new_scan;
      if !new_scan then
        take := distance(held_d, d_old) <= STEP_MAX;
      end;
      if new_scan then
        assert idle_now "new scan while the drain is busy";
        dp := held_d;
        limit := held_d;
        new_scan := false;
        jump_pending := true;
        jump_pos := held_d;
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
    end;
    if !frame_rejected then
      new_beat.valid := true;
      new_beat.second := frame_beat % 2 = 1;
      new_beat.row := frame_beat / (2 * GROUPS);
      new_beat.group := (frame_beat / 2) % GROUPS;
      new_beat.pos := (frame_d + new_beat.row) % SPAN;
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
  undefine stage[6].data;
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  if stage[3].valid & !stage[3].second then
    stage[3].data := read_data;
  end;
  stage[2] := stage[1];
  stage[1] := stage[0];
  stage[0] := new_beat;
  for k : stage_t do
    if !stage[k].valid then
      undefine stage[k];
      stage[k].valid := false;
    end;
  end;

  -- pixel parts now owed to their words
  if new_beat.valid & new_beat.second then
    for l : lane_t do
      q := lane_pos(new_beat.pos, l);
      assert !drained[q % SLOTS][new_beat.row][new_beat.group] "pixel part for a drained word";
      owe(q, new_beat.row, new_beat.group);
    end;
  end;

  -- flush, taken between frames once the lanes have retired
  if flush_now & !active_now & !start & empty_now then
    flush_pending := false;
    if !new_scan then
      flushing := true;
      limit := (d_old + ROWS + 1) % SPAN;
    end;
  elsif flushing_now & idle_now then
    flushing := false;
    new_scan := true;
    undefine d_old;
  end;

  -- pix_ready is registered, so it is set from this cycle's state
  if frame_active then
    pix_ready := true;
  else
    pix_ready := held_now & !flush_now & !flushing_now;
    if pix_ready & !new_scan_now then
      if distance(held_d, d_old) <= STEP_MAX then
        pix_ready := distance(held_d, dp_now) <= HOLDOFF;
      end;
    end;
  end;

  -- a held word must open the input once nothing is left to drain
  if held_now & !active_now & !flush_now & !flushing_now & dp_now = limit & empty_now then
    assert pix_ready "pixel input held off with nothing left to drain";
  end;

  normalize();
end;
end;

-- ----------------------------------------------------------------------------
-- Inputs between cycles
-- ----------------------------------------------------------------------------

-- Every word beyond STEP_MAX is rejected the same way, so one illegal step
-- stands for all of them. The first word of a scan finds the ring empty, and
-- only its slot matters.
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
rule "first displacement word of a scan"
  !held & new_scan
==>
begin
  held := true;
  held_d := d;
end;
end;

rule "flush command"
  !flush_pending & !flushing
==>
begin
  flush_pending := true;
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
  pix_ready := false;
  quiet_cycles := LAST;
  flush_pending := false;
  flushing := false;

  for k : stage_t do
    undefine stage[k];
    stage[k].valid := false;
  end;
  undefine sum_tag;
  sum_tag.valid := false;
  undefine sum_value;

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
  undefine drain_push;
  drain_push.valid := false;
  credits := DEPTH;
  head_valid := false;
  stored := 0;

  for s : slot_t do
    for r : row_t do
      for g : group_t do
        memory[s][r][g].low := 0;
        memory[s][r][g].high := 0;
        drained[s][r][g] := false;
      end;
    end;
  end;
  undefine out_pos;
  out_word := 0;
  jump_pending := false;
  undefine jump_pos;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "drain stays behind the limit"
  distance(limit, dp) <= SLOTS;

invariant "credits cover the reads in flight and the FIFO"
  credits + in_flight() + stored + (head_valid ? 1 : 0) = DEPTH;

liveness "everything drains"
  !frame_active & !flush_pending & !flushing & drain_idle() & lanes_empty()
  & !head_valid & stored = 0;

liveness "frames keep being accumulated"
  frame_active & !frame_rejected;
