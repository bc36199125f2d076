const
  LANES: 2;
  INTERVALS: 3;
  INTERVAL_BLOCKS: 2;
  BLOCKS: 6;
  SLOTS: 3;
  BEATS: 2;
  DESCRIPTORS: 2;
  BUFFERED_BLOCKS: 1;
  GATHER_CREDITS: 2;

  -- 0 is the design; others seed a fault (Ordering models, Seeded faults)
  FAULT: 0;

  ZERO: BLOCKS;
  STALE: BLOCKS + 1;

type
  lane_t: 0..LANES - 1;
  interval_t: 0..INTERVALS - 1;
  block_t: 0..BLOCKS - 1;
  count_t: 0..BLOCKS;
  slot_t: 0..SLOTS - 1;
  beat_t: 0..BEATS - 1;
  mask_t: 1..(1 << BEATS) - 1;
  value_t: 0..BLOCKS + 1;

  word_t: record
    block: block_t;
    beat: beat_t;
    last: boolean;
  end;

  lane_state_t: record
    intervals: array [0..DESCRIPTORS - 1] of interval_t;
    interval_count: 0..DESCRIPTORS;
    decoded: 0..INTERVAL_BLOCKS - 1;
    buffer_block: array [0..BUFFERED_BLOCKS - 1] of block_t;
    buffer_mask: array [0..BUFFERED_BLOCKS - 1] of mask_t;
    buffer_count: 0..BUFFERED_BLOCKS;
    draining: boolean;
    drain_beat: beat_t;
    gather_credits: 0..GATHER_CREDITS;
    release_view: count_t;
  end;

  link_t: record
    words: array [0..GATHER_CREDITS - 1] of word_t;
    count: 0..GATHER_CREDITS;
  end;

var
  -- dispatcher
  next_interval: 0..INTERVALS;
  descriptor_credits: array [lane_t] of 0..DESCRIPTORS;
  descriptor_returns: array [lane_t] of 0..DESCRIPTORS;

  -- lanes
  lane: array [lane_t] of lane_state_t;
  credit_returns: array [lane_t] of 0..GATHER_CREDITS;

  -- drain link, gather and queue of each lane, in drain order
  link: array [lane_t] of link_t;

  -- reassembly
  clear_address: 0..SLOTS;
  bank: array [slot_t] of array [beat_t] of value_t;
  complete: array [slot_t] of boolean;
  release_limit: count_t;
  read_block: count_t;
  read_beat: beat_t;
  clear_pending: boolean;
  clear_slot: slot_t;
  clear_beat: beat_t;
  out_valid: boolean;
  out_block: block_t;
  out_beat: beat_t;

  -- observer
  occupant: array [slot_t] of block_t;
  next_user: array [slot_t] of 0..BLOCKS + SLOTS - 1;
  written: array [slot_t] of array [beat_t] of boolean;
  taken_blocks: count_t;
  taken_beat: beat_t;

function mask_has(mask: mask_t; beat: beat_t): boolean;
begin
  return ((mask >> beat) & 1) = 1;
end;

function mask_after(mask: mask_t; beat: beat_t): boolean;
begin
  return (mask >> (beat + 1)) != 0;
end;

function first_beat(mask: mask_t): beat_t;
begin
  for b: beat_t do
    if mask_has(mask, b) then
      return b;
    end;
  end;
  error "empty mask";
end;

procedure next_beat(var state: lane_state_t);
var
  mask: mask_t;
begin
  mask := state.buffer_mask[0];
  for b: beat_t do
    if b > state.drain_beat & mask_has(mask, b) then
      state.drain_beat := b;
      return;
    end;
  end;
  error "no further beat";
end;

procedure pop_buffer(var state: lane_state_t);
begin
  for i: 0..BUFFERED_BLOCKS - 1 do
    if i < state.buffer_count - 1 then
      state.buffer_block[i] := state.buffer_block[i + 1];
      state.buffer_mask[i] := state.buffer_mask[i + 1];
    end;
  end;
  state.buffer_count := state.buffer_count - 1;
  undefine state.buffer_block[state.buffer_count];
  undefine state.buffer_mask[state.buffer_count];
end;

procedure pop_interval(var state: lane_state_t);
begin
  for i: 0..DESCRIPTORS - 1 do
    if i < state.interval_count - 1 then
      state.intervals[i] := state.intervals[i + 1];
    end;
  end;
  state.interval_count := state.interval_count - 1;
  undefine state.intervals[state.interval_count];
end;

