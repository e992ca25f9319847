=====================================================================
r15 Clean make signoff with the hold repair of r13
=====================================================================

Run r15 is ``make signoff`` on a fresh clone of commit 149fb0d with an empty build folder and an
empty home folder, started at 12:11 on 2026-12-25 in one invocation:
``env -i HOME=<empty> PATH=... PYTHON_EXE=... FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp make signoff``.
Commit 149fb0d carries run r13's hold repair (the clock-tree stage repairs hold until every
endpoint meets its margin, and global route repairs hold on placement estimates of the nets that
it changes). The machine had no swap space. The stage trials and probe sessions of run r16 (4 threads
or fewer, about 4 GB each) ran beside the flow from placement to the first half of the router's
first pass, and again after its second pass, so not at the router's memory peaks at the ends of
those two passes.

Flow
====

==================  ==============  ======================================================
Stage               Time            Note
==================  ==============  ======================================================
synthesis           234 s           117,849 cells
scan to stitching   676 s           grid 170 s, placement 438 s
clock tree          623 s           18,391 hold buffers, hold +10.7 ps
global route        593 s           3,769 + 22 hold buffers, hold +12.0 ps, no overflow
detailed route      8,284 s         0 violations, 12 threads, peak 43,798 MB
final and GDS       40 s
==================  ==============  ======================================================

The flow reached the GDS at 15:05, 2 h 54 min after it started (r12: 5 h 11 min). Global route
took 10 minutes against r12's 1 h 43 min. Setup after global route was -102.3 ps on the scan-only
path from ``scan_in[8]`` to ``u_tap.tap_tdo``, which has +689.9 ps at SS in sign-off's shift
mode. The router's passes ended at 31,775, 3,911, 2,273, 39, 10, 7, 7 and 0
violations (r12: 32,296, 3,982, 2,375, 64, 7, 5, 5, 0). The route stage took 2 h 18 min, 7 min
of it pin access (r12: 2 h 51 min). The router's peak was 43,798 MB by its own report, in the
first two passes, as in r12. Sign-off read 643,968 um of wire and 1,307,715 vias on the routed
database (r12: 642,297 um).

Sign-off
========

The suite reached ``signoff run signoff/balloch_mls.toml -j 12 --record`` at 15:05 and finished it
at 15:58. The verdict was SIGNOFF FAIL: 24 checks passed, slack failed, and clocks and electrical
were open. Slack failed only on its pending row for hold, since hold passed in every mode and
corner and the row had nothing left to cover ("nothing fails under the pending row ... remove the
row"). The row is removed in the commit that adds this record. A second run of
``signoff run --only slack,clocks,electrical`` on the same layout with the new pending list is
recorded below.

=====================  ==========================================================
Item                   r15
=====================  ==========================================================
Setup                  +27.7 ps worst, SS (func, capture, mbist); +168.1 ps TT, +243.2 ps FF
Hold                   +2.0 ps worst, FF; +12.1 ps TT, +22.2 ps SS; met in every mode
Port skew, clk         35.7 ps at SS (at most 50), 34.3 ps at FF
Data slew              3 pins over 320 ps at SS, worst output2861/A 358.3 ps (listed)
Clock slew at TT       61 of 25,453 pins over 60 ps, worst 109.1 ps at u_tap.dr[25] (listed)
IR drop                VDD 1.31%, VSS 1.35% (at most 2.4%)
Power                  86.2 mW in the workload's peak window at TT
Routing, DRC, LVS      pass; 0 router violations, 0 deck violations on the windows run
=====================  ==========================================================

The worst hold endpoint at FF is ``u_band6.u_mbist.g_macro[2].captured[52]/SI``. r11's and r12's
-0.35 ps endpoint (``u_band6.u_ring.g_entry[0].word[110]/SI``) now has +22.2 ps at SS and
+12.1 ps at TT, where it is the worst. The three slew pins are the inputs of the port buffers of
``est5_cfo[1]`` (output2861), ``out6_tdata[27]`` (output3041) and ``out6_tdata[25]`` (output3039).

The second run, ``signoff run signoff/balloch_mls.toml -j 8 --only slack,clocks,electrical`` in
the same folder with the new pending list (45 minutes), ended SIGNOFF PARTIAL: slack passed all
78 items, and clocks and electrical were open on their listed rows with the figures above. A full
run with the new list was not made.

Own checks
==========

All six own-check targets ran in the same invocation after sign-off.

=====================  ======  ===================================================
Own check              Result  Note
=====================  ======  ===================================================
scan-shift             pass    24 chains of 1,060 registers
scan-shift-case        pass    2 damaged chains fail
check-final            pass    60.9% utilization, SLVT 7.6%, chains and lockups
clocks                 pass    clk skew 139.7 ps at SS, 114.7 ps at FF
four-state             fail    out5_tag unknown in the synthesized netlist (listed)
four-state-case        pass    the damaged RTL fails
=====================  ======  ===================================================

The clock report gives, at SS, clk 297.8 to 437.5 ps over 24,837 sinks, aclk 168.4 to 170.9 ps
and tck 321.6 to 406.6 ps (skew 85.0 ps, r12: 96.8 ps). The suite ended at 16:14 with "6 passed,
2 failed", the two being the sign-off step, whose verdict was not SIGNOFF PASS, and four-state, and
``make signoff`` stopped with an error for that.

What the run shows
==================

``make signoff`` ran to its end from a clean checkout in one invocation, in 4 h 3 min on this
machine: 2 h 54 min to the GDS, 53 minutes for sign-off and 16 for the own checks. r13's change to
hold repair held on the routed layout: the hold miss of r11 and r12 is gone, with 2.0 ps to spare
at FF, and global route took 10 minutes instead of 1 h 43 min. Setup, power and IR moved by less
than 1%. The open items are the data slew of three port-buffer inputs, the clock slew of the TAP
data register's and ring buffer's leaves, the four-state netlist simulation and the design's
size. Run r16 changes the flow for the first two; it has not been routed or signed off.
