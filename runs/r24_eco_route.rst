==================================================================
r24 and r25 The ECO round with new cells, to a routed database
==================================================================

Runs r24 and r25 are ``make signoff ECO_HOLD_MARGIN_PS=8`` on a fresh clone of the project
beside the locked limits, in a copy of run r23's build folder and with an empty home folder:
``env -i HOME=<empty> PATH=... PYTHON_EXE=... FLOW_HOME=/opt/orfs/flow make signoff
ECO_HOLD_MARGIN_PS=8``. Every stage up to the extraction for the ECO is r23's, unchanged, since
their inputs' content is the same; the ECO round ran again because its scripts and its hold margin
changed. The margin of 8 ps, against the flow's 3, makes the round find 32 hold endpoints under it
at FF on r23's layout (worst +4.9 ps in sign-off), so that its placement, routing and fill steps
run. Nothing else ran on the machine during the detailed routes. The machine has no swap space.

The ECO's edits
===============

Both runs made the same edits, as r22's trial and the third attempt had (runs/r22_eco_signoff.rst):
32 hold endpoints under 8 ps at the fast corner in shift mode's constraints, the two driver swaps
of r22, 32 BUFx2 delay buffers at the endpoints (11 at SRAM write-data pins, 12 at register D pins
and 9 at scan inputs), 1,019 fill and decap cells removed around them, and the wires of 32 routed nets
destroyed. In r23's sign-off the 32 endpoints had at least 162.9 ps of setup slack at SS in every
mode (read from sign-off's timing tables); the round itself does not time setup.

r24: one session
================

Commit 9cf41b0, started at 21:56 on 2026-12-26. The round ran in one OpenROAD session, with the
clock trees' non-default rules taken off the 336 routed nets that kept their wires while the
router ran (runs/r22_eco_signoff.rst, section "ECO route, the cause"). The router's passes ended
at 51, 2, 2 and 0 violations in 33.8 minutes, with a peak of 44,804 MB, against 41,932 MB for the
same route in a session that had only read the database.

The fill of the cleared areas that followed never ended. After 30 minutes a debugger showed the
session in ``dbInst::create`` for the filler ``eco_fill_2348``, looping in the table of instance
names (``dbHashTable<_dbInst>::hasMember``), and two more samples a minute apart showed the same
call. The run was stopped at 23:18, and no database was written.

Scratch sessions then read the databases and added cells:

- On the routed database of the scratch route, the fill looped at the same filler,
  ``eco_fill_2348``, in a new session.
- On that database, 2,000 new cells left 19 existing instances, fillers of the route stage such as
  ``FILLER_118_1880``, that the block no longer found by name. Of 5,000 cells given a placement
  status one by one, the 2,000th was the last to be reported, and the session had not ended after
  60 s; 5,000 cells with a location and no status, or with neither, were made in under a second.
- On r23's unchanged ``7_named.odb``, 2,000 new cells lost no instance, with or without 1,019
  fillers destroyed before them in the same session, and also after the very 1,019 cells that the
  ECO removes had been destroyed and the database written and read back. 5,000 placed cells were
  made in under a second.
- Every instance and net of r23's databases, of the ECO's database before the route and of the
  routed one is found by name when they are read.
- The routed database written as DEF and read into a new database took 5,000 placed fillers and
  lost no instance.

So some edit of the round, not the removal of the fill, leaves OpenROAD's table of instance names
in a state where new cells break it. Which edit does was not found. ``flow/eco_fill.tcl`` reads the
routed layout from DEF since commit f265be8, and the route and the fill run in sessions of their
own since commit b63e2db.

r25: three sessions
===================

Commit f265be8, started at 00:58 on 2026-12-27 in the same clone and build folder, after a first
start of commit b63e2db that stopped at once on a fault of the Makefile rule (fixed in commit
84087f5) and a second, of 84087f5, that was stopped in its route when a scratch test of the fill
script stopped on the script's reading of the cleared areas; the same test, with the reading
fixed, then found the fault of the fill above.

==========================  ==========  ===================================================
Step                        Time        Note
==========================  ==========  ===================================================
edits and placement         309 s       ``flow/eco.tcl``, the edits above
detailed route              2,365 s     ``flow/eco_route.tcl``; 51, 2, 2 and 0 violations,
                                        32.2 minutes by the router's count, peak 42,664 MB
fill                        42 s        ``flow/eco_fill.tcl``; 3,216 fillers in the 1,019
                                        cleared areas
final and GDS               37 s
==========================  ==========  ===================================================

The route left 604,125 um of wire and 1,258,456 vias, against 603,623 um and 1,258,182 vias in
r23. Its routed DEF is byte-identical to that of the scratch route of the same edits
(runs/r22_eco_signoff.rst, section "ECO route, the cause"), and the final DEF and netlist are
byte-identical to those that the committed fill and final stages made from that route in a
scratch folder before the run. In the ECO's DEF every path of the 336 clock nets with a
non-default rule is written as a taper (11,845 against r23's 4,413), since the router wrote them
while the rule was off; the rule's widths are the kit's, so the drawn wires are the same.

Sign-off
--------

``signoff run signoff/balloch_mls.toml -j 12 --record`` ran from 01:50 to about 02:50 beside the
suite's own checks, and ended::

    SIGNOFF PASS balloch_mls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The suite ended ``8 passed, 0 failed`` (scan shift and its damaged case, the final floorplan
check, four-state and its damaged case, sign-off, the clock report). The figures that differ from
r23's, read from the two runs' ``report.json``:

=====================  ======================  ======================
Figure                 r23                     r25
=====================  ======================  ======================
Setup, SS (worst)      +2.4 ps                 +1.0 ps
Setup, TT / FF         +135.2 / +209.0 ps      +135.8 / +209.4 ps
Hold, SS / TT / FF     +16.5 / +12.4 / +4.9    +16.7 / +12.8 / +5.6
Cells placed           139,247                 139,279
Wire                   603,624 um              604,125 um
Power, peak window     87.73 mW                87.73 mW
=====================  ======================  ======================

So the round placed, routed and filled its buffers to a layout that signs off, but at 8 ps it
raised the worst hold at FF by only 0.7 ps, since other endpoints than the 32 it saw under 8 ps
are at 5.6 ps in sign-off's timing, and the worst setup at SS fell by 1.4 ps. Which paths those
are was not read in this run. The flow keeps its hold margin of 3 ps, at which r23's layout needs
no new cell, so r25's layout is not the release's. ``--record`` rewrote runs/signoff.csv in r25's
clone; that file was not taken into the project, which keeps r23's figures.
