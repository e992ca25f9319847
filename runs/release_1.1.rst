===========
Release 1.1
===========

Release 1.1 of Balloch-MLS is the layout of run r26 (runs/r26_clean_signoff.rst): ``make final``
and ``make signoff`` of commit d0a03b0 from empty build and home folders, with the mended ring
replay and MBIST request crossing and the 17 threshold-voltage swaps of its ECO round. The tag
``v1.1`` stands on the commit that adds this record. Release 1.0 (runs/release_1.0.rst) stays
the record of r22's layout.

The release run and ``make handoff`` ran in a clone of commit 5c06441 whose build folder is r26's.
The commits between d0a03b0 and 5c06441 change no RTL, constraint, flow stage or sign-off
configuration. They add two checks to the bench's ``mbist`` run, cut down the Murphi model
``ring_messages``, correct the hand-off timing model (below) and change records and documents.

1 Verdicts
==========

The following table gives the sign-off runs of the release, all on r26's final layout and all on
2026-12-27.

============================================  ==============  =======  ====================================
Run                                           Time            Commit   Verdict
============================================  ==============  =======  ====================================
``signoff run ... -j 12 --record``            13:49 to 14:16  d0a03b0  SIGNOFF PASS, 28 checks passed
``signoff run ... --release -j 7``            15:55 to 16:27  1c4d9d5  SIGNOFF PASS, 29 checks passed
``signoff run ... --release -j 10``           16:52 to 17:19  5c06441  SIGNOFF PASS, 29 checks passed
============================================  ==============  =======  ====================================

The first is r26's own sign-off, which wrote ``runs/signoff.csv``. The second release run is the
release's. Its lines of the main checks and its verdict::

    PASS  electrical   25 of 25 items passed, 634 s
    PASS  slack        78 of 78 items passed, 644 s
    PASS  gatesim      24 of 24 items passed, 882 s
    PASS  routing      6 of 6 items passed, 1636 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS balloch_mls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its bench carries the two ``mbist`` checks added after r26, and its mutant check caught 29 of 30
mutants and 19 of 20 in control logic. The survivors are the two of specification section 20.4.

2 Timing and IR drop
====================

The worst setup and hold slack of each mode and corner of the release run are given in the
following table, in ps.

=========  ===============  ===============  ===============
Mode       SS setup/hold    TT setup/hold    FF setup/hold
=========  ===============  ===============  ===============
func       +39.3 / +3.5     +183.9 / +4.0    +251.0 / +0.1
shift      +602.4 / +3.5    +715.8 / +4.0    +778.9 / +0.1
capture    +39.3 / +3.5     +183.9 / +4.0    +251.0 / +0.1
mbist      +39.3 / +3.5     +183.9 / +4.0    +255.7 / +0.1
=========  ===============  ===============  ===============

The items of the worst paths in mode func::

    slack setup/func/SS pass 0.039274 ns (at least 0), u_band5.g_chain_detect[0].u_detector.corr_im[14]$_SDFFE_PN0P_/QN to u_band5.g_chain_detect[0].u_detector.corr_q[20]$_SDFFE_PN0P_/D
    slack hold/func/FF pass 9.1e-05 ns (at least 0), u_band5.g_chain_detect[1].u_detector.line_i[279]$_DFF_P_/QN to u_band5.skid_tail$_SDFFE_PN0P_/SI
    electrical slew/func/SS pass 0 pins over; worst output2944/A 0.2925 ns (at most 0.32)
    clocks slew/func/TT pass 32.138 ps (at most 60), u_tap.dr[19]$_DFF_P_/CLK; 0 of 25496 pins over
    clocks port_skew/func/SS/clk pass 0.017938 ns (at most 0.05), ... at 0.4344, mean 0.4165; 0 of 596 port registers over

The static IR drop at the workload's power (88.5 mW at TT), with 100 source points a rail::

    drop/VDD pass 1.0973 % (at most 2.4), 7.68 mV at clkbuf_3_1__f_u_band6.g_chain_rotate[0].u_derotator.iteration[12].stage_clock (447.228, 5.67)
    drop/VSS pass 1.2967 % (at most 2.4), 9.08 mV at clkbuf_leaf_221_clk_regs_group1 (331.398, 68.58)

The full tables are in ``build/handoff/reports``, written by ``make reports`` from r26's own
sign-off, whose figures the release run repeated.

3 Test on the final netlist
===========================

The release run's gate simulation ran the bench's ``mbist`` and ``mbist_fault`` runs on the final
netlist from four seeds each. On the clean macros every run read all eight macros passing, and
with a stuck bit planted the macro's pass bit was clear::

    run.test=mbist.seed1.log
      MBIST pass 11111111
      MBIST pass 11111111
      BENCH PASS
    run.test=mbist_fault,sram_stuck=u_band5.u_ring.u_sram2,sram_stuck_bit=17,sram_stuck_value=1.seed1.log
      fakeram_256x64: balloch_mls_tb.dut.u_u_band5.u_ring.u_sram2.u_macro bit 17 stuck at 1
      MBIST pass 10111111
      BENCH PASS
    run.test=mbist_fault,sram_stuck=u_band6.u_ring.u_sram1,sram_stuck_bit=5,sram_stuck_value=0.seed1.log
      fakeram_256x64: balloch_mls_tb.dut.u_u_band6.u_ring.u_sram1.u_macro bit 5 stuck at 0
      MBIST pass 11111101
      BENCH PASS

