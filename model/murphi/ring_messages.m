-- =============================================================================
-- ring_messages.m
-- Message model of the ring's write, fetch and replay protocol
-- =============================================================================

-- Sizes, tags and the output check come from ring_check.m. Each link holds
-- one message, except the fetch requests and the read data, which the
-- queue's entries bound. A message that arrives in a state that does not
-- expect it is an error.

type
  packer_state_t : enum { PACKER_EMPTY, PACKER_HALF };
  ring_state_t   : enum { RING_LIVE, RING_RESTART };

  beat_t : record
    full    : boolean;
    tag     : data_t;
    half    : boolean;
    restart : boolean;
    pulse   : pulse_t;
  end;

var
  -- ===========================================================================
  -- Links
  -- ===========================================================================

  sample_full    : boolean;
  sample_tag     : count_t;
  word_full      : boolean;
  word_tag       : count_t;
  fetch_requests : level_t;
  read_data      : array [slot_t] of entry_t;
  read_words     : level_t;
  replay_full    : boolean;
  replay_pulse   : pulse_t;
  beat           : beat_t;

  -- ===========================================================================
  -- Packer and ring
  -- ===========================================================================

  packer_state   : packer_state_t;
  packer_tag     : count_t;

  ring_state     : ring_state_t;
  restart_pulse  : pulse_t;
  write_count    : count_t;
  read_count     : count_t;
  fill           : fill_t;
  pending        : pending_t;
  unfetched      : pending_t;
  frontier       : count_t;
  write_word     : word_t;
  macro          : array [0..WORDS - 1] of data_t;

  -- ===========================================================================
  -- Prefetch queue
  -- ===========================================================================

  entry          : array [slot_t] of entry_t;
  head           : slot_t;
  queue_count    : level_t;
  low_taken      : boolean;

  -- ===========================================================================
  -- Source and beats ahead of a restart
  -- ===========================================================================

  next_tag       : count_t;
  taken          : replays_t;
  ahead          : beats_t;

-- =============================================================================
-- Rotation
-- =============================================================================

-- Every rule compares tags and pulse numbers only with each other, STALE
-- aside. A state with every tag moved by an even amount (write_word and the
-- macros by half as much), or every pulse number moved by one, therefore
-- behaves exactly as the original. Each state is stored with the oldest valid
-- sample at tag 0 or 1 and first_pulse at 0, so one state stands for up to 16.
-- A new rule that tests a tag or pulse against a fixed value breaks this.
procedure rotate();
var
  shift       : count_t;
  words       : word_t;
  turn        : pulse_t;
  old_macro   : array [0..WORDS - 1] of data_t;
  old_windows : array [pulse_t] of span_t;
begin
  shift := (COUNTS - ((write_count + COUNTS - fill) % COUNTS) / 2 * 2) % COUNTS;
  words := shift / 2;
  turn  := (REPLAYS - first_pulse) % REPLAYS;

  -- tags
  if shift != 0 then
    if !isundefined(sample_tag) then
      sample_tag := (sample_tag + shift) % COUNTS;
    end;
    if !isundefined(word_tag) then
      word_tag := (word_tag + shift) % COUNTS;
    end;
    if !isundefined(packer_tag) then
      packer_tag := (packer_tag + shift) % COUNTS;
    end;
    if beat.full & beat.tag != STALE then
      beat.tag := (beat.tag + shift) % COUNTS;
    end;
    for slot : slot_t do
      if slot < read_words & read_data[slot].tag != STALE then
        read_data[slot].tag := (read_data[slot].tag + shift) % COUNTS;
      end;
      if (slot + ENTRIES - head) % ENTRIES < queue_count & entry[slot].tag != STALE then
        entry[slot].tag := (entry[slot].tag + shift) % COUNTS;
      end;
    end;

    old_macro := macro;
    for word : 0..WORDS - 1 do
      if old_macro[word] = STALE then
        macro[(word + words) % WORDS] := STALE;
      else
        macro[(word + words) % WORDS] := (old_macro[word] + shift) % COUNTS;
      end;
    end;

    write_count := (write_count + shift) % COUNTS;
    read_count  := (read_count + shift) % COUNTS;
    frontier    := (frontier + shift) % COUNTS;
    write_word  := (write_word + words) % (2 * WORDS);
    next_tag    := (next_tag + shift) % COUNTS;
    accepted    := (accepted + shift) % COUNTS;
    expect      := (expect + shift) % COUNTS;
  end;

  -- pulse numbers
  if turn != 0 then
    if replay_full then
      replay_pulse := (replay_pulse + turn) % REPLAYS;
    end;
    if !isundefined(restart_pulse) then
      restart_pulse := (restart_pulse + turn) % REPLAYS;
    end;
    if beat.full & beat.restart then
      beat.pulse := (beat.pulse + turn) % REPLAYS;
    end;
    for slot : slot_t do
      if slot < read_words & read_data[slot].restart then
        read_data[slot].pulse := (read_data[slot].pulse + turn) % REPLAYS;
      end;
      if (slot + ENTRIES - head) % ENTRIES < queue_count & entry[slot].restart then
        entry[slot].pulse := (entry[slot].pulse + turn) % REPLAYS;
      end;
    end;

    old_windows := window_ages;
    for pulse : pulse_t do
      if isundefined(old_windows[pulse]) then
        undefine window_ages[(pulse + turn) % REPLAYS];
      else
        window_ages[(pulse + turn) % REPLAYS] := old_windows[pulse];
      end;
    end;
    first_pulse := 0;
  end;
