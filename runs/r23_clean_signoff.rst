==================================================================
r23 Clean make signoff, from an empty build to SIGNOFF PASS
==================================================================

Run r23 is ``make signoff`` on a fresh clone of the project beside the locked limits, with an
empty build folder and an empty home folder, in two invocations of the same command line:
``env -i HOME=<empty> PATH=... PYTHON_EXE=... FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp make ...``.
The first, ``make grt`` of commit 71f92a1, ran from 11:40 to 12:23 on 2026-12-26 and stopped at
global route by design (section "r23 up to global route" of runs/r22_eco_signoff.rst). The
second, ``make signoff`` at 14:27 on the same day, ran in the same folder after a fast-forward of
the clone to commit 0db1242, whose changes from 71f92a1 are in the README and under runs/ only,
so that no stage up to global route ran again. It went on from the detailed route to the end of
the suite. The clone stood beside the locked limits, so sign-off compared them. The machine has
no swap space.

r23 is the clean run of the flow that r22 signed off: its stages from synthesis to the GDS ran
from committed files alone, with the names stage, the project's extraction for the ECO round and
the ECO in the chain.

Flow
====

==========================  ==========  ===================================================
Stage                       Time        Note
==========================  ==========  ===================================================
synthesis                   299 s       117,843 cells, the eight macros included
placement                   919 s
clock tree                  664 s
global route                480 s       no overflow, 139,247 cells
detailed route              8,094 s     0 violations, 12 threads, peak 43,132 MB
names                       24 s        573 nets renamed
extraction for the ECO      114 s       ``flow/route_spef.tcl``, 112 s by its own count
ECO                         186 s       2 drivers swapped, nothing placed or routed
final and GDS               35 s        the GDS written in 30 s
==========================  ==========  ===================================================

The times from names on are those between the databases' file times. The router's passes ended
at 30,935, 3,602, 2,028, 54, 6, 3, 3 and 0 violations, the same as in run r20, and took 31, 51, 26 and 14 minutes for the first four (r20: 68, 62, 25 and 5, with
trials beside it). It left 603,623 um of wire and 1,258,182 vias. Beside the router ran, with
their out-of-memory score raised, two scratch checks of the ECO's route (runs/r22_eco_signoff.rst,
section "The router's own check"): a check of the whole die that was stopped at 16:30 when it
had reached 39 GB and the machine's free memory had fallen to about 2 GB, in the router's third
pass, and the ECO's steps up to its detailed route on 4 threads (5.8 GB) from 16:31 to 16:45.

``7_route.odb``, ``6_final.def`` and ``6_final.v`` are byte-identical to r22's. ``6_final.gds``
differs from r22's in the date of its header. The global-route database was already identical to
r20's.

Sign-off
========

``signoff run signoff/balloch_mls.toml -j 12 --record`` ran from 16:48 to 18:02 beside the
project's own checks and, from 16:53 to 17:07, beside the router's checker on two strips of r22's
database (up to 16 GB, out-of-memory score raised), and ended::

    SIGNOFF PASS balloch_mls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The 19 figures it wrote equal those in ``runs/signoff.csv``, which the run left unchanged, and
every figure of its report equals r22's but one: the mutants check now reads 19 of 20 control
mutants caught (95.0%) by the design's own bench, against 18 of 20 in r22, since the bench's
``mbist`` run has read the signatures across a core reset from commit 9b9b460 on. Its report names
two survivors, 0 and 108, which the specification argues in section 20.4.

=====================  ===================================
Figure                 r23 (equal to r22)
=====================  ===================================
Setup, SS              +2.4 ps (``in6_tvalid`` to ``u_band6.skid_ready``)
Setup, TT / FF         +135.2 / +209.0 ps
Hold, SS / TT / FF     +16.5 / +12.4 / +4.9 ps
Worst data slew        311.3 ps at SS (limit 320 ps)
Port skew, clk         20.7 ps SS, 21.8 TT, 25.3 FF
Clock slew at TT       46.9 ps
IR drop, worst rail    1.38% (VSS), VDD 1.18%
Power, peak window     87.7 mW
Cells placed           139,247
Wire                   603,624 um
=====================  ===================================

Own checks
==========

The suite ended ``8 passed, 0 failed`` at 18:06. Its lines::

    SCAN SHIFT PASS                                                  (make scan-shift)
    scan-shift simulation failed on the damaged chains, as it must   (make scan-shift-case)
    floorplan check: passed                                          (make check-final)
    four-state: every scenario passed on build/balloch_mls/1_synth.v (make four-state)
    four-state check failed on the damaged RTL, as it must           (make four-state-case)

The clock report (``make clocks``) has the rows of r22's, ``clk`` from 336.8 to 414.2 ps at SS
and 215.4 to 279.2 ps at FF over 24,829 sinks, but in another order: the report wrote its branch
and gate rows in the order in which the timer gave the sinks, which changed from run to run.
Commit 49cc4e5 sorts them, so that two runs of one layout write the same report; it changes no
figure.

What r23 does not cover
=======================

- ``make handoff`` and the release run did not run on r23's build. They ran on r22's, whose
  final DEF and netlist r23 reproduces.
- The ECO's placement and routing steps did not run: the ECO found no hold endpoint under its
  3 ps margin and met the slew limit by the swap.
- Setup at SS is met by 2.4 ps and hold at FF by 4.9 ps, as in r22. The router peaked at
  43.1 GB of the machine's 47.2 GB.
