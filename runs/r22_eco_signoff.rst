===================================================================
r22 The ECO round in the chain, and a threshold-voltage swap
===================================================================

Run r21 failed sign-off on the data slew of four output port buffers at SS, the worst at
``output2890/A`` with 342.5 ps against 320 ps. The four are the buffers of ``est5_sfo[14]``,
``est6_sfo[14]``, ``est5_sfo[13]`` and ``est6_sfo[13]``. Synthesis merged the equal drift
registers of the two bands, so one INVx3_ASAP7_75t_L after the register drives a buffer at each
band's stretch of the south edge, 236 um apart, with 62 fF of wire.

Fix
===

The ECO round, until now outside the chain, sits between the router and the final views
(commit 9b49603). It times the routed database with sign-off's own extraction of it, and a driver
of a net over the slew limit is first swapped for the same cell of the faster threshold voltage.
The kit's LVT and SLVT views of a cell differ only in their implant layers, which the stage
compares shape by shape on the routing and cut layers before it swaps, so pins, wires and the
extraction stay as they are, and the timer's slew with sign-off's parasitics is the one that
sign-off will find. Only a miss that the swap leaves, or a hold or clock-leaf miss, brings the
stage's placement and routing steps, which did not run here.

The extraction that the ECO reads is made by ``signoff run --only parasitics`` on the routed
database. On ``7_route`` the SPEF reader dropped the nodes of the 573 nets that share an
instance's name (``STA-1652 ... pin clkdelay_461:12 not found``, over 1,000 lines), since it
takes such a node for a pin of the instance. The renaming of those nets therefore moved from the
final stage into a stage of its own (``flow/names.tcl``, ``7_named.odb``) ahead of the
extraction. The final stage keeps only the check that no net shares an instance's name. On
r21's ``7_route.odb`` that check stopped the stage, as it must
(``Error: final.tcl, 25 net port_tie_0 still shares its name with an instance``).

Run
===

r22 is a fresh clone beside the locked limits whose build folder is a copy of r21's. In it,
``make eco`` of commit 9b49603 ran the three new steps on r21's routed database, and then
``make signoff`` of commit 499d66c, which changes only ``signoff/pending``, took every stage up
to the ECO over by its stamp and ran the final stage, sign-off and the project's own checks,
with an empty home folder. r22 is therefore not a run from a clean checkout: its stages up to
detailed routing are those of run r20. A first start of the extraction was stopped after a
minute, because a manual extraction of ``7_route`` into the same folder was still running.

The following table gives the steps that ran.

==========================  ==========  ===================================================
Stage                       Time        Note
==========================  ==========  ===================================================
names                       19 s        573 nets renamed
extraction for the ECO      24 min      ``signoff run --only parasitics``, which also times
                                        every mode and corner
ECO                         242 s       2 drivers swapped, nothing placed or routed
final and GDS               66 s
==========================  ==========  ===================================================

The ECO's report::

    slew output2890/A 342.49 ps
    slew output2889/A 331.75 ps
    slew output2888/A 330.90 ps
    slew output2887/A 329.91 ps
    swap u_band5.est_sfo\[14\]: _108799_ INVx3_ASAP7_75t_L -> INVx3_ASAP7_75t_SL, worst load slew 311.3 ps, hold through it 123.9 ps
    swap u_band5.est_sfo\[13\]: _108798_ INVx3_ASAP7_75t_L -> INVx3_ASAP7_75t_SL, worst load slew 300.2 ps, hold through it 125.4 ps
    2 drivers swapped, 0 nets left for a buffer
    no miss needs a new cell: placement and wires are unchanged

r22's final DEF differs from r21's in these two lines only::

    <     - _108798_ INVx3_ASAP7_75t_L + PLACED ( 209574 1890 ) FS ;
    <     - _108799_ INVx3_ASAP7_75t_L + PLACED ( 210384 1620 ) N ;
    >     - _108798_ INVx3_ASAP7_75t_SL + PLACED ( 209574 1890 ) FS ;
    >     - _108799_ INVx3_ASAP7_75t_SL + PLACED ( 210384 1620 ) N ;

Sign-off
========