end;

-- =============================================================================
-- Reset
-- =============================================================================

-- A core reset, or the end of MBIST, clears every link and flop at once. The
-- macros are left stale.
procedure core_reset();
begin
  sample_full    := false;
  word_full      := false;
  fetch_requests := 0;
  read_words     := 0;
  replay_full    := false;
  beat.full      := false;
  undefine sample_tag;
  undefine word_tag;
  undefine read_data;
  undefine replay_pulse;
  undefine beat.tag;
  undefine beat.half;
  undefine beat.restart;
  undefine beat.pulse;

  packer_state   := PACKER_EMPTY;
  ring_state     := RING_LIVE;
  write_count    := 0;
  read_count     := 0;
  fill           := 0;
  pending        := 0;
  unfetched      := 0;
  frontier       := 0;
  write_word     := 0;
  undefine packer_tag;
  undefine restart_pulse;
  for word : 0..WORDS - 1 do
    macro[word] := STALE;
  end;

  head           := 0;
  queue_count    := 0;
  low_taken      := false;
  undefine entry;

  next_tag       := 0;
  taken          := 0;
  ahead          := 0;
  clear_check();
end;

startstate "power-up"
begin
  core_reset();
end;

rule "core reset or MBIST exit"
  true
==>
begin
  core_reset();
end;

-- =============================================================================
-- Source and packer
-- =============================================================================

rule "source offers a sample"
  !sample_full & !(packer_state = PACKER_HALF & word_full)
==>
begin
  sample_full := true;
  sample_tag  := next_tag;
  next_tag    := (next_tag + 1) % COUNTS;
end;

rule "packer takes a sample"
  sample_full
==>
begin
  switch packer_state
  case PACKER_EMPTY:
    packer_tag   := sample_tag;
    packer_state := PACKER_HALF;
  case PACKER_HALF:
    if word_full then
      error "sample completes a word while the write buffer is full";
    end;
    word_full    := true;
    word_tag     := packer_tag;
    packer_state := PACKER_EMPTY;
    undefine packer_tag;
  end;
  sample_full := false;
  undefine sample_tag;

  write_count := (write_count + 1) % COUNTS;
  pending     := pending + 1;
  unfetched   := unfetched + 1;
  if fill < CAPACITY then
    fill := fill + 1;
  end;
  count_accept();
  rotate();
end;

-- =============================================================================
-- Ring
-- =============================================================================

-- Overwrite rule: the buffered word waits while the word it replaces still
-- holds an unfetched sample.
rule "ring writes the buffered word"
  word_full & pending < CAPACITY + 1 + (packer_state = PACKER_HALF ? 1 : 0)
==>
begin
  macro[write_word % WORDS] := word_tag;
  write_word := (write_word + 1) % (2 * WORDS);
  word_full  := false;
  undefine word_tag;
end;

-- A sample in the write buffer is fetched once its word is in the macros
rule "ring answers a fetch"
  fetch_requests != 0 & pending != 0
  & !(word_full & (read_count / 2) % WORDS = write_word % WORDS)
==>
var
  message : entry_t;
  amount  : 1..2;
  fresh   : 0..2;