r26's own checks shifted every one of the 24 chains of the final netlist at 100 MHz::

    1127 shift cycles, register contents read in the last 64
    SCAN SHIFT PASS

4 Views
=======

The first ``make handoff`` on r26's database, of commit 1c4d9d5, failed its read-back in mode func
at SS::

    func SS: compared 649 port checks, worst difference 47.672 ps, 5 timed on the wrapper only FAIL: 1 port checks disagree (status 1)
      tap_tdo clock_to_output differs by -8.849 ps, 8.000 ps allowed

The clock-to-output arc of ``tap_tdo`` in the model was 723.3 ps before derating, against 714.8 ps
in the block with the same clock transition and load. Two errors of the model lay behind it.
``write_timing_model`` builds each output's load table by adding the driver's delay at each load
to the arrival that the constraints give, and that arrival already held the constraints' load
(10 fF on ``tap_tdo``, 4 fF on the other outputs), so every arc counted its load twice. Once the
load was left out, the outputs of ``clk`` read 11.2 ps early on the wrapper at SS, because the
model had been made with an ideal edge at the clock ports while the block's ports carry the
budgets' driver (69 ps rising on ``clk``). On r22's and r26's views the two errors had partly
cancelled. Commit 5c06441 makes the model from the constraints without ``set_load`` and gives
each input the transition that its driver gives it in the block in mode func, which
``flow/handoff_sdc.tcl`` now writes. The allowance of the read-back is unchanged.

The following table gives the largest clock-to-output difference of each clock in mode func at
SS, wrapper less block, in ps. A positive difference is optimistic.

================  ==============  ==================  ================
Clock             1c4d9d5         loads left out      5c06441
================  ==============  ==================  ================
``clk`` outputs   +5.9            +11.3               -3.0
``aclk`` outputs  not read        not read            -6.4
``tck``           -8.8            not read            +0.3
================  ==============  ==================  ================

The middle column is a trial on the SS view only. ``make handoff`` of 5c06441 then built every
view from r26's final database and read them back in the chip-level wrapper::

    abstract: PASS (status 0)
    func SS: compared 649 port checks, worst difference 41.696 ps, 5 timed on the wrapper only PASS (status 0)
    shift SS: compared 613 port checks, worst difference -166.598 ps, 42 timed on the wrapper only PASS (status 0)
    func TT: compared 649 port checks, worst difference 32.281 ps, 5 timed on the wrapper only PASS (status 0)
    func FF: compared 649 port checks, worst difference 26.914 ps, 5 timed on the wrapper only PASS (status 0)
    handoff read-back: PASS
    chain table: 24 chains, 25494 registers, 2 latches, wrote build/handoff/scan_chains.rpt
    chain table refused the damaged definitions, as it must

Every mode passed at every corner, at most 0.92 of the allowance. The damaged cases failed on
those views, as they must (``make handoff-case mode-power-case``)::

    read-back failed on tests/cases/handoff_liberty_shifted_arc.sed, as it must
    read-back failed on tests/cases/handoff_lef_removed_pin.sed, as it must
    mode power stopped on the net without parasitics, as it must

The views are the GDS, the abstract, the Liberty models at SS, TT and FF, the routed and the
simulation netlists, the SPEF of each corner, the SDC of each mode and corner, the chain table,
the reports and the power of the test modes (shift 22.9 mW, capture 214.6 mW, mbist 64.4 mW at
TT, vectorless). None is committed. The SPEF equals sign-off's but for its date line. The GDS,
the abstract, the netlists, the SPEF and the power of the test modes were made by the first
``make handoff`` and kept, since none of them reads the changed scripts.

5 Failed or unchecked
=====================

- Hold is met by +0.1 ps at FF, on the scan input of ``u_band5.skid_tail``, and the ECO round
  left nine endpoints between 0 and 3 ps. The round's buffer steps did not route on this layout
  (runs/r26_clean_signoff.rst).
- The ``aclk`` row of the table above was read only with the corrected model, and the middle
  column only at SS.
- The model's arcs hold for one transition at each input (integration notes, section 9.2).
- The block has 118,159 cells after synthesis against about 48,000 planned, listed in
  ``signoff/pending``, and the router peaked at 43.2 GB of the machine's 47.2 GB.
- The SRAM has a typical view only; its timing at SS and FF, its power and the IR drop are
  estimates (integration notes, section 8). No dynamic IR drop was analysed.