The suite ran ``signoff run signoff/balloch_mls.toml -j 12 --record`` from 09:00 to 10:10 on
2026-12-26. Every check passed::

    PASS  electrical   25 of 25 items passed, 1919 s
    PASS  slack        78 of 78 items passed, 1948 s
    PASS  clocks       44 of 44 items passed, 3147 s
    PASS  routing      6 of 6 items passed, 4164 s
    SIGNOFF PASS balloch_mls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record's 19 figures equal those of r21 in ``runs/signoff.csv``, which the run rewrote with
no change. The data slew at SS is now 311.3 ps at ``output2890/A``, and every other figure
equals r21's, as the layout differs only in the two cells' threshold voltage.

The following table compares r22 with r21. Each figure is sign-off's, in mode func at the
corner named.

=====================  ===================================  ===================================
Item                   r21                                  r22
=====================  ===================================  ===================================
Verdict                FAIL, electrical                     PASS, 28 checks
Data slew, worst       342.5 ps SS at output2890/A, 4 over  311.3 ps SS at output2890/A, none
                                                            over; 252.8 TT, 225.2 FF
Setup                  +2.4 ps SS, +135.2 TT, +209.0 FF     +2.4 ps SS, +135.2 TT, +209.0 FF
Hold                   +16.5 ps SS, +12.4 TT, +4.9 FF       +16.5 ps SS, +12.4 TT, +4.9 FF
Port skew, clk         20.7 ps SS, 21.8 TT, 25.3 FF         20.7 ps SS, 21.8 TT, 25.3 FF
Clock slew at TT       46.9 ps at u_tap.dr[201]             46.9 ps at u_tap.dr[201]
IR drop, worst rail    1.38% (VSS)                          1.38% (VSS), VDD 1.18%
Power, peak window     87.7 mW                              87.7 mW
Cells placed           139,247                              139,247
Wire                   603,624 um                           603,624 um
=====================  ===================================  ===================================

The worst setup path is still ``in6_tvalid`` to ``u_band6.skid_ready`` at SS, met by 2.4 ps.
In shift mode setup is +567.5 ps at SS, in mbist +15.2 ps; hold is +4.9 ps at FF in every mode.

Own checks
==========

The suite's own checks ran after sign-off, from 10:10 to 10:30, and the suite ended
``8 passed, 0 failed``. Their lines::

    SCAN SHIFT PASS                                                  (make scan-shift)
    SCAN SHIFT FAIL: 2 chains
    scan-shift simulation failed on the damaged chains, as it must   (make scan-shift-case)
    ok   port_registers             230 registers of 266 ports, 0 over 5.0 um from their pins
    floorplan check: passed                                          (make check-final)
    four-state: every scenario passed on build/balloch_mls/1_synth.v (make four-state)
    four-state check failed on the damaged RTL, as it must           (make four-state-case)

The clock report (``make clocks``) equals r21's: ``clk`` 336.8 to 414.2 ps at SS and 215.4 to
279.2 ps at FF over 24,829 sinks, ``tck`` up to 577.1 ps at SS at the falling-edge
``u_tap.tap_tdo``. The check of the final database still finds 177 ports without a port register
by its rule (sample inputs through their enable multiplexers, AXI inputs through logic), as in
r21, and it passes them.

Hand-off
========

``make handoff`` ran on r22's final database in a second clone of commit 499d66c whose build
folder links r22's final files, in two jobs of two threads at low priority beside the sign-off
run. The read-back passed in every mode and corner (``handoff read-back: PASS``; func at SS:
649 port checks, worst difference 41.1 ps against its allowance), and the chain table covers the
24 chains and refused its damaged definitions. That run found two faults of the Makefile and
scripts, fixed in commit 790030f, which changes no stage of the flow:

- ``make handoff`` did not make the power of the test modes, because the list of those reports
  was set below the rule that read it, where make saw it empty. ``make mode-power`` was run on
  its own (shift 22.7 mW, capture 212.6 mW, mbist 63.6 mW, as r21).
- ``make reports`` took, from the project's clock report, the last row of each clock instead of
  the first, since the report's branch and gate tables have rows of the same shape. The reports
  were collected again with the fix.

Open and unchecked
==================

- r22 is not a run from a clean checkout. Its stages up to detailed routing are those of the
  clean run r20 of commit cff1749, whose flow files equal those of 499d66c up to the router, and
  the ECO's placement and routing steps, which a larger miss would need, have still not run to
  the end of a detailed route.
