==================================================================
r26 Clean make signoff of the mended ring and MBIST crossing
==================================================================

Run r26 lays out the RTL with the two mends of the ring's replay start and of the MBIST request
crossing (specification, sections 8.5 and 15.2.3). It ran in a fresh clone beside the locked
limits, with an empty build folder and an empty home folder, from 10:02 on 2026-12-27, as
``env -i HOME=<empty> PATH=... PYTHON_EXE=... FLOW_HOME=/opt/orfs/flow make final`` and then
``make signoff`` in the same folder. The first invocation was of commit e0f894d, whose RTL,
constraints and flow up to the detailed route equal those of the landed commits. The ECO round
did not close as the flow stood, and its changes are described below. Each later invocation
moved the clone to the commit with the ECO change, so that only the ECO round and the final
stage ran again.

Flow
====

==========================  ==========  ===================================================
Stage                       Time        Note
==========================  ==========  ===================================================
synthesis                   180 s       118,167 cells flat, 119,717 by module
placement                   680 s       126,043 cells, 19,475 um2 of standard cells
clock tree                  426 s
global route                319 s       no overflow; hold +12.0 ps, clk setup +10.8 ps
detailed route              3,037 s     0 violations, 12 threads, peak 43,237 MB
names                       7 s
extraction for the ECO      38 s
ECO                         100 s       17 cells swapped, nothing placed or routed
final and GDS               12 s
==========================  ==========  ===================================================

The router's passes ended at 18,638, 2,295, 1,352, 45, 13, 10, 9, 9 and 0 violations, in 47
minutes against r23's 2 h 15 min. It left 610,188 um of wire and 1,265,915 vias. At global route
the flow's worst setup path was again the scan-only path from ``scan_in[8]`` to ``u_tap.tap_tdo``
(-371.6 ps under the flow's own clk-tck maximum delay, which sign-off's modes do not apply), and
the worst clk path had +10.8 ps, from ``u_band5.u_ring.head_copy`` to a derotator.

The ECO round
=============

The round found 40 hold endpoints under its 3 ps margin at FF, 14 of them under 0 ps, the worst
-3.4 ps at ``u_regs.sfo_ratio[35]``, launched by ``u_axi_slave.write_data[11]`` in ``aclk``. The
flow as it stood placed a hold buffer at each. Its detailed route stopped on::

    [ERROR DRT-1231] Pin u_band6.g_chain_detect\[1\].u_ddc.part_sum\[12\]$_DFF_P_/SE does not have access point

which the round answers by destroying the wire of that net (``net1703``, a scan-enable branch)
and routing again. The second attempt stopped the same way at another scan-enable pin
(``net2433``), and the third ended at 39 violations that every pass after the fourth left
unchanged: 21 shorts, 13 end-of-line keep-outs, 3 metal spacing and one cut short, on M2 to M4,
most between the new nets and wires already there, a few along the two rerouted scan-enable
nets. The stage failed after 2,636 s.

Two more attempts with fewer buffers (18, then 3) stopped on DRT-1231 at the same pin in their
first pass, far from any new cell, and were stopped by hand. The pin's net is not near the ECO's
edits, so the router's first pass reaches it on this layout whatever the edits are. The cause
inside the router was not found.

The round now meets hold misses in place. It swaps a cell of the short path for its LVT twin,
which has the same footprint and the same shapes on every routing and cut layer: first the data
cells from the endpoint back, kept while every path through them keeps 20 ps of setup slack
under the mission clocks, then the leaf buffer of the launching clock, kept only where the
endpoint gains, no pin of the leaf's registers falls below the hold margin or the setup bound
unless it gains, and the leaf's slew stays within 57 ps at SS. Endpoints still under 0 ps get a
buffer as before (``ECO_HOLD_BUFFER_PS``). With swaps alone, no endpoint was left under 0 ps.

The first sign-off of that layout ended::

    FAIL  slack        74 of 78 items passed, 827 s
    SIGNOFF FAIL balloch_mls (not signed off): 27 passed; failed: slack; ...

on a hold miss of -0.2 ps at SS in every mode, from ``u_band5.g_chain_detect[1].u_detector.line_q[410]``
to the scan input of ``u_band5.g_chain_detect[0].u_ddc.g_stage[2].u_halfband.odd_i[126]``. The
round had collected its endpoints at FF only. It now collects them at SS and FF, and found 41,
one more; the launching leaf's swap moved that endpoint to +4.2 ps. The round swapped 17 cells
in all, 11 data buffers and gates and 6 clock leaves, and left 9 endpoints between 0 and 3 ps,
the worst +0.1 ps at ``u_band5.skid_tail`` (scan input).

