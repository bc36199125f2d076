const
  LANES: 2;
  BANKS: 2;
  BEATS: 2;
  SLOTS: 2;
  BLOCKS: 3;
  CREDITS: 4;
  QUEUE_WORDS: 4;
  OUT_WORDS: 4;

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
  assignment_t: 0..(1 << BLOCKS) - 1;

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

  out_buffer_t: record
    beats: array [0..OUT_WORDS - 1] of beat_tag_t;
    count: 0..OUT_WORDS;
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
    out: out_buffer_t;

    -- observer
    written: array [block_t] of array [beat_t] of boolean;
    occupant: array [slot_t] of block_t;
    next_user: array [slot_t] of 0..BLOCKS + SLOTS - 1;
    taken_blocks: count_t;
    taken_beat: beat_t;
    beat_taken: boolean;
    bound_timer: 0..RELEASE_BOUND;
    bound_block: block_t;
    bound_lane: lane_t;
    bound_contended: boolean;
  end;

var
  s: state_t;

function owner(assignment: assignment_t; block: block_t): lane_t;
begin
  return (assignment >> block) & 1;
end;

function first_block(assignment: assignment_t; l: lane_t; from: count_t): count_t;
begin
  for n: block_t do
    if n >= from & owner(assignment, n) = l then
      return n;
    end;
  end;
  return BLOCKS;
end;

function bank_of(beat: beat_t): bank_t;
begin
  return beat % BANKS;
end;

function out_pending(var st: state_t): 0..OUT_WORDS + 2;
var
  pending: 0..OUT_WORDS + 2;
begin
  pending := st.out.count;
  if st.read_stage.valid then
    pending := pending + 1;
  end;
  if st.capture_stage.valid then
    pending := pending + 1;
  end;
  return pending;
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

