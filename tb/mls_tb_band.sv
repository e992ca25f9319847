// =============================================================================
// mls_tb_band.sv
// Stream driver, output monitor and scoreboard of one band
// =============================================================================

`timescale 1ns/1ps

module mls_tb_band #(
  parameter int BAND = 6
) (
  input  logic        clk,
  input  logic        core_hold,
  input  logic        core_in_reset,
  input  logic        started,

  output logic [47:0] in_tdata,
  output logic        in_tvalid,
  input  logic        in_tready,

  input  logic [47:0] out_tdata,
  input  logic        out_tvalid,
  output logic        out_tready,
  input  logic [15:0] out_tag,
  input  logic        out_restart,

  input  logic        est_detect,
  input  logic        est_valid,
  input  logic [23:0] est_cfo
);

  import mls_tb_signal::*;

  localparam string NAME      = (BAND == 6) ? "band6" : "band5";
  localparam int    DECIM     = (BAND == 6) ? 16 : 8;
  localparam int    PACE      = (BAND == 6) ? 3 : 6;
  localparam real   RATE_MHZ  = (BAND == 6) ? 320.0 : 160.0;
  localparam int    RING_SIZE = 1024;

  // ===========================================================================
  // Settings written by the test
  // ===========================================================================

  // Offer modes
  localparam int OFFER_OFF   = 0;
  localparam int OFFER_HELD  = 1;
  localparam int OFFER_PACED = 2;

  // Content modes
  localparam int CONTENT_NOISE  = 0;
  localparam int CONTENT_RANDOM = 1;
  localparam int CONTENT_CORNER = 2;

  // Ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  int          offer_mode    = OFFER_OFF;
  int          content_mode  = CONTENT_NOISE;
  int          ready_mode    = READY_HIGH;
  int          ready_percent = 50;
  int          jitter        = 0;
  int          period_num    = 25;
  int          period_den    = (BAND == 6) ? 8 : 4;
  real         noise_rms     = 20.0;
  real         primary_mhz   = (BAND == 6) ? -150.0 : -70.0;
  real         primary_rf    = (BAND == 6) ? 5955.0 : 5180.0;
  bit          check_data    = 1'b1;
  int unsigned seed          = (BAND == 6) ? 32'h6A09E667 : 32'hBB67AE85;

  // ===========================================================================
  // Cycle count and errors
  // ===========================================================================

  longint cycle  = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR %s @%0d: %s", NAME, cycle, text);
  endfunction

  // ===========================================================================
  // Packets
  // ===========================================================================

  // A packet is an L-STF of 160 samples at 20 MHz, that is 160 * DECIM
  // samples of the band, on the primary channel with a common crystal error.
  // Tracker runs cut it short after the estimate to save time.
  longint   packet_start  [$];
  real      packet_ppm    [$];
  real      packet_shift  [$];
  real      packet_level  [$];
  bit [1:0] packet_chains [$];

  longint stream_index = 0;

  function automatic void add_packet(longint start, real ppm, real shift_khz, real level, bit [1:0] chains = 2'b11);
    packet_start.push_back(start);
    packet_ppm.push_back(ppm);
    packet_shift.push_back(shift_khz);
    packet_level.push_back(level);
    packet_chains.push_back(chains);
  endfunction

  int packet_length = 160;

  function automatic longint packet_samples();
    return packet_length * DECIM;
  endfunction

  // Carrier offset seen on the primary channel (MHz)
  function automatic real carrier_offset_mhz(real ppm, real shift_khz);
    return ppm * 1.0e-6 * primary_rf + shift_khz * 1.0e-3;
  endfunction

  function automatic logic [23:0] corner_code(int corner);
    case (corner)
      0:       return {12'h7FF, 12'h7FF};
      1:       return {12'h800, 12'h800};
      2:       return {12'h800, 12'h7FF};
      3:       return {12'h7FF, 12'h800};
      4:       return {12'h000, 12'h7FF};
      5:       return {12'h7FF, 12'h000};
      6:       return {12'h000, 12'h800};
      default: return {12'h800, 12'h000};
    endcase
  endfunction

  function automatic logic [47:0] make_beat(longint index);
    real re [2];
    real im [2];
    real stf_re;
    real stf_im;
    real time_us;
    real angle;
    real level;

    if (content_mode == CONTENT_RANDOM) begin
      return {24'(xorshift(seed)), 24'(xorshift(seed))};
    end

    // Full-scale corners. The sequence steps by three more every 64 samples,
    // so at 1/512 turn per sample each corner meets every multiple of 45
    // degrees in turn.
    if (content_mode == CONTENT_CORNER) begin
      return {corner_code(int'((index + 3 * (index / 64) + 5) % 8)),
              corner_code(int'((index + 3 * (index / 64)) % 8))};
    end

    for (int chain = 0; chain < 2; chain++) begin
      re[chain] = noise_rms * gaussian(seed);
      im[chain] = noise_rms * gaussian(seed);
    end

    foreach (packet_start[p]) begin
      if (index >= packet_start[p] && index < packet_start[p] + packet_samples()) begin
        time_us = real'(index - packet_start[p]) / RATE_MHZ;
        stf_at(time_us, stf_re, stf_im);
        angle = 2.0 * PI * (primary_mhz + carrier_offset_mhz(packet_ppm[p], packet_shift[p]))
                * real'(index) / RATE_MHZ;
        level = packet_level[p];
        for (int chain = 0; chain < 2; chain++) begin
          if (!packet_chains[p][chain]) continue;
          re[chain] += level * (stf_re * $cos(angle + 0.9 * chain) - stf_im * $sin(angle + 0.9 * chain));
          im[chain] += level * (stf_re * $sin(angle + 0.9 * chain) + stf_im * $cos(angle + 0.9 * chain));
        end
      end
    end

    return {pack_sample(re[1], im[1]), pack_sample(re[0], im[0])};
  endfunction

  // Drop packets that ended before the given index
  function automatic void prune_packets();
    while (packet_start.size() > 0 && packet_start[0] + packet_samples() < stream_index) begin
      void'(packet_start.pop_front());
      void'(packet_ppm.pop_front());
      void'(packet_shift.pop_front());
      void'(packet_level.pop_front());
      void'(packet_chains.pop_front());
    end
  endfunction

  // ===========================================================================
  // Source
  // ===========================================================================

  // Beat k of a paced stream is due at anchor_cycle + floor((k - anchor_index)
  // * period_num / period_den), plus a random delay of up to jitter cycles.
  longint anchor_index = 0;
  longint anchor_cycle = 0;
  longint due_cycle    = 0;
  bit     beat_ready   = 1'b0;
  logic [47:0] beat_data = '0;

  longint accepted       = 0;
  longint accepted_total = 0;
  longint low_run        = 0;
  longint low_run_max    = 0;
  longint accept_cycle [65536];
  logic [47:0] history [65536];
  int          accepted_epoch [65536];
  int          epoch = 1;

  function automatic longint due_of(longint index);
    longint base;
    base = anchor_cycle + ((index - anchor_index) * period_num) / period_den;
    if (jitter > 0) begin
      base += longint'(xorshift(seed) % (jitter + 1));
    end
    return base;
  endfunction

  // Offer beat 'index' exactly at 'at', later beats at the nominal spacing
  function automatic void align(longint index, longint at);
    anchor_index = index;
    anchor_cycle = at;
    if (!beat_ready && index == stream_index) begin
      due_cycle = at;
    end
  endfunction

  function automatic void restart_schedule();
    anchor_index = stream_index;
    anchor_cycle = cycle + 1;
    due_cycle    = cycle + 1;
  endfunction

  initial begin
    in_tvalid = 1'b0;
    in_tdata  = '0;
    for (int i = 0; i < 65536; i++) begin
      accepted_epoch[i] = 0;
      history[i] = '0;
    end
  end

  always @(posedge clk) begin
    logic handshake;
    handshake = in_tvalid && in_tready;

    // acceptance
    if (handshake) begin
      if (core_in_reset) begin
        fail("input beat accepted while the core is in reset");
      end
      history[16'(accepted)]        = in_tdata;
      accepted_epoch[16'(accepted)] = epoch;
      accept_cycle[16'(accepted)]   = cycle;
      accepted++;
      accepted_total++;
      stream_index++;
      beat_ready = 1'b0;
      due_cycle  = due_of(stream_index);
    end

    // backpressure statistics
    if (in_tvalid && !in_tready) begin
      low_run++;
      if (low_run > low_run_max) begin
        low_run_max = low_run;
      end
    end else begin
      low_run = 0;
    end

    // tags restart with the core reset
    if (core_hold) begin
      accepted = 0;
    end

    // next beat
    if (!beat_ready) begin
      prune_packets();
      beat_data  = make_beat(stream_index);
      beat_ready = 1'b1;
    end

    case (offer_mode)
      OFFER_HELD:  in_tvalid <= 1'b1;
      OFFER_PACED: in_tvalid <= (cycle + 1 >= due_cycle);
      default:     in_tvalid <= 1'b0;
    endcase
    in_tdata <= beat_data;

    // An offered beat is never withdrawn, even when the stream is stopped
    if (in_tvalid && !in_tready) begin
      in_tvalid <= 1'b1;
    end
  end

  // ===========================================================================
  // Detection model
  // ===========================================================================

  // Accepted samples go through the detection model in tag order. Each
  // estimate it completes must show up as one est_detect pulse.
  mls_model::band_detect detect_model = new(DECIM);
  bit          detect_check    = 1'b0;
  logic [15:0] expected_angle [$];
  logic [15:0] last_angle      = '0;
  longint      detects         = 0;
  longint      model_estimates = 0;
  longint      detect_cycle    = 0;

  always @(posedge clk) begin
    logic [15:0] angle;
    if (core_hold) begin
      detect_model.reset();
      expected_angle.delete();
    end else begin
      if (in_tvalid && in_tready && detect_check) begin
        if (detect_model.step(in_tdata, angle)) begin
          expected_angle.push_back(angle);
          model_estimates++;
        end
      end
      if (est_detect) begin
        detects++;
        detect_cycle = cycle;
      end
    end
  end

  // Called by the tracker scoreboard at each est_detect, in the same edge
  function automatic logic [15:0] take_estimate();
    if (detect_check) begin
      if (expected_angle.size() == 0) begin
        fail("est_detect without an estimate of the model");
      end else begin
        last_angle = expected_angle.pop_front();
      end
    end
    return last_angle;
  endfunction

  // ===========================================================================
  // Ingress model
  // ===========================================================================

  // Samples enter the ring from the skid buffer at most one per PACE cycles.
  // The model moves each one in as early as the pacing allows, so it leads
  // the ring by at most one sample, which a write held in the ring's write
  // buffer can cost. The replay starts with the frequency load, in the cycle
  // before est_valid.
  int     skid_count     = 0;
  int     pace_count     = 0;
  bit     sample_pending = 1'b0;
  longint written        = 0;
  longint load_written   = 0;

  always @(posedge clk) begin
    bit pop;
    if (est_valid) begin
      load_written = written;
    end
    if (core_in_reset) begin
      skid_count     = 0;
      pace_count     = 0;
      sample_pending = 1'b0;
      written        = 0;
    end else begin
      if (sample_pending) begin
        written++;
      end
      pop            = (skid_count > 0) && (pace_count == 0);
      sample_pending = pop;
      skid_count     = skid_count + ((in_tvalid && in_tready) ? 1 : 0) - (pop ? 1 : 0);
      pace_count     = pop ? PACE - 1 : ((pace_count > 0) ? pace_count - 1 : 0);
    end
  end

  // While the output has been stalled recently the ring may refuse samples,
  // and the skid buffer bounds what has reached the ring instead.
  bit     check_restart = 1'b1;
  longint stall_cycle   = -100000;
  longint load_accepted = 0;

  always @(posedge clk) begin
    if (!out_tready) begin
      stall_cycle = cycle;
    end
    if (est_valid) begin
      load_accepted = accepted;
    end
  end

  // The restart tag must be the older of the oldest valid sample at the last
  // load and the oldest sample that has not left. Every sample fetched before
  // the replay leaves ahead of the restart beat, so the latter is the oldest
  // sample that the ring had not fetched.
  function automatic void check_restart_tag(logic [15:0] tag);
    longint low;
    longint high;
    longint earliest;
    earliest = (cycle - stall_cycle > 5000) ? load_written - 1 : load_accepted - 4;
    low  = (earliest > RING_SIZE) ? earliest - RING_SIZE : 0;
    high = (load_written > RING_SIZE) ? load_written - RING_SIZE : 0;
    if (restart_unsent < low) begin
      low = restart_unsent;
    end
    if (restart_unsent < high) begin
      high = restart_unsent;
    end
    if (check_restart && 16'(tag - 16'(low)) > 16'(high - low)) begin
      fail($sformatf("restart tag %0d, expected %0d to %0d (oldest valid sample or oldest not sent)", tag,
                     16'(low), 16'(high)));
    end
  endfunction

  // ===========================================================================
  // Sink
  // ===========================================================================

  initial begin
    out_tready = 1'b0;
  end

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH:   out_tready <= 1'b1;
      READY_RANDOM: out_tready <= (($urandom % 100) < ready_percent);
      default:      out_tready <= 1'b0;
    endcase
  end

  // ===========================================================================
  // Output protocol
  // ===========================================================================

  logic        held_valid   = 1'b0;
  logic [47:0] held_data    = '0;
  logic [15:0] held_tag     = '0;
  logic        held_restart = 1'b0;
  int          hold_quiet   = 0;

  // A core reset or an MBIST hold may drop a pending beat, so the hold rule
  // is suspended while core_hold is set and for a few cycles after.
  always @(posedge clk) begin
    if (core_hold) begin
      hold_quiet = 8;
    end else if (hold_quiet > 0) begin
      hold_quiet--;
    end

    if (held_valid && hold_quiet == 0 && started) begin
      if (!out_tvalid) begin
        fail("out_tvalid withdrawn before out_tready");
      end else if (out_tdata !== held_data || out_tag !== held_tag || out_restart !== held_restart) begin
        fail("output beat changed before out_tready");
      end
    end

    if (core_in_reset && out_tvalid && started) begin
      fail("out_tvalid high while the core is in reset");
    end

    held_valid   = out_tvalid && !out_tready && !core_in_reset;
    held_data    = out_tdata;
    held_tag     = out_tag;
    held_restart = out_restart;
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  // The NCO adds the frequency register to its phase as each sample passes
  // it, some cycles before the beat leaves the port, and a stalled output
  // makes that distance longer. The scoreboard therefore keeps a set of
  // candidate phases. After each beat every candidate is advanced by every
  // frequency word that was in the register at some edge the sample can
  // have passed the NCO at, and candidates that the next beat's data rule
  // out are dropped. Away from a frequency load the set is one phase.
  localparam int REACH      = 64;
  localparam int LOADS      = 16;
  localparam int CANDIDATES = 2048;

  longint beats            = 0;
  longint restarts         = 0;
  longint restarts_counted = 0;
  longint data_errors      = 0;
  longint tag_errors       = 0;
  longint expect_tag       = 0;
  bit     expect_valid     = 1'b0;
  longint last_cycle       = 0;
  longint last_lag         = 0;

  logic [23:0] freq_loaded = '0;
  logic [23:0] freq_base   = '0;
  longint      load_edge [LOADS];
  logic [23:0] load_freq [LOADS];
  int          load_count  = 0;

  logic [23:0] phases [$];
  bit          phase_lost  = 1'b0;
  bit          stall_count [8192];
  longint      stalled     = 0;

  // Replay bookkeeping. unsent is the oldest sample since the last core
  // reset that has not left yet, and restart_gap the last restart beat's
  // distance from it (above 0 when samples were skipped). lost counts the
  // skipped samples since time zero.
  longint unsent           = 0;
  longint lost             = 0;
  longint restart_unsent   = 0;
  longint restart_gap      = 0;
  longint restart_cycle    = 0;
  longint restart_tag      = 0;
  longint restart_log [$];
  longint since_restart    = 0;
  bit     catching_up      = 1'b0;
  longint catchup_cycles   = 0;
  longint catchup_max      = 0;
  longint catchups         = 0;
  longint live_lag_peak    = 0;
  longint live_lag_limit   = 64;

  initial begin
    phases.push_back('0);
    for (int i = 0; i < 8192; i++) begin
      stall_count[i] = 1'b0;
    end
    for (int i = 0; i < LOADS; i++) begin
      load_edge[i] = 0;
      load_freq[i] = '0;
    end
  end

  // Frequency register before clock edge 'at'
  function automatic logic [23:0] freq_before(longint at);
    logic [23:0] value;
    value = freq_base;
    for (int i = 0; i < load_count; i++) begin
      if (load_edge[i] < at) begin
        value = load_freq[i];
      end
    end
    return value;
  endfunction

  // Every word in the register at an edge from 'first' to 'last'
  function automatic void words_between(longint first, longint last, ref logic [23:0] words [$]);
    words.delete();
    words.push_back(freq_before(first));
    for (int i = 0; i < load_count; i++) begin
      if (load_edge[i] >= first && load_edge[i] < last && load_freq[i] != words[words.size() - 1]) begin
        words.push_back(load_freq[i]);
      end
    end
  endfunction

  function automatic void reset_phases();
    phases.delete();
    phases.push_back('0);
    phase_lost = 1'b0;
  endfunction

  // Cycles with out_tready low in the last 8,192, a bound on how long a
  // sample can have waited between the NCO and the port
  always @(posedge clk) begin
    stalled = stalled - (stall_count[cycle % 8192] ? 1 : 0) + (out_tready ? 0 : 1);
    stall_count[cycle % 8192] = !out_tready;
  end

  function automatic bit same_as_model(logic [47:0] input_beat, logic [47:0] output_beat,
                                       logic [23:0] at_phase);
    return mls_model::derotate_beat(input_beat, at_phase) == output_beat;
  endfunction

  function automatic longint lag_of(logic [15:0] tag);
    return longint'(16'(accepted - 1 - longint'(tag)));
  endfunction

  // Frequency loads; the register changed at the edge before est_valid is seen
  always @(posedge clk) begin
    if (core_hold) begin
      freq_loaded = '0;
      freq_base   = '0;
      load_count  = 0;
    end else if (est_valid) begin
      freq_loaded = est_cfo;
      if (load_count == LOADS) begin
        freq_base = load_freq[0];
        for (int i = 1; i < LOADS; i++) begin
          load_edge[i - 1] = load_edge[i];
          load_freq[i - 1] = load_freq[i];
        end
        load_count--;
      end
      load_edge[load_count] = cycle - 1;
      load_freq[load_count] = est_cfo;
      load_count++;
    end
  end

  // Output beats
  always @(posedge clk) begin
    logic [47:0] source;
    logic [23:0] kept [$];
    bit          verdict [logic [19:0]];
    bit          seen [logic [23:0]];
    logic [23:0] words [$];
    logic [23:0] next_phase;
    longint      lag;
    longint      index;

    if (core_hold) begin
      expect_valid = 1'b0;
      catching_up  = 1'b0;
      unsent       = 0;
      reset_phases();
      epoch++;
    end else if (out_tvalid && out_tready) begin

      // tag order
      if (!out_restart && expect_valid && out_tag != 16'(expect_tag)) begin
        tag_errors++;
        fail($sformatf("tag %0d where %0d was due", out_tag, 16'(expect_tag)));
      end else if (!out_restart && !expect_valid && out_tag != 16'd0) begin
        tag_errors++;
        fail($sformatf("first tag after reset is %0d", out_tag));
      end
      if (accepted_epoch[out_tag] != epoch || lag_of(out_tag) >= RING_SIZE + 64) begin
        tag_errors++;
        fail($sformatf("tag %0d was not accepted since the last core reset", out_tag));
      end
      expect_valid = 1'b1;
      expect_tag   = longint'(out_tag) + 1;
      source       = history[out_tag];
      lag          = cycle - accept_cycle[out_tag];

      // every accepted sample leaves at least once
      index = accepted - 1 - lag_of(out_tag);
      if (out_restart) begin
        restart_unsent = unsent;
        restart_gap    = index - unsent;
        if (index > unsent) begin
          tag_errors++;
          fail($sformatf("restart tag %0d skips tags %0d to %0d, which were accepted and never left", out_tag,
                         16'(unsent), 16'(index - 1)));
          lost   = lost + index - unsent;
          unsent = index;
        end
      end
      if (index == unsent) begin
        unsent++;
      end

      // replay start
      if (out_restart) begin
        check_restart_tag(out_tag);
        restarts++;
        restarts_counted++;
        restart_cycle = cycle;
        restart_tag   = out_tag;
        restart_log.push_back(out_tag);
        since_restart = 0;
        catching_up   = 1'b1;
        reset_phases();
      end
      if (!catching_up && lag > live_lag_peak) begin
        live_lag_peak = lag;
      end
      since_restart++;

      // data against the model
      if (!phase_lost) begin
        kept.delete();
        verdict.delete();
        if (phases.size() == 1) begin
          if (same_as_model(source, out_tdata, phases[0])) begin
            kept.push_back(phases[0]);
          end
        end else foreach (phases[k]) begin
          if (!verdict.exists(phases[k][23:4])) begin
            verdict[phases[k][23:4]] = same_as_model(source, out_tdata, phases[k]);
          end
          if (verdict[phases[k][23:4]]) begin
            kept.push_back(phases[k]);
          end
        end
        if (kept.size() == 0) begin
          if (check_data) begin
            data_errors++;
            fail($sformatf("tag %0d out %h from %h, model at phase %h gives %h", out_tag, out_tdata,
                           source, phases[0], mls_model::derotate_beat(source, phases[0])));
          end
          phase_lost = 1'b1;
        end else begin
          words_between(cycle - REACH - stalled, cycle, words);
          phases.delete();
          seen.delete();
          if (kept.size() == 1 && words.size() == 1) begin
            phases.push_back(kept[0] + words[0]);
          end else foreach (kept[k]) begin
            foreach (words[w]) begin
              next_phase = kept[k] + words[w];
              if (!seen.exists(next_phase)) begin
                phases.push_back(next_phase);
                seen[next_phase] = 1'b1;
              end
            end
          end

          // Zero samples rule out no phase. Dropping candidates could drop
          // the true one, so the data check stops with an error instead.
          if (phases.size() > CANDIDATES) begin
            fail($sformatf("tag %0d leaves %0d candidate NCO phases, more than the %0d followed", out_tag,
                           phases.size(), CANDIDATES));
            phase_lost = 1'b1;
          end
        end
      end

      beats++;
      last_cycle = cycle;
      last_lag   = lag;
    end else if (out_tready && !out_tvalid && catching_up && last_lag <= live_lag_limit + 2 * PACE) begin
      catching_up    = 1'b0;
      catchup_cycles = last_cycle - restart_cycle;
      catchups++;
      if (catchup_cycles > catchup_max) begin
        catchup_max = catchup_cycles;
      end
    end
  end

  // A replay has caught up at the last beat before the first cycle with
  // out_tready high and no beat offered, once that beat took no longer from
  // port to port than live beats did before the jump. The margin of two
  // pacing slots covers samples that waited in the skid buffer.
  function automatic void set_live_lag(longint margin);
    live_lag_limit = live_lag_peak + margin;
  endfunction

  function automatic void clear_live_lag();
    live_lag_peak = 0;
  endfunction

endmodule
