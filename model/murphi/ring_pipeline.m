-- =============================================================================
-- ring_pipeline.m
-- Cycle model of the ring's write, fetch and output pipeline
-- =============================================================================

-- Sizes, tags and the output check come from ring_check.m. Every firing of
-- rule "cycle" is one rising edge of clk with one choice of rst_n, wr_valid,
-- replay and rd_ready.

const
  SPACING : 3;

type
  bank_t    : 0..1;
  address_t : 0..WORDS / 2 - 1;
  gap_t     : 0..SPACING - 1;
  amount_t  : 0..2;

var
  -- ===========================================================================
  -- Ring registers
  -- ===========================================================================

  write_count     : count_t;
  read_count      : count_t;
  oldest          : count_t;
  fill            : fill_t;
  pending         : pending_t;
  unfetched       : pending_t;
  frontier        : count_t;
  write_word      : word_t;
  restart_pending : boolean;
  restart_pulse   : pulse_t;
  replay_active   : boolean;

  pack_tag        : count_t;
  buffer_valid    : boolean;
  buffer_tag      : count_t;
  wr_ready        : boolean;

  macro           : array [bank_t] of array [address_t] of data_t;
  macro_out       : array [bank_t] of data_t;

  stage_valid     : boolean;
  stage_half      : boolean;
  stage_restart   : boolean;
  stage_pulse     : pulse_t;
  stage_memory    : boolean;
  stage_bank      : bank_t;

  entry           : array [slot_t] of entry_t;
  head            : slot_t;
  tail            : slot_t;
  fifo_count      : level_t;
  fifo_level      : level_t;
  low_taken       : boolean;

  -- ===========================================================================
  -- Input pacing and beats ahead of a restart
  -- ===========================================================================

  gap             : gap_t;
  old_beats       : beats_t;

-- =============================================================================
-- Reset
-- =============================================================================

-- Core reset and the end of MBIST act alike. The macros keep their words, or
-- hold March data, so every word is marked stale until it is written again.
procedure core_reset();
begin
  write_count     := 0;
  read_count      := 0;
  oldest          := 0;
  fill            := 0;
  pending         := 0;
  unfetched       := 0;
  frontier        := 0;
  write_word      := 0;
  restart_pending := false;
  replay_active   := false;
  buffer_valid    := false;
  wr_ready        := false;
  stage_valid     := false;
  head            := 0;
  tail            := 0;
  fifo_count      := 0;
  fifo_level      := 0;
  low_taken       := false;
  undefine restart_pulse;
  undefine pack_tag;
  undefine buffer_tag;
  undefine macro_out;
  undefine stage_half;
  undefine stage_restart;
  undefine stage_pulse;
  undefine stage_memory;
  undefine stage_bank;
  undefine entry;
  for bank : bank_t do
    for address : address_t do
      macro[bank][address] := STALE;
    end;
  end;

  gap       := SPACING - 1;
  old_beats := 0;
  clear_check();
end;

startstate "power-up"
begin
  core_reset();
end;

-- =============================================================================
-- Clock cycle
-- =============================================================================