During the first sign-off, a ``make picture`` from another checkout was pointed at this build
folder. Its stage stamps named the files by another path, so it and the suite's next step
rebuilt the stages from scan insertion to global route in this folder between 13:11 and 13:41
and began two detailed routes, which were stopped. The sign-off read the final files of 13:08,
which neither touched. Every rebuilt database came out at its former size, which the flow's
repeatability at a fixed thread count leads one to expect, but no byte comparison with the
originals was possible, since they were overwritten. The stamps were left with their own paths
and the outputs up to the detailed route were touched in order, so the route was not rerun. The
suite of that invocation was stopped after its scan-shift steps; the later invocation ran every
step again.

Sign-off
========

``signoff run signoff/balloch_mls.toml -j 12 --record`` on the final layout ran from 13:49 to
14:16 beside the project's own checks, with nothing else on the machine, and ended::

    PASS  slack        78 of 78 items passed, 707 s
    PASS  routing      6 of 6 items passed, 1618 s
    SIGNOFF PASS balloch_mls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       19 figures were written to runs/signoff.csv, not compared

It wrote its 19 figures into ``runs/signoff.csv``. The bench's 12 runs passed, ``replay_stall``
among them, and so did the unit benches, ``mls_mbist_cross_tb`` among them. Coverage is 100% of
1,717 lines and 851 branches. The mutant check caught 29 of 30 mutants and 18 of 20 in control
logic. The survivors are the half-band accumulator bit and the detector's ``step == LAST_STEP``
of specification section 20.4, and mutant 94, in which ``mbist_start`` is inverted as the
condition around ``if (!done_sync)`` in the logic of the TAP's new ``mbist_request``, so that the
request is never cleared after a run. After r26, commit cc8de8f added to the bench's ``mbist``
run a second shift of 0b11 during a run, which must not restart it, and commit f322342 a shift of
0b11 right after a completed run, which must launch a second run (interface, section 6.2). The
first did not catch the mutant; the second does. ``signoff run --only
lock,design,bench,coverage,mutants`` of f322342 passed all five groups, with 29 of 30 mutants and
19 of 20 in control logic caught, the survivors being the two of section 20.4. The full sign-off
was not run again for these bench changes, which touch no file of the layout.

=====================  ===================================  ===================================
Figure                 r26                                  r23
=====================  ===================================  ===================================
Setup, SS              +39.3 ps (detector ``corr_im`` to    +2.4 ps (``in6_tvalid`` to
                       ``corr_q``)                          ``u_band6.skid_ready``)
Setup, TT / FF         +183.9 / +251.0 ps                   +135.2 / +209.0 ps
Hold, SS / TT / FF     +3.5 / +4.0 / +0.1 ps                +16.5 / +12.4 / +4.9 ps
Worst data slew        292.5 ps at SS (limit 320 ps)        311.3 ps
Port skew, clk         17.9 ps SS, 20.5 TT, 22.7 FF         20.7 ps SS, 21.8 TT, 25.3 FF
Clock slew at TT       32.1 ps                              46.9 ps
IR drop, worst rail    1.30% (VSS), VDD 1.10%               1.38% (VSS)
Power, peak window     88.5 mW                              87.7 mW
Cells after synthesis  118,159                              117,835
Cells placed           140,593                              139,247
Wire                   610,189 um                           603,624 um
=====================  ===================================  ===================================

The worst hold path at every corner is the scan input of ``u_band5.skid_tail`` from
``u_band5.g_chain_detect[1].u_detector.line_i[279]``, the endpoint whose launching leaf the ECO
swapped to reach +0.1 ps; the round's own figure for it was +0.1 ps at FF.

Own checks
==========

The suite of the last invocation ended ``8 passed, 0 failed``. Its lines::

    SCAN SHIFT PASS                                                  (make scan-shift)
    scan-shift simulation failed on the damaged chains, as it must   (make scan-shift-case)
    floorplan check: passed                                          (make check-final)
    four-state: every scenario passed on build/balloch_mls/1_synth.v (make four-state)
    four-state check failed on the damaged RTL, as it must           (make four-state-case)

The floorplan check holds 24 chains of 1,062 registers within 0.07% and 230 port registers within
2.67 um of their pins. The clock report (``make clocks``) gives ``clk`` from 350.9 to 443.1 ps
at SS over 24,871 sinks, and ``aclk`` from 386.7 to 402.5 ps.

What r26 does not cover
=======================

- ``make handoff`` and the release run were not run on r26's layout. The hand-off views and the
  integration notes' figures are those of r22.
- The ECO's buffer, placement and route steps did not close on this layout and did not run in
  the signed-off chain. DRT-1231 on a pin that no edit touches is not explained.
- Hold at FF and SS rests on swaps whose margin the ECO judged with sign-off's extraction. Nine
  endpoints are left between 0 and 3 ps.
