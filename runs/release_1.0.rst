===========
Release 1.0
===========

Release 1.0 of Balloch-MLS is the layout of run r22 (runs/r22_eco_signoff.rst): the routed
database of the clean run r20 of commit cff1749, with the net names of run r21 and the ECO round's
two threshold-voltage swaps, built and signed off as commit 499d66c in a clone beside the locked
limits. The tag ``v1.0`` stands on the commit that adds this record. The commits between
499d66c and the tag change no RTL, constraint, flow stage or sign-off configuration (``git diff
--stat 499d66c v1.0 -- rtl constraints flow signoff`` lists no file). They change the Makefile's
hand-off rules and the report collector, which do not touch the build, and the records and
documents.

r22 is not a run from a clean checkout. Its stages up to detailed routing were taken over from
r20, whose flow files up to the router equal those of 499d66c, and the names, extraction, ECO and
final stages ran on that database.

1 Verdicts
==========

The following table gives the two sign-off runs of the release, both on r22's build.

============================================  ==============  ====================================
Run                                           Time            Verdict
============================================  ==============  ====================================
``signoff run ... -j 12 --record``            09:00 to 10:10  SIGNOFF PASS, 28 checks passed
``signoff run ... --release -j 10``           10:11 to 11:14  SIGNOFF PASS, 29 checks passed
============================================  ==============  ====================================

Both ran on 2026-12-26. The release run's lines of the main checks and its verdict::

    PASS  electrical   25 of 25 items passed, 1675 s
    PASS  gatesim      22 of 22 items passed, 1690 s
    PASS  slack        78 of 78 items passed, 1691 s
    PASS  routing      6 of 6 items passed, 3767 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS balloch_mls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's record check compared its figures with ``runs/signoff.csv``, which r22's
sign-off had rewritten with no change, and the pending list held no row of sign-off's keys.

2 Timing and IR drop
====================

Sign-off timed every mode at each corner with the extraction of the final layout. The worst
setup and hold slack of each mode and corner are given in the following table, in ps.

=========  ===============  ===============  ===============
Mode       SS setup/hold    TT setup/hold    FF setup/hold
=========  ===============  ===============  ===============
func       +2.4 / +16.5     +135.2 / +12.4   +209.0 / +4.9
shift      +567.5 / +16.5   +691.7 / +12.4   +762.0 / +4.9
capture    +2.4 / +16.5     +135.2 / +12.4   +209.0 / +4.9
mbist      +15.2 / +16.5    +146.8 / +12.4   +220.1 / +4.9
=========  ===============  ===============  ===============

The sign-off items of the worst paths in mode func::

    slack setup/func/SS pass 0.002382 ns (at least 0), in6_tvalid to u_band6.skid_ready$_SDFF_PN0_/D
    slack hold/func/FF pass 0.004926 ns (at least 0), u_band6.g_chain_rotate[1].u_derotator.scale_angle[3]$_DFF_P_/QN to u_band6.u_mbist.g_macro[3].g_slice[1].slice[5]$_SDFF_PP1_/SI
    electrical slew/func/SS pass 0 pins over; worst output2890/A 0.3113 ns (at most 0.32)
    clocks slew/func/TT pass 46.892 ps (at most 60), u_tap.dr[201]$_DFF_P_/CLK; 0 of 25453 pins over
    clocks port_skew/func/SS/clk pass 0.020677 ns (at most 0.05), u_band6.u_band_out.skid_beat[26]$_DFFE_PP_/CLK at 0.4142, mean 0.3935; 0 of 596 port registers over

The static IR drop at the workload's power (87.7 mW at TT), with 100 source points a rail::

    VDD   pass  1.176 % (at most 2.4), 8.23 mV at clkbuf_leaf_5_clk (107.19, 45.09)
    VSS   pass  1.3779 % (at most 2.4), 9.65 mV at u_band6.u_ring.u_sram2_clkbuf (386.154, 68.58)

The full tables are in ``build/handoff/reports`` (``timing_summary.rpt``, ``ir.rpt``,
``clock_latency.rpt``, ``power.rpt``), written by ``make reports`` from the sign-off run.

3 Test on the final netlist
===========================

Sign-off's gate simulation ran the bench's ``mbist`` and ``mbist_fault`` runs on the final
netlist from four seeds each. On the clean macros every run read all eight macros passing, and the
bench compared the eight signatures with its reference model. With a stuck bit planted, the
macro's pass bit was clear::

    run.test=mbist.seed1.log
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

The project's scan-shift simulation shifted every one of the 24 chains of the final netlist at
100 MHz, and its damaged case failed::

    1125 shift cycles, register contents read in the last 64
    SCAN SHIFT PASS
    damage: serial input of u_band6.u_ring.g_entry[0].word[75]$_DFF_P_ tied low
    damage: chain 17 positions 200 and 900 swapped in the definitions
    SCAN SHIFT FAIL: 2 chains

4 Views
=======

``make handoff`` built every view from r22's final database (integration notes, section 9) and
read them back in the chip-level wrapper::

    abstract: PASS (status 0)
    func SS: compared 649 port checks, worst difference 41.097 ps, 5 timed on the wrapper only PASS (status 0)
    shift SS: compared 615 port checks, worst difference -91.887 ps, 40 timed on the wrapper only PASS (status 0)
    func FF: compared 649 port checks, worst difference 25.891 ps, 5 timed on the wrapper only PASS (status 0)
    handoff read-back: PASS
    chain table: 24 chains, 25451 registers, 2 latches, wrote build/handoff/scan_chains.rpt
    chain table refused the damaged definitions, as it must

The damaged cases of the read-back and of the mode power failed on r22's views, as they must
(``make handoff-case mode-power-case``)::

    read-back failed on tests/cases/handoff_liberty_shifted_arc.sed, as it must
    read-back failed on tests/cases/handoff_lef_removed_pin.sed, as it must
    mode power stopped on the net without parasitics, as it must

The views are the GDS, the abstract, the Liberty models at SS, TT and FF, the routed and the
simulation netlists, the SPEF of each corner, the SDC of each mode and corner, the chain table,
the reports and the power of the test modes (shift 22.7 mW, capture 212.6 mW, mbist 63.6 mW at
TT, vectorless). None is committed. ``make handoff`` ran in a second clone of 499d66c whose build
folder links r22's final files. Its power step was run as ``make mode-power``, because the
hand-off rule of 499d66c left it out (fixed in commit 790030f), and the reports were collected again
after the collector's fix to the clock table.

5 Failed or unchecked
=====================

- r22 is not a run from a clean checkout (see above). A clean ``make signoff`` of the tagged
  commit has not been run; it takes about 6 h 10 min with the ECO's extraction.
- The ECO's placement and routing steps, for a miss that a swap cannot fix, have never run to the
  end of a detailed route.
- The margins are small: setup +2.4 ps at SS, hold +4.9 ps at FF, data slew 311.3 of 320 ps.
- The block has 117,835 cells after synthesis against about 48,000 planned, listed in
  ``signoff/pending``, and the router peaked at 43.1 GB of the machine's 47.2 GB.
- The SRAM has a typical view only; its timing at SS and FF, its power and the IR drop are
  estimates (integration notes, section 8). No dynamic IR drop was analysed.
