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
  unsent_t  : 0..COUNTS;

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

var
  accepted    : count_t;
  held        : fill_t;
  expect      : count_t;
  windows     : array [pulse_t] of count_t;
  first_pulse : pulse_t;
  replays     : replays_t;
  unsent      : unsent_t;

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
  undefine windows;
end;

procedure count_accept();
begin
  if unsent = COUNTS then
    error "more samples waiting to leave than the tags tell apart";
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
  windows[pulse] := (accepted + COUNTS - held) % COUNTS;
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
-- newest ones. A restart beat must start the window of the replay whose
-- pulse set its flag, and it may not lie past the oldest unsent sample.
-- Replays still waiting ahead of that one were overtaken.
procedure check_beat(tag : data_t; half : boolean; restart : boolean; pulse : pulse_t;
                     var answered : replays_t);
var
  sample : count_t;
  age    : unsent_t;
begin
  if tag = STALE then
    error "beat read from a word written before the last reset";
  end;
  if half then
    sample := (tag + 1) % COUNTS;
  else
    sample := tag;
  end;

  -- a sample 16 places back shares its tag with the next one to come
  age := (accepted + COUNTS - sample) % COUNTS;
  if age = 0 then
    age := COUNTS;
  end;

  answered := 0;
  if restart then
    answered := (pulse + REPLAYS - first_pulse) % REPLAYS + 1;
    if replays = 0 | answered > replays then
      error "restart beat with no replay waiting for it";
    end;
    if age < unsent then
      error "restart beat skips an accepted sample that never left";
    end;
    if windows[pulse] != sample then
      error "restart beat does not start the replay window";
    end;
    for i : replays_t do
      if i < answered then
        undefine windows[(first_pulse + i) % REPLAYS];
      end;
    end;
    first_pulse := (pulse + 1) % REPLAYS;
    replays     := replays - answered;
    expect      := (sample + 1) % COUNTS;
  else
    if sample != expect then
      error "beat out of order, a sample was lost or repeated";
    end;
    expect := (expect + 1) % COUNTS;
  end;

  if age = unsent then
    unsent := unsent - 1;
  end;
end;