procedure pop_link(l: lane_t);
begin
  for i: 0..GATHER_CREDITS - 1 do
    if i < link[l].count - 1 then
      link[l].words[i] := link[l].words[i + 1];
    end;
  end;
  link[l].count := link[l].count - 1;
  undefine link[l].words[link[l].count];
end;

procedure free_slot(s: slot_t);
begin
  complete[s] := false;
  release_limit := release_limit + 1;
end;

startstate
begin
  next_interval := 0;
  for l: lane_t do
    descriptor_credits[l] := DESCRIPTORS;
    descriptor_returns[l] := 0;
    undefine lane[l];
    lane[l].interval_count := 0;
    lane[l].buffer_count := 0;
    lane[l].draining := false;
    lane[l].gather_credits := GATHER_CREDITS;
    lane[l].release_view := 0;
    credit_returns[l] := 0;
    undefine link[l];
    link[l].count := 0;
  end;

  -- banks hold whatever an aborted scan left
  if FAULT = 4 then
    clear_address := SLOTS;
  else
    clear_address := 0;
  end;
  for s: slot_t do
    for b: beat_t do
      bank[s][b] := STALE;
      written[s][b] := false;
    end;
    complete[s] := false;
    undefine occupant[s];
    next_user[s] := s;
  end;
  release_limit := 0;
  read_block := 0;
  read_beat := 0;
  clear_pending := false;
  undefine clear_slot;
  undefine clear_beat;
  out_valid := false;
  undefine out_block;
  undefine out_beat;
  taken_blocks := 0;
  taken_beat := 0;
end;

-- clear after reset

rule "bank clear"
  clear_address < SLOTS
==>
begin
  for b: beat_t do
    bank[clear_address][b] := ZERO;
  end;
  clear_address := clear_address + 1;
end;

-- dispatch

ruleset l: lane_t do
  rule "dispatch interval"
    clear_address = SLOTS & next_interval < INTERVALS
    & (descriptor_credits[l] > 0 | FAULT = 7)
  ==>
  begin
    if lane[l].interval_count = DESCRIPTORS then
      error "interval sent to a lane with a full descriptor queue";
    end;
    lane[l].intervals[lane[l].interval_count] := next_interval;
    if lane[l].interval_count = 0 then
      lane[l].decoded := 0;
    end;
    lane[l].interval_count := lane[l].interval_count + 1;
    if descriptor_credits[l] > 0 then
      descriptor_credits[l] := descriptor_credits[l] - 1;
    end;
    next_interval := next_interval + 1;
  end;

  rule "descriptor credit arrives"
    descriptor_returns[l] > 0
  ==>
  begin
    if descriptor_credits[l] = DESCRIPTORS then
      error "descriptor credit beyond the queue size";
    end;
    descriptor_credits[l] := descriptor_credits[l] + 1;
    descriptor_returns[l] := descriptor_returns[l] - 1;
  end;
end;

-- decode

ruleset l: lane_t; m: mask_t do
  rule "decode block"
    lane[l].interval_count > 0 & lane[l].buffer_count < BUFFERED_BLOCKS
  ==>
  var
    block: block_t;
  begin
    alias state: lane[l] do
      if FAULT = 5 & state.decoded = 0 then
        state.release_view := release_limit;
      end;
      block := state.intervals[0] * INTERVAL_BLOCKS + state.decoded;
      state.buffer_block[state.buffer_count] := block;
      state.buffer_mask[state.buffer_count] := m;
      state.buffer_count := state.buffer_count + 1;
      if state.decoded = INTERVAL_BLOCKS - 1 then
        pop_interval(state);
        if state.interval_count = 0 then
          undefine state.decoded;
        else
          state.decoded := 0;
        end;
        descriptor_returns[l] := descriptor_returns[l] + 1;
      else
        state.decoded := state.decoded + 1;
      end;
    end;
  end;
end;

-- drain

ruleset l: lane_t do
  rule "start drain"
    lane[l].buffer_count > 0 & !lane[l].draining
    & (lane[l].buffer_block[0] < lane[l].release_view + SLOTS
       | (FAULT = 6 & lane[l].buffer_block[0] = lane[l].release_view + SLOTS))
  ==>
  begin
    lane[l].draining := true;
    lane[l].drain_beat := first_beat(lane[l].buffer_mask[0]);
  end;

  rule "send word"
    lane[l].draining & lane[l].gather_credits > 0
  ==>
  var
    word: word_t;
  begin
    alias state: lane[l] do
      word.block := state.buffer_block[0];
      word.beat := state.drain_beat;
      word.last := !mask_after(state.buffer_mask[0], state.drain_beat);
      if link[l].count = GATHER_CREDITS then
        error "word sent into a full queue";
      end;
      link[l].words[link[l].count] := word;
      link[l].count := link[l].count + 1;
      state.gather_credits := state.gather_credits - 1;
      if word.last then
        state.draining := false;
        undefine state.drain_beat;
        pop_buffer(state);
      else
        next_beat(state);
      end;
    end;
  end;

  rule "gather credit arrives"
    credit_returns[l] > 0
  ==>
  begin
    if lane[l].gather_credits = GATHER_CREDITS then
      error "gather credit beyond the lane's credits";
    end;
    lane[l].gather_credits := lane[l].gather_credits + 1;
    credit_returns[l] := credit_returns[l] - 1;
  end;

  rule "release limit arrives"
    lane[l].release_view < release_limit & FAULT != 5
  ==>
  begin
    lane[l].release_view := release_limit;
  end;
