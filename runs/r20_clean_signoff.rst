============================================================================
r20 and r21 Clean make signoff of the balanced trees, and the net name clash
============================================================================

Run r20 is ``make signoff`` on a fresh clone of commit cff1749 with an empty build folder and an
empty home folder, started at 01:18 on 2026-12-26 in one invocation:
``env -i HOME=<empty> PATH=... PYTHON_EXE=... FLOW_HOME=/opt/orfs/flow TMPDIR=/tmp make signoff``.
The clone stood beside the locked limits, so sign-off compared them. Commit cff1749 carries every
change since run r17: the four-state fix of the tag counter (commit 441b355), the clock balance
and the chain order by clock gate (runs r18 and r18a), and the port registers fixed over their
pins (run r19). The machine had no swap space. Beside the flow ran, at low priority and with their
out-of-memory score raised: trials of the mode power script on run r17's layout (01:30 to 01:55,
during placement), a probe of the hold buffers by class on r20's clock-tree database (3.5
minutes), a ``.ci/run`` of a later commit (02:10 to 03:35) and a rehearsal of ``make handoff`` on
run r17's layout (02:40 to 03:35). Nothing ran beside the router after 03:35.

r20 reached the GDS with 0 routing violations, and sign-off then stopped every check that reads
the final netlist (section "r20 sign-off"). Run r21 is ``make signoff`` of commit 65f916c, which
renames the clashing nets in the final stage, on a fresh clone beside the locked limits whose
build folder is a copy of r20's: every stage up to detailed routing was taken over by its stamp,
and only the final stage ran again. r21 is therefore not a run from a clean checkout.

Flow (r20)
==========

==================  ==============  ======================================================
Stage               Time            Note
==================  ==============  ======================================================
synthesis           385 s           117,843 cells
scan to stitching   1,554 s         grid 211 s, placement 1,235 s with the trials beside it
clock tree          1,366 s         141 leaf nets split by 150 driver copies, 176 leaf
                                    drivers moved, 572 delay buffers to a target of
                                    444.9 ps, 11,566 hold buffers
global route        1,052 s         2,378 + 5 hold buffers, hold +12.0 ps, no overflow
                                    (19.08%), 139,247 cells
detailed route      11,138 s        0 violations, 12 threads, peak 43,144 MB
final and GDS       19 s
==================  ==============  ======================================================

Every report up to global route equals that of run r19b, which ran the same flow on commit
269371c. Setup after global route read -378.2 ps in the flow's own constraints, on the scan-only
path from ``scan_in`` to ``u_tap.tap_tdo`` under the flow's clk-tck maximum delay, which
sign-off's shift mode does not apply. The router's passes ended at 30,935, 3,602, 2,028, 54, 6, 3,
3 and 0 violations (r17: 33,334, 4,061, 2,444, 65, 1, 1 and 0). The first pass took 68 minutes
and the second 62. The route stage peaked at 43,144 MB by its own report (r17: 43,696 MB), and
left 603,623 um of wire (r17: 639,932 um) with 1,258,182 vias.

The hold buffers of the clock-tree stage, by the endpoint that each serves, were counted with the
probe of run r18 on r20's ``5_cts.odb`` (placement estimates, the flow's constraints, both
corners), against the figures of r17 and r18a from that record.

===================================  ======  ======  ======
Class                                r17     r18a    r20
===================================  ======  ======  ======
shift, within one gate               2,332   2,747   2,600
shift, gate to another gate          3,965   1,540   1,464
shift, gated to ungated              3,040   1,393   1,329
shift, ungated                       1,187   1,255   1,324
shift, ungated to gated              966     640     619
TAP data register                    1,520   1,262   1,277
SRAM data pins                       1,306   560     354
input ports                          278     471     635
functional, ungated to gated         390     766     916
functional, gate to another gate     670     481     515
functional, gated to ungated         531     478     363
functional, within one gate          58      78      109
functional, ungated                  408     33      35
crossings between clocks             420     82      12
not traced to a register             711     11      14
total                                17,782  11,797  11,566
===================================  ======  ======  ======

