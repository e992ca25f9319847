==========================================================================
r10 Denser supply mesh, shift-mode hold in the flow, smaller clock leaves
==========================================================================

Run r10 is ``make signoff`` (``scripts/ci.sh signoff``) on a fresh clone of commit 18a3e7f ("Denser
M8/M9 mesh, shift-mode hold in the flow, smaller clock leaf clusters") with an empty build folder,
on this machine, started at 11:25. It is the first ``make signoff`` from a clean checkout. The RTL
is that of the freeze. Each change answers one class of miss of the r09 sign-off run
(runs/r09_routed.rst):

=============================  ===============================================  ===========================================
r09 miss                       Cause                                            Change in r10
=============================  ===============================================  ===========================================
IR drop VDD 3.30%, VSS 3.47%   M8/M9 mesh of 1.6 um pairs every 25 um; in       M8/M9 straps of 1.8 um, VDD and VSS
(limit 2.4%)                   sign-off's model M7 to M9 have M5's sheet        alternating every 3.125 um; M7 straps every
                               resistance (0.40 ohm a square)                   12.5 um per net; two own-net M9 straps and
                                                                                ten source points under each bump's pad
hold, shift, FF: -37.8 ps on   clk into tck paths (MBIST signatures into the    the flow's constraints keep the hold checks
199 endpoints                  TAP's data register), timed only in shift mode   of the clk and tck crossings
hold, func, FF: -5.3 ps on     the flow's estimate read them as met             input minimum delay 20 ps below zero in the
20 endpoints                                                                    flow; hold margin 12 ps (was 8)
clock slew at TT 86.2 ps       one BUFx12 drove a gated leaf of 22 registers    leaf clusters of at most 16 registers
                               over 48 x 17 um                                  within 30 um
slew 322.1 ps against 320 ps   repair_design had no margin                      10% slew and capacitance margin
=============================  ===============================================  ===========================================

Stages
======

The figures are from the stage logs and reports of r10 in the flow's own sessions (slow corner
for setup, fast for hold, placement or global-route parasitics).

================================  ==========================================================
Stage                             Result
================================  ==========================================================
synthesis                         22,294 um2, unchanged from r09
supply grid                       189 s; the floorplan check holds all 100 source points of
                                  each rail on an M9 strap of its own net
placement                         125,696 cells, 19,412 um2, 55.7% of the core, 495 s
scan stitching                    24 chains of 1,060 to 1,061 registers, 2 lockup latches,
                                  47 s
clock tree and repair             13,574 hold buffers; after repair setup -53.5 ps and hold
                                  -81.3 ps in the flow's session, 767 s
global route and repair           no overflow, 19.96% of the resources; before repair setup
                                  -59.0 ps and hold -96.6 ps (``u_tap.dr[500]``, a clk into
                                  tck path that r09's flow did not time); after repair hold
                                  +11.2 ps with 8,068 more hold buffers on 3,593 endpoints
                                  (+2.2% area), and setup met on every endpoint but the
                                  scan-only ``scan_in[8]`` to ``u_tap.tap_tdo`` path
                                  (-159.4 ps, TNS the same); 5,815 s, of which about 90
                                  minutes in hold repair
detailed route                    killed by the kernel for memory in its second pass: pass 1
                                  ended with 32,296 violations (r09: 32,342) after 41
                                  minutes, and at 30% of pass 2 the router held 47.3 GB of
                                  the machine's 47 GB, 4,291 s into the stage (12 threads)
================================  ==========================================================

The setup miss of the flow's sessions is again the path from ``scan_in[8]`` through the TAP's scan
mux into ``u_tap.tap_tdo``, which the flow times at 1 GHz against clk because it leaves scan enable
free; the 20 ps input minimum delay put four hold buffers on it. Sign-off times it in shift mode at
the 10 ns shift period.

Global routing's repair took 97 minutes against 19 in r09, almost all of it in hold repair of the
new crossing checks and the input margin.

What stopped, and what follows
==============================

The detailed router's memory was 45.2 GB at the start of its second pass and 47.3 GB at 30% of
it, when the kernel ended it. r09 had peaked at 46.2 GB at the same thread count. The shape counts
that the router reports per layer are within 2% of r09's (M1 3,984,816 against 3,910,298), so
the denser mesh adds little to them; the 8,000 extra hold buffers of the flow's new hold checks
and margins are the larger change. The route stage now runs with 8 threads (``ROUTE_THREADS``),
which lowers the router's memory and lengthens its run.

After the failed flow step, ``scripts/ci.sh signoff`` went on: the full ``signoff run`` failed for
want of the final database (its bench, coverage and mutants passed), and ``make scan-shift``
started the whole route again, because it depends on the GDS. That second route was stopped by
hand. The suite now counts every step after a failed flow as failed without running it.

Nothing of r10 was signed off: there is no routed database, no extraction, no timing, power, IR,
DRC or LVS figure of r10. The r09 sign-off run (runs/r09_routed.rst) remains the latest, and its
misses stay listed in ``signoff/pending``. The global-route database of r10 (``6_grt.odb``) is the
input from which the route stage restarts.