end;

-- bank write

ruleset l: lane_t do
  rule "write word"
    link[l].count > 0
  ==>
  var
    word: word_t;
    s: slot_t;
  begin
    word := link[l].words[0];
    s := word.block % SLOTS;
    if isundefined(occupant[s]) then
      if next_user[s] != word.block then
        error "slot written out of turn";
      end;
    elsif occupant[s] != word.block then
      error "slot written by one block while another occupies it";
    end;
    if complete[s] then
      error "word arrives for a complete slot";
    end;
    occupant[s] := word.block;
    written[s][word.beat] := true;
    bank[s][word.beat] := word.block;
    if word.last then
      complete[s] := true;
    end;
    pop_link(l);
    credit_returns[l] := credit_returns[l] + 1;
  end;
end;

-- read, clear and release

-- The next read waits for the clear here. The hardware does both in one
-- cycle, on different banks, which changes nothing the model checks.
rule "read beat"
  read_block < BLOCKS & complete[read_block % SLOTS] & !out_valid & !clear_pending
==>
var
  s: slot_t;
  expected: value_t;
begin
  s := read_block % SLOTS;
  if written[s][read_beat] then
    expected := read_block;
  else
    expected := ZERO;
  end;
  if bank[s][read_beat] != expected then
    error "beat read out does not hold the block's own data";
  end;

  out_valid := true;
  out_block := read_block;
  out_beat := read_beat;

  if FAULT != 2 then
    clear_pending := true;
    clear_slot := s;
    clear_beat := read_beat;
  end;

  if FAULT = 1 & read_beat = 0 then
    free_slot(s);
  end;
  if FAULT = 3 & read_beat = BEATS - 1 then
    free_slot(s);
  end;
  if FAULT = 2 & read_beat = BEATS - 1 then
    free_slot(s);
    undefine occupant[s];
    next_user[s] := next_user[s] + SLOTS;
    for b: beat_t do
      written[s][b] := false;
    end;
  end;

  if read_beat = BEATS - 1 then
    read_block := read_block + 1;
    read_beat := 0;
  else
    read_beat := read_beat + 1;
  end;
end;

rule "clear beat"
  clear_pending
==>
begin
  if occupant[clear_slot] != read_block - (read_beat = 0 ? 1 : 0) then
    error "clear hits a word of a later block";
  end;
  bank[clear_slot][clear_beat] := ZERO;
  if clear_beat = BEATS - 1 then
    if FAULT != 1 & FAULT != 3 then
      free_slot(clear_slot);
    end;
    undefine occupant[clear_slot];
    next_user[clear_slot] := next_user[clear_slot] + SLOTS;
    for b: beat_t do
      written[clear_slot][b] := false;
    end;
  end;
  clear_pending := false;
  undefine clear_slot;
  undefine clear_beat;
end;

-- output

rule "beat taken"
  out_valid
==>
begin
  if out_block != taken_blocks | out_beat != taken_beat then
    error "beat leaves out of order";
  end;
  if taken_beat = BEATS - 1 then
    taken_blocks := taken_blocks + 1;
    taken_beat := 0;
  else
    taken_beat := taken_beat + 1;
  end;
  out_valid := false;
  undefine out_block;
  undefine out_beat;
end;

rule "scan done"
  taken_blocks = BLOCKS & clear_address = SLOTS & !clear_pending
==>
begin
end;

invariant "gather credits conserved"
  forall l: lane_t do
    lane[l].gather_credits + credit_returns[l] + link[l].count = GATHER_CREDITS
  end;

invariant "descriptor credits conserved"
  forall l: lane_t do
    descriptor_credits[l] + descriptor_returns[l] + lane[l].interval_count = DESCRIPTORS
  end;

liveness "every block leaves"
  taken_blocks = BLOCKS;