begin
  if read_words = ENTRIES then
    error "read data with every queue entry already in flight";
  end;
  if packer_state = PACKER_HALF & pending = 1 then
    message.tag   := packer_tag;
    message.start := false;
    message.stop  := false;
    amount        := 1;
  else
    message.tag   := macro[(read_count / 2) % WORDS];
    message.start := read_count % 2 = 1;
    message.stop  := true;
    amount        := message.start ? 1 : 2;
  end;
  message.restart := ring_state = RING_RESTART;
  if ring_state = RING_RESTART then
    message.pulse := restart_pulse;
  else
    undefine message.pulse;
  end;

  -- samples fetched for the first time
  if pending = unfetched then
    fresh := amount;
  elsif pending = unfetched + 1 & amount = 2 then
    fresh := 1;
  else
    fresh := 0;
  end;

  read_data[read_words] := message;
  read_words     := read_words + 1;
  fetch_requests := fetch_requests - 1;
  read_count     := (read_count + amount) % COUNTS;
  pending        := pending - amount;
  unfetched      := unfetched - fresh;
  frontier       := (frontier + fresh) % COUNTS;
  ring_state     := RING_LIVE;
  undefine restart_pulse;
end;

-- The window is taken when the ring sees the request. Beats ahead of the
-- restart are counted from then, since old fetches go on while the request
-- waits on its link. The read side restarts at the older of the oldest
-- valid sample and the oldest sample never fetched.
rule "ring takes a replay"
  replay_full
==>
begin
  switch ring_state
  case RING_LIVE, RING_RESTART:
    if unfetched > CAPACITY then
      read_count := frontier;
      pending    := unfetched;
    else
      read_count := (write_count + COUNTS - fill) % COUNTS;
      pending    := fill;
    end;
    ring_state    := RING_RESTART;
    restart_pulse := replay_pulse;
  end;
  open_window(replay_pulse);
  if taken = 0 then
    ahead := 0;
  end;
  taken       := taken + 1;
  replay_full := false;
  undefine replay_pulse;
end;

-- =============================================================================
-- Prefetch queue
-- =============================================================================

rule "queue asks for a fetch"
  queue_count + fetch_requests + read_words < ENTRIES
==>
begin
  fetch_requests := fetch_requests + 1;
end;

rule "queue takes read data"
  read_words != 0
==>
begin
  if queue_count = ENTRIES then
    error "read data arrived with the queue full";
  end;
  entry[(head + queue_count) % ENTRIES] := read_data[0];
  for slot : slot_t do
    if slot + 1 < read_words then
      read_data[slot] := read_data[slot + 1];
    else
      undefine read_data[slot];
    end;
  end;
  read_words  := read_words - 1;
  queue_count := queue_count + 1;
end;

rule "queue sends a beat"
  queue_count != 0 & !beat.full
==>
begin
  beat.full    := true;
  beat.tag     := entry[head].tag;
  beat.half    := entry[head].start | low_taken;
  beat.restart := entry[head].restart & !low_taken;
  if beat.restart then
    beat.pulse := entry[head].pulse;
    ahead      := 0;
  else
    undefine beat.pulse;
    if taken != 0 then
      if ahead = 2 * ENTRIES then
        error "more beats ahead of the restart beat than the queue held";
      end;
      ahead := ahead + 1;
    end;
  end;

  if beat.half = entry[head].stop then
    undefine entry[head];
    head        := (head + 1) % ENTRIES;
    queue_count := queue_count - 1;
    low_taken   := false;
  else
    low_taken   := true;
  end;
end;

-- =============================================================================
-- Tracker and output
-- =============================================================================

rule "tracker sends a replay"
  !replay_full & replays < REPLAYS
==>
begin
  replay_full := true;
  open_replay(replay_pulse);
end;

rule "output takes a beat"
  beat.full
==>
var
  answered : replays_t;
begin
  if beat.restart then
    check_beat(beat.tag, beat.half, true, beat.pulse, answered);
  else
    check_beat(beat.tag, beat.half, false, 0, answered);
  end;
  taken     := taken - answered;
  beat.full := false;
  undefine beat.tag;
  undefine beat.half;
  undefine beat.restart;
  undefine beat.pulse;
  rotate();
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "counts agree with the pointers and the accepted samples"
  counts_agree(write_count, read_count, pending, fill);

invariant "every state is stored at its own rotation"
  (write_count + COUNTS - fill) % COUNTS < 2 & first_pulse = 0;

invariant "frontier is write_count less unfetched"
  frontier = (write_count + COUNTS - unfetched) % COUNTS;

invariant "the read side never passes a sample that was never fetched"
  unfetched <= pending;

liveness "every accepted sample and replay is delivered"
  replays = 0 & !replay_full & expect = accepted & unsent = 0 & queue_count = 0 & !beat.full;
