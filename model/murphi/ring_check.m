-- =============================================================================
-- ring_check.m
-- Sizes and output check common to both ring models
-- =============================================================================

-- scripts/model.sh places this file ahead of each model. The ring is cut
-- down to four words and a two-entry prefetch FIFO.

const
  WORDS    : 4;
  CAPACITY : 8;
  COUNTS   : 16;
  ENTRIES  : 2;
  REPLAYS  : 2;
  STALE    : 16;

type
  count_t   : 0..COUNTS - 1;
  word_t    : 0..2 * WORDS - 1;
  fill_t    : 0..CAPACITY;
  pending_t : 0..CAPACITY + 3;
  data_t    : 0..STALE;
  level_t   : 0..ENTRIES;
  slot_t    : 0..ENTRIES - 1;
  replays_t : 0..REPLAYS;
  pulse_t   : 0..REPLAYS - 1;
  beats_t   : 0..2 * ENTRIES;
  age_t     : 0..COUNTS;
  span_t    : 0..2 * COUNTS;

  -- A word holds the tag of its sample0, and sample1 is one higher. pulse
  -- numbers the replay that a restart entry answers and serves the check
  -- alone.
  entry_t : record
    tag     : data_t;
    start   : boolean;
    stop    : boolean;
    restart : boolean;
    pulse   : pulse_t;
  end;

-- Ages count back from the next sample to be accepted, so the newest
-- accepted sample has age 1. A window's age is kept exactly, because a
-- restart entry can wait in the FIFO while COUNTS or more newer samples
-- are accepted, which its tag alone does not tell.
var
  accepted    : count_t;
  held        : fill_t;
  expect      : count_t;
  window_ages : array [pulse_t] of span_t;
  first_pulse : pulse_t;
  replays     : replays_t;
  unsent      : age_t;
  resent      : span_t;

-- =============================================================================
-- Accepted samples and replays
-- =============================================================================

procedure clear_check();
begin
  accepted    := 0;
  held        := 0;
  expect      := 0;
  first_pulse := 0;
  replays     := 0;
  unsent      := 0;
  resent      := 0;
  undefine window_ages;
end;

procedure count_accept();
begin
  if unsent = COUNTS then
    error "more samples waiting to leave than the tags tell apart";
  end;
  for pulse : pulse_t do
    if !isundefined(window_ages[pulse]) then
      if window_ages[pulse] = 2 * COUNTS then
        error "replay window older than the model follows";
      end;
      window_ages[pulse] := window_ages[pulse] + 1;
    end;
  end;
  unsent   := unsent + 1;
  accepted := (accepted + 1) % COUNTS;
  if held < CAPACITY then
    held := held + 1;
  end;
end;

procedure open_replay(var pulse : pulse_t);
begin
  pulse   := (first_pulse + replays) % REPLAYS;
  replays := replays + 1;
end;

procedure open_window(pulse : pulse_t);
begin
  window_ages[pulse] := held;
end;

-- pending must equal write_count less read_count, and the ring's fill and
-- write_count must follow the accepted samples
function counts_agree(write_count : count_t; read_count : count_t; pending : pending_t;
                      fill : fill_t) : boolean;
begin
  return pending % COUNTS = (write_count + COUNTS - read_count) % COUNTS
         & fill = held & write_count = accepted;
end;

-- =============================================================================
-- Output beat
-- =============================================================================

-- unsent counts the accepted samples that have not left once, which are the
-- newest ones, and resent the beats of the current sequence still to come
-- ahead of them. A restart beat must carry the older of the oldest unsent
-- sample and the window start of the replay whose pulse set its flag,
-- because every sample fetched before the pulse leaves ahead of it. Replays
-- still waiting ahead of that one were overtaken.
procedure check_beat(tag : data_t; half : boolean; restart : boolean; pulse : pulse_t;
                     var answered : replays_t);
var
  sample    : count_t;
  start_age : span_t;
begin
  if tag = STALE then
    error "beat read from a word written before the last reset";
  end;
  if half then
    sample := (tag + 1) % COUNTS;
  else
    sample := tag;
  end;

  answered := 0;
  if restart then
    answered := (pulse + REPLAYS - first_pulse) % REPLAYS + 1;
    if replays = 0 | answered > replays then
      error "restart beat with no replay waiting for it";
    end;
    if window_ages[pulse] >= unsent then
      start_age := window_ages[pulse];
    else
      start_age := unsent;
    end;
    if sample != (accepted + 2 * COUNTS - start_age) % COUNTS then
      if sample = (accepted + 2 * COUNTS - window_ages[pulse]) % COUNTS then
        error "restart beat skips an accepted sample that never left";
      end;
      error "restart beat does not start the replay window";
    end;
    for i : replays_t do
      if i < answered then
        undefine window_ages[(first_pulse + i) % REPLAYS];
      end;
    end;
    first_pulse := (pulse + 1) % REPLAYS;
    replays     := replays - answered;
    expect      := (sample + 1) % COUNTS;
    resent      := start_age - unsent;
  else
    if sample != expect then
      error "beat out of order, a sample was lost or repeated";
    end;
    expect := (expect + 1) % COUNTS;
  end;

  if resent > 0 then
    resent := resent - 1;
  elsif unsent = 0 then
    error "beat of a sample that was never accepted";
  else
    unsent := unsent - 1;
  end;
end;
