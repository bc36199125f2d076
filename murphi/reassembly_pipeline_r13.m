const
  LANES: 2;
  BANKS: 2;
  BEATS: 2;
  SLOTS: 2;
  BLOCKS: 4;
  DECODED: 3;
  CREDITS: 4;
  QUEUE_WORDS: 4;

  -- reads counted from the grant decision to the cycle after the take
  READ_BOUND: 6;
  OVERFLOW_WORDS: READ_BOUND - 2;

  -- cycles from the last coefficient at the lane-boundary register to tvalid
  RELEASE_BOUND: 6;

  -- 0 is the design; others seed a fault (Ordering models, Seeded faults)
  FAULT: 0;

  ZERO: BLOCKS;
  CHOICES: 4 * BEATS;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  beat_t: 0..BEATS - 1;
  slot_t: 0..SLOTS - 1;
  block_t: 0..BLOCKS - 1;
  count_t: 0..BLOCKS;
  value_t: 0..BLOCKS;
  choice_t: 0..CHOICES;
  assignment_t: 0..(1 << DECODED) - 1;
  fill_t: 0..READ_BOUND + 4;

  -- the two port registers, told apart only by the output select
  entry_t: scalarset(2);

  word_t: record
    block: block_t;
    beat: beat_t;
    last: boolean;
  end;

  coefficient_t: record
    valid: boolean;
    opens: boolean;
    block: block_t;
    beat: beat_t;
    group_end: boolean;
    last: boolean;
  end;

  gather_t: record
    valid: boolean;
    done: boolean;
    word: word_t;
  end;

  spine_t: record
    valid: boolean;
    word: word_t;
  end;

  queue_t: record
    words: array [0..QUEUE_WORDS - 1] of word_t;
    count: 0..QUEUE_WORDS;
  end;

  lane_state_t: record
    next_block: count_t;
    draining: boolean;
    block: block_t;
    beat: beat_t;
    group_end: boolean;
    credits: 0..CREDITS;
    credit_edge: boolean;
    release_edge: count_t;
    drain_out: coefficient_t;
  end;

  beat_tag_t: record
    valid: boolean;
    block: block_t;
    beat: beat_t;
  end;

  overflow_t: record
    beats: array [0..OVERFLOW_WORDS - 1] of beat_tag_t;
    count: 0..OVERFLOW_WORDS;
  end;

  state_t: record
    assignment: assignment_t;
    lane: array [lane_t] of lane_state_t;

    -- top side of the lane boundary
    boundary: array [lane_t] of coefficient_t;
    credit_boundary: array [lane_t] of boolean;
    release_boundary: count_t;

    gather: array [lane_t] of gather_t;
    spine: array [lane_t] of spine_t;
    queue: array [lane_t] of queue_t;
    credit_out: array [lane_t] of boolean;
    round_robin: array [bank_t] of lane_t;

    -- grants decided in the cycle before
    write_grant: array [lane_t] of boolean;
    -- set only by fault 5
    write_skip: array [lane_t] of boolean;
    read_grant: beat_tag_t;

    bank: array [slot_t] of array [beat_t] of value_t;
    complete: array [slot_t] of boolean;
    release_limit: count_t;
    read_block: count_t;
    read_beat: beat_t;
    clear_valid: boolean;
    clear_slot: slot_t;
    clear_beat: beat_t;
    read_stage: beat_tag_t;
    capture_stage: beat_tag_t;
    overflow: overflow_t;
    port: array [entry_t] of beat_tag_t;
    select: entry_t;
    beat_taken: boolean;

    -- observer
    written: array [block_t] of array [beat_t] of boolean;
    occupant: array [slot_t] of block_t;
    next_user: array [slot_t] of 0..BLOCKS + SLOTS - 1;
    taken_blocks: count_t;
    taken_beat: beat_t;
    bound_timer: 0..RELEASE_BOUND;
    bound_block: block_t;
    bound_lane: lane_t;
    bound_contended: boolean;
  end;

var
  s: state_t;

-- block 0 was decoded before the start, so the lanes hold blocks 1 to 3
function owner(assignment: assignment_t; block: block_t): lane_t;
begin
  return (assignment >> (block - 1)) & 1;
end;