The port registers stand at their pins: r20's final database puts every one of 230 port registers
within 2.67 um of its pin or of the box around its pins (``make check-final``: median 1.39 to
2.50 um by group), against a worst of 371 um in r17 (run r19's record).

r20 sign-off
============

The suite reached ``signoff run signoff/balloch_mls.toml -j 12 --record`` at 05:38. Every check
that reads the final netlist stopped at once::

    ERROR rtl          0 of 1 items passed, 50 s
            error run: yosys exited with 1: .../layout/final.v:450657: ERROR: Cannot add cell `\clkdelay_0' because a signal with the same name was already created at .../layout/final.v:124039.7-124039.17!

structure, crossings and equiv stopped on the same line, and gatesim's flattening as well. The
final netlist declared ``clkdelay_0`` to ``clkdelay_571`` and ``port_tie_0`` both as a net and as
an instance. The clock balance (run r18) and the port ties (run r19) gave the net that each new
buffer or tie cell drives the cell's own name. OpenROAD keeps nets and instances apart, but
Verilog has one name space for both, so Yosys and Icarus refuse the written netlist. The trials of
r18 and r19 stopped at global route and never wrote a netlist. The scan-shift simulation of the
project stopped on the same names in a copy of the build (``error: 'clkdelay_98' has already been
declared in this scope``). The sign-off run was stopped at 05:43, since its verdict was settled.

Commit 65f916c renames, in the final stage, every net that shares its name with an instance
(573 nets take the suffix ``_net``) before the views are written. The two stages still name their
nets after their cells: renaming there would change the flow ahead of the routed database, which
would then need a full run before release, while the final stage is the one place where the
netlist is written and the clash matters.

r21 sign-off
============

The suite of r21 ran ``signoff run signoff/balloch_mls.toml -j 12 --record`` from 05:45 to
06:51. The verdict was SIGNOFF FAIL with 27 checks passed and electrical failed::

    FAIL  electrical   21 of 25 items passed, 2011 s
            fail slew/func/SS: 4 pins over; worst output2890/A 0.3425 ns (at most 0.32), output2889/A 0.3317 ns (at most 0.32)
    PASS  slack        78 of 78 items passed, 2033 s
    PASS  clocks       44 of 44 items passed, 2911 s
    PASS  gatesim      22 of 22 items passed, 1787 s
    SIGNOFF FAIL balloch_mls (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same four pins fail in shift, capture and mbist at SS. They are the inputs of the output
buffers of ``est5_sfo[14]`` and ``est6_sfo[14]`` (``output2889`` and ``output2890``) and two
more, which sign-off's line does not name. Synthesis merged the equal drift registers of the two bands, so one register
(``u_band5.est_sfo[14]``) drives a port buffer at each band's stretch of the south edge, and the
net between them is long. The floorplan check measures a register of several ports to the box
around their pins and passes it. This is the open item "est5_sfo and est6_sfo share one merged
register" of the earlier records, now a failure. It is listed in signoff/pending with this cause.
The lock (2 of 2 items) and the outline goal (5 of 5) passed.

The table compares r21 with r17. Each figure is sign-off's, in the mode and corner named.

=====================  ===================================  ===================================
Item                   r17                                  r21
=====================  ===================================  ===================================
Setup                  +29.0 ps SS, +190.2 TT, +255.2 FF    +2.4 ps SS, +135.2 TT, +209.0 FF
Hold                   +16.4 ps SS, +10.7 TT, +1.9 FF       +16.5 ps SS, +12.4 TT, +4.9 FF
Port skew, clk         49.2 ps SS, 42.4 TT, 38.4 FF         20.7 ps SS, 21.8 TT, 25.3 FF
Data slew, worst       279.3 ps at _105833_/A, none over    342.5 ps at output2890/A, 4 over
Clock slew at TT       25.2 ps at u_tap.dr[156], none over  46.9 ps at u_tap.dr[201], none over
IR drop, worst rail    1.24%                                1.38% (VSS)
Power, peak window     87.9 mW                              87.7 mW
Cells placed           145,982                              139,247
Cell area              21,602 um2                           21,097 um2
Wire                   639,933 um                           603,624 um
Router peak            43,696 MB                            43,144 MB
=====================  ===================================  ===================================

The worst setup path is the input path that the risk list of run r19b named, from ``in6_tvalid``
to ``u_band6.skid_ready``, which read -10.6 ps at global route and +2.4 ps at sign-off. The
balance and the port registers took the port-register skew from 49.2 to 20.7 ps and hold at FF
from +1.9 to +4.9 ps. Every mode's setup at SS is met; in mbist mode it is +15.2 ps.

Own checks
==========

The own checks of r21's suite ran after its sign-off; their lines are at the end of this
section. The same checks were also run beside sign-off in a copy of the clone whose
build folder links r21's final files, to start the hand-off views early: ``make check-final``
passed (24 chains within 0.05%, 25,453 cells linked as defined, 230 port registers of 266 ports,
none over 5 um), ``make scan-shift`` passed on every chain of r21's netlist and
``make scan-shift-case`` failed on 2 chains, as it must. ``make four-state`` passed on the RTL
and on r20's synthesized netlist, which r21 shares, and ``make four-state-case`` failed on its
damaged RTL (``FOUR-STATE FAIL tck_running: 3 errors``).

The hand-off views were built from r21's final database in that copy (``make handoff`` step by
step, 4 jobs of 2 threads): the abstract, the netlists, the extraction, the Liberty models at SS,
TT and FF, the SDC of every mode and corner and the power of the test modes, and the read-back
passed in every mode and corner (``handoff read-back: PASS``, worst difference 41.1 ps optimistic
at SS in func against its allowance). ``make chains`` wrote the table of 24 chains and refused its
damaged definitions.

The power of the test modes at TT (``make mode-power``, vectorless): shift 22.7 mW, capture
212.6 mW for one at-speed cycle, mbist 63.6 mW.

The suite's own checks on r21: ``pass: scan_shift`` (``SCAN SHIFT PASS``), ``pass:
scan_shift_case`` (the damaged chains failed, as they must), ``pass: check_final``
(``floorplan check: passed``), ``pass: clocks``, ``pass: four_state`` and ``pass:
four_state_case``; the suite ended ``7 passed, 1 failed`` (sign-off). The clock report (``make clocks``,
extracted, every sink) gave the figures below.

======  ======  ======  =======  =======  =======  =======
Clock   Corner  Sinks   Min ps   Mean ps  Max ps   Skew ps
======  ======  ======  =======  =======  =======  =======
clk     SS      24,829  336.8    393.5    414.2    77.4
aclk    SS      89      357.9    369.4    376.8    18.8
tck     SS      543     325.6    375.4    577.1    251.5
clk     FF      24,829  215.4    253.9    279.2    63.8
aclk    FF      89      221.6    233.9    241.3    19.6
tck     FF      543     212.9    245.1    358.1    145.2
======  ======  ======  =======  =======  =======  =======

Against r17, clk skew fell from 115.3 to 77.4 ps at SS and aclk now arrives 24 ps before clk's
mean instead of 187 ps. tck's maximum is the ungated branch, among whose 30 sinks is the
falling-edge ``u_tap.tap_tdo``; its 513 gated registers spread by 52.9 ps.

Open and unchecked
==================

- Data slew at the four port buffers of the shared drift register (342.5 ps against 320 ps at
  SS). The fix at the cause is one register per port, kept apart in synthesis, which changes the
  netlist and needs a full run. The ECO stage, whose midway buffer on a data net over 310 ps is
  made for this case, could fix it on the routed database, but it has still not run: its router
  needs the machine's memory alone for one to three hours, and it was not started beside r20
  and r21.
- Setup at SS is met by 2.4 ps on ``in6_tvalid`` to ``u_band6.skid_ready``.
- r21 is not a run from a clean checkout. A clean ``make signoff`` of the flow on ``main`` has
  reached the GDS (r20) but not a sign-off of its netlist.
- The router peaked at 43.1 GB of the machine's 47.2 GB, short of the 8 GB of headroom aimed at.
- Clock slew at TT rose from 25.2 to 46.9 ps (limit 60 ps), at the TAP data register, whose
  leaves the balance deepened.
- Release 1.0 was not made: ``signoff run --release`` needs a run that passes.