- Setup at SS is met by 2.4 ps and hold at FF by 4.9 ps.
- The router peaked at 43.1 GB of the machine's 47.2 GB in r20.
- Synthesis still merges the equal drift registers of the two bands. The swap meets the limit
  with 8.7 ps of room, and a layout with longer nets there would need the ECO's buffer or one
  register per port.

r23 up to global route
======================

Run r23 is ``make grt`` of commit 71f92a1 on a fresh clone beside the locked limits, with empty
build and home folders, started at 11:40 on 2026-12-26 beside a ``.ci/run`` of the same flow.
It stopped at global route by design, as the detailed route would not have ended in the time
left. Its stitched netlist, scan chain definitions, clock-tree and global-route reports and
``6_grt.odb`` are byte-identical to r20's. Its synthesized netlist differs from r20's only in the
order of two equal assignments.

==================  ==============  ==============
Stage               r20             r23
==================  ==============  ==============
synthesis           385 s           299 s
placement           1,235 s         919 s
clock tree          1,366 s         664 s
global route        1,052 s         480 s
==================  ==============  ==============

r20's times include the trials that ran beside it. r23's detailed route and everything after it
ran later in the same folder, to SIGNOFF PASS (runs/r23_clean_signoff.rst).

ECO route trial
===============

To try the ECO's placement and routing steps, ``flow/eco.tcl`` of commit 4feb223 ran on r22's
``7_named.odb`` with the hold margin raised from 3 to 8 ps (ECO_HOLD_MARGIN_PS=8), in a scratch
folder, from 12:33 on 2026-12-26, with 12 router threads and nothing else running. It found 32
hold endpoints under 8 ps at FF, made the two swaps of r22, placed 32 delay buffers, removed 1,019
fill and decap cells around them and changed 32 routed nets. The detailed router's count stood
at 749 violations at its first progress line, 3 minutes into the first pass and before any batch
of its workers had ended, so the 749 were there before it routed anything. The first pass took
29 minutes and ended at 749, the second 30 minutes at 700, with a peak of 45,015 MB. The 700 were
331 metal-spacing violations on M1, 367 on M2 and 2 cut-spacing violations on V5. The run was
stopped at 13:47, in the third pass, and no database was written.

The router's own check
----------------------

Two scratch runs of the router's own checker (``drt::check_drc -box``, OpenROAD 26Q2) looked for
those violations on 2026-12-26, the first beside run r23's router and the second beside its
sign-off, both with their out-of-memory score raised.

- ``flow/eco.tcl`` of commit 0db1242, cut off before its detailed route, on r22's ``7_named.odb``
  with the same hold margin and parasitics as the trial: the same 32 buffers were placed, and the
  checker found no violation in a box 3 um either side and one row above and below each of them
  (847 s, 5.8 GB).
- r22's ``7_named.odb`` unchanged, which the router had left at 0 violations: the same 32 boxes
  held none. Two strips of 40 um by the full height, at x = 40 to 80 um and 160 to 200 um, held
  75 and 179 violations: 170 EOL keep-out, 45 metal spacing, 18 EOL spacing, 17 corner spacing
  and 4 minimum width, on M1 to M4. Every one of the 254 lies within 0.1 um of a multiple of
  3.99 um in x or in y, which is seven of the router's global-route cells (``GCELLGRID ... STEP
  570``); by chance about one in ten would. One is a metal-spacing violation between two shapes
  of the same net, ``_039831_`` on M2 at x = 47.08 um, y = 31.93 to 31.95 um, whose M3 segment
  crosses the line y = 31.92 um. The other strips were not checked: a check of the whole die at
  once was stopped after 5 minutes at 39 GB, and each strip took about 15 GB and 2.5 minutes.

So the ECO's placement added no violation that the checker sees, and the checker reports
violations along lines 3.99 um apart in a routed database that it has read back, in logic that the
ECO did not touch. Whether those are in the layout or come from how the checker cuts the die is
not settled: sign-off's DRC passed the same layout (r22), and the marker on ``_039831_`` lies
between shapes of one net. A third route of the ECO then ran to find where its violations lie (below).

ECO route, third attempt
------------------------