function first_block(assignment: assignment_t; l: lane_t; from: count_t): count_t;
begin
  for n: block_t do
    if n >= from & n > 0 & owner(assignment, n) = l then
      return n;
    end;
  end;
  return BLOCKS;
end;

function bank_of(beat: beat_t): bank_t;
begin
  return beat % BANKS;
end;

function other_entry(e: entry_t): entry_t;
var
  result: entry_t;
begin
  for f: entry_t do
    if f != e then
      result := f;
    end;
  end;
  return result;
end;

function port_count(var st: state_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for e: entry_t do
    if st.port[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function held(b: boolean): 0..1;
begin
  return b ? 1 : 0;
end;

-- The reader's count: the read grant, the pipeline, the overflow buffer, the
-- port registers and the take of the cycle before, which the reader sees
-- only through the output select register.
function in_flight(var st: state_t): fill_t;
begin
  return held(st.read_grant.valid) + held(st.read_stage.valid)
         + held(st.capture_stage.valid) + st.overflow.count + port_count(st)
         + held(st.beat_taken);
end;

-- the beat a lane offers its bank: the queue head, else the spine register
function head_of(var st: state_t; l: lane_t): spine_t;
var
  head: spine_t;
begin
  undefine head;
  head.valid := false;
  if st.queue[l].count > 0 then
    head.valid := true;
    head.word := st.queue[l].words[0];
  elsif st.spine[l].valid & FAULT != 3 then
    head := st.spine[l];
  end;
  return head;
end;

-- the beat behind a queued head, for the overtaking fault
function behind_of(var st: state_t; l: lane_t): spine_t;
var
  behind: spine_t;
begin
  undefine behind;
  behind.valid := false;
  if st.queue[l].count > 1 then
    behind.valid := true;
    behind.word := st.queue[l].words[1];
  elsif st.queue[l].count = 1 & st.spine[l].valid then
    behind := st.spine[l];
  end;
  return behind;
end;

procedure clear_coefficient(var c: coefficient_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_tag(var t: beat_tag_t);
begin
  undefine t;
  t.valid := false;
end;

procedure push_overflow(var st: state_t; tag: beat_tag_t);
begin
  if st.overflow.count = OVERFLOW_WORDS then
    error "output path overflows";
  end;
  st.overflow.beats[st.overflow.count] := tag;
  st.overflow.count := st.overflow.count + 1;
end;

-- Block 0 has been read and cleared before the start, and its last beat
-- still waits at the port, so that seven beats can be in flight. The empty
-- pipeline after a reset is reached once it has been taken.
ruleset a: assignment_t do
  startstate
  begin
    undefine s;
    s.assignment := a;
    for l: lane_t do
      s.lane[l].next_block := first_block(a, l, 1);
      s.lane[l].draining := false;
      s.lane[l].credits := CREDITS;
      s.lane[l].credit_edge := false;
      s.lane[l].release_edge := 1;
      clear_coefficient(s.lane[l].drain_out);
      clear_coefficient(s.boundary[l]);
      s.credit_boundary[l] := false;
      s.gather[l].valid := false;
      s.spine[l].valid := false;
      s.queue[l].count := 0;
      s.credit_out[l] := false;
      s.write_grant[l] := false;
      s.write_skip[l] := false;
    end;
    s.release_boundary := 1;
    for k: bank_t do
      s.round_robin[k] := 0;
    end;
    for t: slot_t do
      for b: beat_t do
        s.bank[t][b] := ZERO;
      end;
      s.complete[t] := false;
    end;
    s.next_user[0] := SLOTS;
    s.next_user[1] := 1;
    for n: block_t do
      for b: beat_t do
        s.written[n][b] := n = 0;
      end;
    end;
    s.release_limit := 1;
    s.read_block := 1;
    s.read_beat := 0;
    s.clear_valid := false;
    clear_tag(s.read_grant);
    clear_tag(s.read_stage);
    clear_tag(s.capture_stage);
    s.overflow.count := 0;
    for e: entry_t do
      clear_tag(s.port[e]);
      s.select := e;
    end;
    s.port[s.select].valid := true;
    s.port[s.select].block := 0;
    s.port[s.select].beat := BEATS - 1;
    s.taken_blocks := 0;
    s.taken_beat := BEATS - 1;
    s.beat_taken := false;
    s.bound_timer := 0;
  end;
end;

-- A choice of 0 sends nothing. Choice 1 + 4 beat + 2 group_end + last sends
-- one coefficient of that beat, with group_end when it is position 3 of its
-- group of four and last when it is the block's last written position.
function choice_allowed(var st: state_t; l: lane_t; c: choice_t): boolean;
var
  beat: beat_t;
  group_end: boolean;
  last: boolean;
begin
  alias lane: st.lane[l] do
    if c = 0 then
      -- a draining lane stops only for a gather credit
      return !lane.draining | lane.credits = 0;
    end;
    beat := (c - 1) / 4;
    group_end := ((c - 1) / 2) % 2 = 1;
    last := (c - 1) % 2 = 1;
    -- position 63 ends the block
    if beat = BEATS - 1 & group_end & !last then
      return false;
    end;
    if lane.draining then
      if beat = lane.beat then
        return !lane.group_end;
      end;
      return beat > lane.beat & lane.credits > 0;
    end;
    return lane.next_block < BLOCKS
         & (lane.next_block < lane.release_edge + SLOTS
            | (FAULT = 7 & lane.next_block = lane.release_edge + SLOTS))
         & lane.credits > 0;
  end;
end;

-- one firing is one core_clk cycle
ruleset c0: choice_t; c1: choice_t; ready: boolean do
  rule "cycle"
    choice_allowed(s, 0, c0) & choice_allowed(s, 1, c1)
  ==>
  var
    n: state_t;
    choice: array [lane_t] of choice_t;
    head: spine_t;
    next_head: array [lane_t] of spine_t;
    behind: spine_t;
    write_word: array [lane_t] of word_t;
    bank_used: array [bank_t] of boolean;
    bank_taken: array [bank_t] of boolean;
    read_ready: boolean;
    read_room: boolean;
    read_go: boolean;
    read_bank: bank_t;
    fill: fill_t;
    slot: slot_t;
    expected: value_t;
    word: word_t;
    coefficient: coefficient_t;
    lane_pick: lane_t;
    beat: beat_t;
    start_bound: boolean;
    count: 0..2;
    target: entry_t;
    has_target: boolean;
    from_overflow: boolean;
    port_beat: beat_tag_t;
    released: boolean;
    single: boolean;
  begin
    n := s;
    choice[0] := c0;
    choice[1] := c1;

    -- accesses granted in the cycle before
    for k: bank_t do
      bank_used[k] := false;
    end;
    if s.clear_valid then
      bank_used[bank_of(s.clear_beat)] := true;
    end;
    if s.read_grant.valid then
      if bank_used[bank_of(s.read_grant.beat)] then
        error "read and clear meet on one bank";
      end;
      bank_used[bank_of(s.read_grant.beat)] := true;
    end;
    for l: lane_t do
      if s.write_grant[l] then
        if s.write_skip[l] then
          head := behind_of(s, l);
        else
          head := head_of(s, l);
        end;
        if !head.valid then
          error "write granted without a beat";
        end;
        if bank_used[bank_of(head.word.beat)] then
          error "two accesses meet on one bank";
        end;
        bank_used[bank_of(head.word.beat)] := true;
        write_word[l] := head.word;
      else
        undefine write_word[l];
      end;
    end;

    -- bank writes
    for l: lane_t do
      if s.write_grant[l] then
        word := write_word[l];
        slot := word.block % SLOTS;
        if s.complete[slot] then
          error "slot written while occupied";
        end;
        if isundefined(s.occupant[slot]) then
          if s.next_user[slot] != word.block then
            error "slot written out of turn";
          end;
        elsif s.occupant[slot] != word.block then
          error "slot written by one block while another occupies it";
        end;
        n.occupant[slot] := word.block;
        n.bank[slot][word.beat] := word.block;
        if word.last | FAULT = 6 then
          n.complete[slot] := true;
        end;
      end;
    end;

    -- clear after read
    if s.clear_valid then
      n.bank[s.clear_slot][s.clear_beat] := ZERO;
      if s.clear_beat = BEATS - 1 then
        if FAULT != 1 then
          n.complete[s.clear_slot] := false;
          n.release_limit := s.release_limit + 1;
        end;
        undefine n.occupant[s.clear_slot];
        n.next_user[s.clear_slot] := s.next_user[s.clear_slot] + SLOTS;
      end;
    end;
    n.clear_valid := false;
    undefine n.clear_slot;
    undefine n.clear_beat;

    -- read
    clear_tag(n.read_stage);
    if s.read_grant.valid then
      slot := s.read_grant.block % SLOTS;
      if s.written[s.read_grant.block][s.read_grant.beat] then
        expected := s.read_grant.block;
      else
        expected := ZERO;
      end;
      if s.bank[slot][s.read_grant.beat] != expected then
        error "beat read out does not hold the block's own data";
      end;
      n.read_stage := s.read_grant;
      if FAULT != 2 then
        n.clear_valid := true;
        n.clear_slot := slot;
        n.clear_beat := s.read_grant.beat;
      elsif s.read_grant.beat = BEATS - 1 then
        n.complete[slot] := false;
        n.release_limit := s.release_limit + 1;
        undefine n.occupant[slot];
        n.next_user[slot] := s.next_user[slot] + SLOTS;
      end;
      if FAULT = 1 & s.read_grant.beat = 0 then
        n.complete[slot] := false;
        n.release_limit := s.release_limit + 1;
      end;
    end;

    -- capture and port
    n.capture_stage := s.read_stage;
    n.beat_taken := ready & s.port[s.select].valid;
    if n.beat_taken then
      port_beat := s.port[s.select];
      if port_beat.block != s.taken_blocks | port_beat.beat != s.taken_beat then
        error "beat leaves out of order";
      end;
      if s.taken_beat = BEATS - 1 then
        n.taken_blocks := s.taken_blocks + 1;
        n.taken_beat := 0;
      else
        n.taken_beat := s.taken_beat + 1;
      end;
      clear_tag(n.port[s.select]);
      n.select := other_entry(s.select);
    end;

    -- Loads see the occupancy of the cycle, not m_axis_tready, so with both
    -- port registers full a beat goes to the overflow buffer even if one of
    -- them is taken now.
    count := port_count(s);
    has_target := true;
    if count = 0 then
      target := s.select;
    elsif count = 1 then
      target := other_entry(s.select);
    elsif FAULT = 12 then
      target := s.select;
    else
      undefine target;
      has_target := false;
    end;
    from_overflow := false;
    if has_target & s.overflow.count > 0
       & !(FAULT = 9 & s.capture_stage.valid) then
      from_overflow := true;
      n.port[target] := s.overflow.beats[0];
      for i: 0..OVERFLOW_WORDS - 1 do
        if i < s.overflow.count - 1 then
          n.overflow.beats[i] := s.overflow.beats[i + 1];
        end;
      end;
      n.overflow.count := s.overflow.count - 1;
      undefine n.overflow.beats[n.overflow.count];
    end;
    if s.capture_stage.valid then
      if has_target & !from_overflow then
        n.port[target] := s.capture_stage;
      else
        push_overflow(n, s.capture_stage);
      end;
    end;
    if s.port[s.select].valid & !ready then
      port_beat := n.port[n.select];
      if !port_beat.valid | port_beat.block != s.port[s.select].block
         | port_beat.beat != s.port[s.select].beat then
        error "port beat changes without a handshake";
      end;
    end;

    -- queues and spine
    for l: lane_t do
      if s.write_skip[l] & s.queue[l].count = 1 then
        n.queue[l].count := 1;
      elsif s.write_skip[l] then
        for i: 0..QUEUE_WORDS - 1 do
          if i > 0 & i < s.queue[l].count - 1 then
            n.queue[l].words[i] := s.queue[l].words[i + 1];
          end;
        end;
        n.queue[l].count := s.queue[l].count - 1;
        undefine n.queue[l].words[n.queue[l].count];
        if s.spine[l].valid then
          n.queue[l].words[n.queue[l].count] := s.spine[l].word;
          n.queue[l].count := n.queue[l].count + 1;
        end;
      else
        if s.write_grant[l] & s.queue[l].count > 0 then
          for i: 0..QUEUE_WORDS - 1 do
            if i < n.queue[l].count - 1 then
              n.queue[l].words[i] := n.queue[l].words[i + 1];
            end;
          end;
          n.queue[l].count := n.queue[l].count - 1;
          undefine n.queue[l].words[n.queue[l].count];
        end;
        if s.spine[l].valid & !(s.write_grant[l] & s.queue[l].count = 0) then
          if n.queue[l].count = QUEUE_WORDS then
            error "word queue overflows";
          end;
          n.queue[l].words[n.queue[l].count] := s.spine[l].word;
          n.queue[l].count := n.queue[l].count + 1;
        end;
      end;
      n.credit_out[l] := s.write_grant[l];
    end;

    -- gather
    for l: lane_t do
      coefficient := s.boundary[l];
      undefine n.spine[l];
      n.spine[l].valid := false;
      if s.gather[l].valid
         & (s.gather[l].done
            | (coefficient.valid & coefficient.beat != s.gather[l].word.beat)) then
        n.spine[l].valid := true;
        n.spine[l].word := s.gather[l].word;
        undefine n.gather[l];
        n.gather[l].valid := false;
      end;
      if coefficient.valid then
        n.gather[l].valid := true;
        n.gather[l].done := coefficient.group_end | coefficient.last;
        n.gather[l].word.block := coefficient.block;
        n.gather[l].word.beat := coefficient.beat;
        n.gather[l].word.last := coefficient.last;
      end;
    end;

    -- lane boundary registers and the lanes
    n.release_boundary := s.release_limit;
    for l: lane_t do
      n.boundary[l] := s.lane[l].drain_out;
      n.credit_boundary[l] := s.credit_out[l];
      alias lane: n.lane[l] do
        lane.credit_edge := s.credit_boundary[l];
        lane.release_edge := s.release_boundary;
        if s.lane[l].credit_edge then
          lane.credits := lane.credits + 1;
        end;
        clear_coefficient(lane.drain_out);
        if choice[l] != 0 then
          beat := (choice[l] - 1) / 4;
          if !s.lane[l].draining then
            lane.draining := true;
            lane.block := s.lane[l].next_block;
          end;
          lane.drain_out.opens := !s.lane[l].draining | beat != s.lane[l].beat;
          if lane.drain_out.opens then
            lane.credits := lane.credits - 1;
          end;
          lane.beat := beat;
          lane.group_end := ((choice[l] - 1) / 2) % 2 = 1;
          n.written[lane.block][beat] := true;
          lane.drain_out.valid := true;
          lane.drain_out.block := lane.block;
          lane.drain_out.beat := beat;
          lane.drain_out.group_end := lane.group_end;
          lane.drain_out.last := (choice[l] - 1) % 2 = 1;
          if lane.drain_out.last then
            lane.draining := false;
            lane.next_block := first_block(s.assignment, l, lane.block + 1);
            undefine lane.block;
            undefine lane.beat;
            undefine lane.group_end;
          end;
        end;
      end;
    end;

    -- grants for the next cycle: the clear, then the reader, then the lanes in turn
    for k: bank_t do
      bank_taken[k] := false;
    end;
    if s.read_grant.valid & FAULT != 14 then
      bank_taken[bank_of(s.read_grant.beat)] := true;
    end;

    -- Beat 0 is scheduled in the cycle of the last beat's write, from that
    -- write's grant, because waiting for the complete flag costs a cycle of
    -- the release.
    read_ready := false;
    if s.read_block < BLOCKS then
      read_ready := s.complete[s.read_block % SLOTS];
      for l: lane_t do
        if FAULT != 10 & s.write_grant[l] & write_word[l].block = s.read_block
           & (write_word[l].last | FAULT = 6) then
          read_ready := true;
        end;
      end;
    end;
    if s.read_block < BLOCKS & s.read_beat > 0 & !read_ready then
      error "complete flag falls inside a block";
    end;
    fill := in_flight(s);
    if FAULT = 11 then
      read_room := fill < READ_BOUND - 1;
    else
      read_room := fill < READ_BOUND | (FAULT = 8 & fill = READ_BOUND);
    end;
    if read_ready & !read_room & s.overflow.count + port_count(s) <= 1 then
      error "reader stalls at full rate";
    end;
    read_go := read_ready & read_room;
    read_bank := bank_of(s.read_beat);
    if read_go & FAULT != 4 then
      bank_taken[read_bank] := true;
    end;

    -- lanes decide on the heads they will offer in the next cycle
    for l: lane_t do
      if FAULT = 13 then
        next_head[l] := head_of(s, l);
      else
        next_head[l] := head_of(n, l);
      end;
      n.write_grant[l] := false;
      n.write_skip[l] := false;
    end;
    for k: bank_t do
      for i: lane_t do
        lane_pick := (s.round_robin[k] + i) % LANES;
        if !bank_taken[k] & next_head[lane_pick].valid
           & bank_of(next_head[lane_pick].word.beat) = k then
          n.write_grant[lane_pick] := true;
          bank_taken[k] := true;
          n.round_robin[k] := (lane_pick + 1) % LANES;
        end;
      end;
    end;
    if FAULT = 4 & read_go then
      if bank_taken[read_bank]
         & !(s.read_grant.valid & bank_of(s.read_grant.beat) = read_bank) then
        read_go := false;
      end;
    end;

    -- out-of-turn write: the next beat goes while the queue head waits
    if FAULT = 5 then
      for l: lane_t do
        behind := behind_of(n, l);
        if !n.write_grant[l] & behind.valid & !bank_taken[bank_of(behind.word.beat)] then
          bank_taken[bank_of(behind.word.beat)] := true;
          n.write_grant[l] := true;
          n.write_skip[l] := true;
        end;
      end;
    end;

    clear_tag(n.read_grant);
    if read_go then
      n.read_grant.valid := true;
      n.read_grant.block := s.read_block;
      n.read_grant.beat := s.read_beat;
      if s.read_beat = BEATS - 1 then
        n.read_block := s.read_block + 1;
        n.read_beat := 0;
      else
        n.read_beat := s.read_beat + 1;
      end;
    end;

    -- release bound, counted from the last coefficient at the boundary
    if s.bound_timer = 1 then
      -- the grant decision for the write of the block's last beat
      if n.queue[s.bound_lane].count > 0 | s.read_grant.valid then
        n.bound_contended := true;
      end;
      for i: lane_t do
        if i != s.bound_lane & n.write_grant[i] then
          n.bound_contended := true;
        end;
      end;
    end;
    start_bound := false;
    for l: lane_t do
      if s.boundary[l].valid & s.boundary[l].last
         & s.boundary[l].block = s.read_block & s.read_beat = 0 then
        start_bound := true;
        n.bound_lane := l;
        n.bound_block := s.read_block;
      end;
    end;
    if start_bound then
      n.bound_timer := 1;
      n.bound_contended := false;
    elsif s.bound_timer = RELEASE_BOUND - 1 then
      -- an older beat still at the port holds the block back, so it is excused
      port_beat := n.port[n.select];
      released := port_beat.valid & port_beat.block = s.bound_block & port_beat.beat = 0;
      if !n.bound_contended & !released
         & !(port_beat.valid & port_beat.block < s.bound_block) then
        error "release takes more than six cycles";
      end;
      single := !s.written[s.bound_block][1] & released & !n.bound_contended;
      cover "single-beat block released as an older beat leaves"
        single & s.port[s.select].valid & s.port[s.select].block < s.bound_block;
      cover "single-beat block released while m_axis_tready is low"
        single & !ready;
      n.bound_timer := 0;
      undefine n.bound_block;
      undefine n.bound_lane;
      undefine n.bound_contended;
    elsif s.bound_timer > 0 then
      n.bound_timer := s.bound_timer + 1;
    end;

    s := n;
  end;
end;

rule "scan done"
  s.taken_blocks = BLOCKS
==>
begin
end;

-- Each beat taken brings the scan one step nearer its end, so reaching the
-- next beat (or the end) from every state shows that every block leaves,
-- at far less cost than searching for the end itself.
function opened(c: coefficient_t): 0..1;
begin
  return (c.valid & c.opens) ? 1 : 0;
end;

invariant "gather credits conserved"
  forall l: lane_t do
    s.lane[l].credits + held(s.lane[l].credit_edge) + held(s.credit_boundary[l])
    + held(s.credit_out[l]) + opened(s.lane[l].drain_out) + opened(s.boundary[l])
    + held(s.gather[l].valid) + held(s.spine[l].valid) + s.queue[l].count
    = CREDITS
  end;

liveness "every block leaves"
  s.beat_taken | s.taken_blocks = BLOCKS;