ruleset a: assignment_t do
  startstate
  begin
    undefine s;
    s.assignment := a;
    for l: lane_t do
      s.lane[l].next_block := first_block(a, l, 0);
      s.lane[l].draining := false;
      s.lane[l].credits := CREDITS;
      s.lane[l].credit_edge := false;
      s.lane[l].release_edge := 0;
      clear_coefficient(s.lane[l].drain_out);
      clear_coefficient(s.boundary[l]);
      s.credit_boundary[l] := false;
      s.gather[l].valid := false;
      s.spine[l].valid := false;
      s.queue[l].count := 0;
      s.credit_out[l] := false;
    end;
    s.release_boundary := 0;
    for k: bank_t do
      s.round_robin[k] := 0;
    end;
    for t: slot_t do
      for b: beat_t do
        s.bank[t][b] := ZERO;
      end;
      s.complete[t] := false;
      s.next_user[t] := t;
    end;
    for n: block_t do
      for b: beat_t do
        s.written[n][b] := false;
      end;
    end;
    s.release_limit := 0;
    s.read_block := 0;
    s.read_beat := 0;
    s.clear_valid := false;
    clear_tag(s.read_stage);
    clear_tag(s.capture_stage);
    s.out.count := 0;
    s.taken_blocks := 0;
    s.taken_beat := 0;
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
    head: array [lane_t] of spine_t;
    from_queue: array [lane_t] of boolean;
    granted: array [lane_t] of boolean;
    overtake: array [lane_t] of boolean;
    bank_taken: array [bank_t] of boolean;
    read_go: boolean;
    read_bank: bank_t;
    clear_bank: bank_t;
    other_write: array [lane_t] of boolean;
    slot: slot_t;
    expected: value_t;
    word: word_t;
    coefficient: coefficient_t;
    lane_pick: lane_t;
    beat: beat_t;
    start_bound: boolean;
  begin
    n := s;
    choice[0] := c0;
    choice[1] := c1;

    -- bank requests
    for k: bank_t do
      bank_taken[k] := false;
    end;
    if s.clear_valid then
      clear_bank := bank_of(s.clear_beat);
      bank_taken[clear_bank] := true;
    end;
    read_go := s.read_block < BLOCKS
             & s.complete[s.read_block % SLOTS]
             & (out_pending(s) < OUT_WORDS | (FAULT = 8 & out_pending(s) = OUT_WORDS));
    if read_go then
      read_bank := bank_of(s.read_beat);
      if bank_taken[read_bank] then
        error "read and clear meet on one bank";
      end;
    end;

    for l: lane_t do
      if s.queue[l].count > 0 then
        head[l].valid := true;
        head[l].word := s.queue[l].words[0];
        from_queue[l] := true;
      elsif s.spine[l].valid & FAULT != 3 then
        head[l] := s.spine[l];
        from_queue[l] := false;
      else
        head[l].valid := false;
        from_queue[l] := false;
      end;
      granted[l] := false;
    end;

    -- lane writes go after the clear and the reader, lanes in turn
    if FAULT != 4 & read_go then
      bank_taken[read_bank] := true;
    end;
    for k: bank_t do
      if !bank_taken[k] then
        for i: lane_t do
          lane_pick := (s.round_robin[k] + i) % LANES;
          if !bank_taken[k] & head[lane_pick].valid
             & bank_of(head[lane_pick].word.beat) = k then
            granted[lane_pick] := true;
            bank_taken[k] := true;
            n.round_robin[k] := (lane_pick + 1) % LANES;
          end;
        end;
      end;
    end;
    if FAULT = 4 & read_go then
      if bank_taken[read_bank] & !(s.clear_valid & clear_bank = read_bank) then
        read_go := false;
      end;
    end;

    -- out-of-turn write: the next word goes while the queue head waits
    for l: lane_t do
      overtake[l] := false;
    end;
    if FAULT = 5 then
      for l: lane_t do
        if !granted[l] & s.queue[l].count > 0 then
          if s.queue[l].count > 1 then
            word := s.queue[l].words[1];
          elsif s.spine[l].valid then
            word := s.spine[l].word;
          end;
          if (s.queue[l].count > 1 | s.spine[l].valid)
             & !bank_taken[bank_of(word.beat)] then
            bank_taken[bank_of(word.beat)] := true;
            head[l].word := word;
            granted[l] := true;
            overtake[l] := true;
          end;
        end;
      end;
    end;

    -- bank writes
    for l: lane_t do
      if granted[l] then
        word := head[l].word;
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
    if read_go then
      slot := s.read_block % SLOTS;
      if s.written[s.read_block][s.read_beat] then
        expected := s.read_block;
      else
        expected := ZERO;
      end;
      if s.bank[slot][s.read_beat] != expected then
        error "beat read out does not hold the block's own data";
      end;
      n.read_stage.valid := true;
      n.read_stage.block := s.read_block;
      n.read_stage.beat := s.read_beat;
      if FAULT != 2 then
        n.clear_valid := true;
        n.clear_slot := slot;
        n.clear_beat := s.read_beat;
      elsif s.read_beat = BEATS - 1 then
        n.complete[slot] := false;
        n.release_limit := s.release_limit + 1;
        undefine n.occupant[slot];
        n.next_user[slot] := s.next_user[slot] + SLOTS;
      end;
      if FAULT = 1 & s.read_beat = 0 then
        n.complete[slot] := false;
        n.release_limit := s.release_limit + 1;
      end;
      if s.read_beat = BEATS - 1 then
        n.read_block := s.read_block + 1;
        n.read_beat := 0;
      else
        n.read_beat := s.read_beat + 1;
      end;
    end;

    -- capture and output buffer
    n.capture_stage := s.read_stage;
    n.beat_taken := ready & s.out.count > 0;
    if ready & s.out.count > 0 then
      if s.out.beats[0].block != s.taken_blocks | s.out.beats[0].beat != s.taken_beat then
        error "beat leaves out of order";
      end;
      if s.taken_beat = BEATS - 1 then
        n.taken_blocks := s.taken_blocks + 1;
        n.taken_beat := 0;
      else
        n.taken_beat := s.taken_beat + 1;
      end;
      for i: 0..OUT_WORDS - 1 do
        if i < s.out.count - 1 then
          n.out.beats[i] := s.out.beats[i + 1];
        end;
      end;
      n.out.count := s.out.count - 1;
      undefine n.out.beats[n.out.count];
    end;
    if s.capture_stage.valid then
      if n.out.count = OUT_WORDS then
        error "output buffer overflows";
      end;
      n.out.beats[n.out.count] := s.capture_stage;
      n.out.count := n.out.count + 1;
    end;

    -- queues and spine
    for l: lane_t do
      if overtake[l] & s.queue[l].count = 1 then
        n.queue[l].count := 1;
      elsif overtake[l] then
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
        if granted[l] & from_queue[l] then
          for i: 0..QUEUE_WORDS - 1 do
            if i < n.queue[l].count - 1 then
              n.queue[l].words[i] := n.queue[l].words[i + 1];
            end;
          end;
          n.queue[l].count := n.queue[l].count - 1;
          undefine n.queue[l].words[n.queue[l].count];
        end;
        if s.spine[l].valid & !(granted[l] & !from_queue[l]) then
          if n.queue[l].count = QUEUE_WORDS then
            error "word queue overflows";
          end;
          n.queue[l].words[n.queue[l].count] := s.spine[l].word;
          n.queue[l].count := n.queue[l].count + 1;
        end;
      end;
      n.credit_out[l] := granted[l];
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

    -- release bound, counted from the last coefficient at the boundary
    for l: lane_t do
      other_write[l] := s.clear_valid;
      for i: lane_t do
        if i != l & granted[i] then
          other_write[l] := true;
        end;
      end;
    end;
    if s.bound_timer > 0 then
      if s.bound_timer = 1 & s.queue[s.bound_lane].count > 0 then
        n.bound_contended := true;
      end;
      if s.bound_timer <= 2 & other_write[s.bound_lane] then
        n.bound_contended := true;
      end;
    end;
    start_bound := false;
    for l: lane_t do
      if s.boundary[l].valid & s.boundary[l].last
         & s.boundary[l].block = s.read_block & s.read_beat = 0
         & out_pending(s) = 0 then
        start_bound := true;
        n.bound_lane := l;
        n.bound_block := s.read_block;
      end;
    end;
    if start_bound then
      n.bound_timer := 1;
      n.bound_contended := false;
    elsif s.bound_timer = RELEASE_BOUND - 1 then
      if !n.bound_contended
         & !(n.out.count > 0 & n.out.beats[0].block = s.bound_block
             & n.out.beats[0].beat = 0) then
        error "release takes more than six cycles";
      end;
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

function held(b: boolean): 0..1;
begin
  return b ? 1 : 0;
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