-- A cycle with rst_n low stands for a core reset or the end of MBIST, and
-- the other inputs are then of no account.
ruleset rst_n : boolean; wr_valid : boolean; replay : boolean; rd_ready : boolean do
  rule "cycle"
    (rst_n | !(wr_valid | replay | rd_ready))
    & (wr_valid -> gap = SPACING - 1) & (rd_ready -> fifo_count != 0) & (replay -> replays < REPLAYS)
  ==>
  var
    accept               : boolean;
    odd                  : boolean;
    pack_load            : boolean;
    buffer_load          : boolean;
    buffer_blocked       : boolean;
    write_go             : boolean;
    write_bank           : bank_t;
    read_bank            : bank_t;
    packer_hit           : boolean;
    buffer_hit           : boolean;
    room                 : boolean;
    bank_conflict        : boolean;
    memory_fetch         : boolean;
    packer_fetch         : boolean;
    fetch                : boolean;
    fetch_amount         : amount_t;
    fresh_amount         : amount_t;
    half                 : boolean;
    pop                  : boolean;
    pop_entry            : boolean;
    restart              : boolean;
    answered             : replays_t;
    push_tag             : data_t;
    write_count_next     : count_t;
    fill_next            : fill_t;
    oldest_next          : count_t;
    pending_next         : pending_t;
    unfetched_next       : pending_t;
    frontier_next        : count_t;
    behind               : boolean;
    restart_pending_next : boolean;
    buffer_valid_next    : boolean;
  begin
    if !rst_n then
      core_reset();
      return;
    end;

    -- packer and write buffer
    accept      := wr_valid & wr_ready;
    odd         := write_count % 2 = 1;
    pack_load   := accept & !odd;
    buffer_load := accept & odd;
    if buffer_load & buffer_valid then
      error "a completed word found the write buffer full";
    end;

    -- overwrite rule
    if odd then
      buffer_blocked := pending >= CAPACITY + 2;
    else
      buffer_blocked := pending >= CAPACITY + 1;
    end;
    write_go   := buffer_valid & !buffer_blocked;
    write_bank := write_word % 2;

    -- fetch source
    packer_hit := odd & pending = 1;
    if odd then
      buffer_hit := buffer_valid & (pending = 2 | pending = 3);
    else
      buffer_hit := buffer_valid & (pending = 1 | pending = 2);
    end;
    read_bank     := (read_count / 2) % 2;
    room          := fifo_level != ENTRIES;
    bank_conflict := write_go & write_bank = read_bank;
    memory_fetch  := pending != 0 & !packer_hit & !buffer_hit & room & !bank_conflict;
    packer_fetch  := packer_hit & room;
    fetch         := memory_fetch | packer_fetch;
    if !fetch then
      fetch_amount := 0;
    elsif packer_hit | read_count % 2 = 1 then
      fetch_amount := 1;
    else
      fetch_amount := 2;
    end;

    -- output beat
    pop       := false;
    pop_entry := false;
    if fifo_count != 0 then
      half      := entry[head].start | low_taken;
      pop       := rd_ready;
      pop_entry := pop & (half = entry[head].stop);
      restart   := entry[head].restart & !low_taken;
      if pop & restart then
        check_beat(entry[head].tag, half, true, entry[head].pulse, answered);
        old_beats := 0;
      elsif pop then
        check_beat(entry[head].tag, half, false, 0, answered);
        if replays != 0 then
          if old_beats = 2 * ENTRIES then
            error "more beats ahead of the restart beat than the FIFO held";
          end;
          old_beats := old_beats + 1;
        end;
      end;
    end;

    -- read capture
    if stage_valid then
      if stage_memory then
        push_tag := macro_out[stage_bank];
        undefine macro_out[stage_bank];
      else
        push_tag := pack_tag;
      end;
    end;
    if pop_entry then
      undefine entry[head];
      head := (head + 1) % ENTRIES;
    end;
    if stage_valid then
      entry[tail].tag     := push_tag;
      entry[tail].start   := stage_memory & stage_half;
      entry[tail].stop    := stage_memory;
      entry[tail].restart := stage_restart;
      if stage_restart then
        entry[tail].pulse := stage_pulse;
      else
        undefine entry[tail].pulse;
      end;
      tail := (tail + 1) % ENTRIES;
    end;
    if pop then
      low_taken := !pop_entry;
    end;
    fifo_count := fifo_count + (stage_valid ? 1 : 0) - (pop_entry ? 1 : 0);
    fifo_level := fifo_level + (fetch ? 1 : 0) - (pop_entry ? 1 : 0);

    -- macro ports
    if write_go then
      macro[write_bank][(write_word / 2) % (WORDS / 2)] := buffer_tag;
      write_word := (write_word + 1) % (2 * WORDS);
    end;
    if memory_fetch then
      macro_out[read_bank] := macro[read_bank][(read_count / 4) % (WORDS / 2)];
    end;

    -- read stage
    stage_valid := fetch;
    if fetch then
      stage_half    := read_count % 2 = 1;
      stage_restart := restart_pending;
      stage_memory  := memory_fetch;
      stage_bank    := read_bank;
      if restart_pending then
        stage_pulse := restart_pulse;
      else
        undefine stage_pulse;
      end;
    else
      undefine stage_half;
      undefine stage_restart;
      undefine stage_pulse;
      undefine stage_memory;
      undefine stage_bank;
    end;

    -- pointer update
    write_count_next := (write_count + (accept ? 1 : 0)) % COUNTS;
    if accept & fill < CAPACITY then
      fill_next := fill + 1;
    else
      fill_next := fill;
    end;
    if accept & fill = CAPACITY then
      oldest_next := (oldest + 1) % COUNTS;
    else
      oldest_next := oldest;
    end;

    -- samples never fetched, which a replay must not pass
    if pending = unfetched then
      fresh_amount := fetch_amount;
    elsif pending = unfetched + 1 & fetch_amount = 2 then
      fresh_amount := 1;
    else
      fresh_amount := 0;
    end;
    unfetched_next := unfetched + (accept ? 1 : 0) - fresh_amount;
    frontier_next  := (frontier + fresh_amount) % COUNTS;
    behind         := unfetched_next > CAPACITY;

    if !replay then
      pending_next := pending + (accept ? 1 : 0) - fetch_amount;
    elsif behind then
      pending_next := unfetched_next;
    else
      pending_next := fill_next;
    end;
    restart_pending_next := replay | (restart_pending & !fetch);
    buffer_valid_next    := buffer_load | (buffer_valid & !write_go);

    if replay & behind then
      read_count := frontier_next;
    elsif replay then
      read_count := oldest_next;
    else
      read_count := (read_count + fetch_amount) % COUNTS;
    end;
    replay_active   := restart_pending_next | (replay_active & pending_next != 0);
    write_count     := write_count_next;
    fill            := fill_next;
    oldest          := oldest_next;
    pending         := pending_next;
    unfetched       := unfetched_next;
    frontier        := frontier_next;
    restart_pending := restart_pending_next;
    wr_ready        := !(write_count_next % 2 = 1 & buffer_valid_next);

    -- packer and buffer registers
    if buffer_load then
      buffer_tag := pack_tag;
    elsif !buffer_valid_next then
      undefine buffer_tag;
    end;
    buffer_valid := buffer_valid_next;
    if pack_load then
      pack_tag := accepted;
    elsif write_count_next % 2 = 0 & !packer_fetch then
      undefine pack_tag;
    end;

    -- input pacing and replay window
    if accept then
      gap := 0;
      count_accept();
    elsif gap < SPACING - 1 then
      gap := gap + 1;
    end;
    if replay then
      if replays = 0 then
        old_beats := 0;
      end;
      open_replay(restart_pulse);
      open_window(restart_pulse);
    elsif !restart_pending_next then
      undefine restart_pulse;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "counts agree with the pointers and the accepted samples"
  counts_agree(write_count, read_count, pending, fill);

invariant "oldest is write_count less fill"
  oldest = (write_count + COUNTS - fill) % COUNTS;

invariant "frontier is write_count less unfetched"
  frontier = (write_count + COUNTS - unfetched) % COUNTS;

invariant "the read side never passes a sample that was never fetched"
  unfetched <= pending;

liveness "every accepted sample and replay is delivered"
  replays = 0 & expect = accepted & unsent = 0 & fifo_count = 0 & wr_ready & !replay_active;