From 18:06 to 19:28 on 2026-12-26, with nothing else running, the database that the cut-off
``flow/eco.tcl`` above had written (32 buffers placed, the wires of their 32 nets destroyed, the
global route updated) was read in a new session and routed by ``detailed_route`` with the
violations written after each pass (``-drc_report_iter_step 1``, two passes, 12 threads,
jemalloc). Read from the file, the router first computed pin access for every instance, and its
count stood at 0 until its first batch of workers ended. The passes ended at 749 and 700
violations, the same counts as the trial, in 32 and 41 minutes, with a peak of 41,980 MB; the
router then stopped on the same pin without an access point (DRT-1231,
``u_band5.g_chain_detect[1].u_ddc.g_stage[1].u_halfband.odd_q[22]$_DFF_P_/SE``) and the run was
stopped in its retry. The 700 after the second pass, sorted by a scratch script:

- 698 are metal spacing on M1 (331) and M2 (367), and 2 are cut spacing on V5 on the ECO's net
  ``eco_hold_net_17034``.
- 683 name a clock net among their sources, most often the root net of a gated clock's tree
  (``clknet_0_...``, up to 12 on one net) next to VDD, VSS or a signal net at a clock cell's
  pins; the other 15 name the tck delay chain, ``tck``, ``tck_regs`` and four ``net28xx`` nets.
- 13 lie within 5 um of a new buffer, and 80 on the 3.99 um lines above.
- 93 lie in the two strips checked above, and none of them is among the 254 violations that the
  checker finds there in the unchanged database.

So the trial's and this run's violations are not those the checker finds in the unchanged
database, and not at the new buffers: they lie at the pins of the clock trees' nets, which the
router reroutes here although the ECO did not touch them. The database holds 336 nets with the
tree builder's non-default rules (``CTS_NDR_0`` to ``CTS_NDR_157``), and sign-off holds such nets
to the LEF's spacing, not to their rule's; whether those rules are the cause is not settled.
This is the third attempt at the ECO's route (after run r14 and the trial above), and it is still
open, at 700 violations after two passes.

ECO route, the cause
--------------------

The cause was found on 2026-12-26 by reading the router's source and the database, then tried
with one route.

- The tree builder's rules ``CTS_NDR_0`` to ``CTS_NDR_157`` give the kit's widths (18, 18, 18,
  24, 24 and 32 nm on M1 to M6) and twice its spacing (36, 36, 36, 48, 48 and 64 nm).
- In r23's ``7_named.odb`` the 336 routed nets that carry such a rule have 11,845 wire paths.
  7,432 name the rule, and 4,413 do not. Of those 4,413, 1,410 start on M1 and 2,698 on M2, the
  layers of the cells' pins: these are the router's tapers, the segments at a pin that it draws
  at the default rule.
- The router's database reader, as the tool library's copy of the OpenROAD source has it
  (``io::Parser::updateNetRouting``), passes over a path's rule, gives every segment the layer's
  width and marks none as a taper. Read back, every segment of such a net is held to the rule's
  spacing, the tapers included. The violations of the third attempt are such tapers: the gap of
  the first in its report, between ``VDD`` and a gated clock's root net on M2, is 27 nm, more
  than the kit's 18 nm and less than the rule's 36 nm.
- When a database holds routed nets, the router's first pass runs in its incremental mode and
  leaves every net that has a wire as it is (``FlexDR::main`` and ``FlexDRWorker::canRipup`` in
  the same source). The later passes reroute the nets next to a violation; in the third attempt
  the second pass removed 49 of the 749.

So the third attempt's reading above, that the router rerouted the clock nets, was wrong: it
read their wires back with a stricter spacing than they had been drawn to, found the violations
before it had changed them, and removed few of them in its second pass. Why the second pass
removed so few was not looked into.

From 21:13 to 21:52 on 2026-12-26, with nothing else running, the third attempt's database was
routed again in a scratch session that first took the rule off the 336 nets that kept their
wires (no other net had one) and put it back before writing the database (12 threads,
jemalloc, every pass). The passes ended at 51, 2, 2 and 0 violations. The first two took 17.7
and 18.6 minutes and the whole route 36.7 minutes, with a peak of 41,932 MB. The 51 after the
first pass had the same layers and kinds as the non-M1/M2 part of the third attempt's 749 (13
shorts on M6, 6 on M2, 5 on M3, cut spacing on V3, V5 and V6, and a few EOL, recheck and
spacing violations). The router did not stop on a pin without an access point this time.
``flow/eco.tcl`` does the same from commit 9cf41b0 on, and gives a net its rule back before it
destroys that net's wire after a DRT-1231 stop, so that the router draws it afresh with the
rule. The stage's run is r24 (runs/r24_eco_signoff.rst).
