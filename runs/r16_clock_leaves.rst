=====================================================================
r16 Wide clock nets, SRAM clock buffers and slew margin
=====================================================================

Run r16 is a stage trial on run r12's stitched database, the same database from which run r15
started, made to remove the causes of r12's clock-slew and data-slew misses before routing
rather than in an ECO round. Only the clock-tree and global-route stages were run, at 4 threads,
in a folder of their own, while r15's detailed route ran beside them. Detailed routing and
sign-off were not run, so the change is judged at global route and with estimates only.

Cause
=====

The figures in this section come from OpenROAD sessions that read r12's final database and
sign-off's typical-corner extraction of it (``parasitics/TT.spef`` of r12's sign-off run) with
the functional mode's constraints, and from r12's flow databases with the flow's own views.

Clock slew. At TT, 74 register clock pins are over 60 ps (sign-off counted 73; the one more lies
within rounding of the limit). They lie on seven nets:

==============================================  ====  =================================================
Net                                             Pins  Shape at the clock tree
==============================================  ====  =================================================
clknet_3_3_0_u_band6.u_ring.buffer_clk          22    BUFx12 about 45 um from its 22 registers
clknet_leaf_31_u_tap.dr_clk                     16    BUFx8, 16 registers in three groups over 238 um
clknet_3_0_0_u_band6.u_ring.buffer_clk          15    BUFx12 about 45 um from its registers
clknet_3_2_0_u_band6.u_ring.buffer_clk          11    BUFx12 about 45 um from its registers
clknet_2_1__leaf_..._u_derotator.scale_clock    5     BUFx12, 10 registers over 126 um
net2800                                         3     BUFx16f repeater, 4 registers over 104 um
clknet_leaf_29_clk, clknet_2_0_0_u_tap.dr_clk   2     BUFx8 over 84 um; BUFx12 over 114 um
==============================================  ====  =================================================

The tree builder clustered the TAP data register's 513 sinks into 33 groups of 16, as the cluster
size asks, but not within the 30 um diameter: those registers sit beside the logic that they
capture, along the whole die. The ring buffer's leaf drivers stand where legalisation put them,
beside the clock gate, away from their registers.

SRAM clock pins. The eight SRAM clock pins read 76 to 121 ps at TT in the same session. Their
buffer (BUFx4) stood halfway between the macro's origin and the leaf driver, while the pin lies at
the macro's top corner, 41.7 um above the origin. Sign-off's clock check did not count these pins,
and the SRAM view's own limit (227 ps) is met.

Data slew. On r12's global-route database with placement estimates, the three port-buffer inputs
that sign-off found over 320 ps read 276.7 ps (``output2861/A``), 245.4 ps and 242.8 ps, against
359.3, 342.4 and 328.1 ps from sign-off's extraction of the routed wires: 1.30 to 1.41 times more.
The nets are 100 to 205 um long. The flow's repair, with a 10% margin (288 ps), could not see them.
On the same estimate 390 input pins lay above 224 ps, which is the limit less 30%.

Change
======

- After the tree is built, every buffer-driven clock net with register loads is cut at its widest
  gaps into groups no wider than the cluster diameter (30 um). A net with one group gets its
  driver moved to the group when it stands more than 10 um away. A net with several groups gets a
  buffer of the driver's size at each group's centre, so that all of its loads keep one depth, and
  the driver moves to the centre of those buffers. The grouping is the ECO stage's, now shared by
  both stages (``flow/clock_groups.tcl``).
- Each SRAM clock pin gets a BUFx8 beside the pin, just outside the macro, in place of a BUFx4
  halfway to the leaf driver.
- repair_design keeps 30% of margin to the slew limit (224 ps) and 10% to the capacitance limit.

Results
=======

Both columns start from the same stitched database and run the same stage scripts except for the
change. The r15 column is that run's own clock-tree and global-route stages (commit 149fb0d, 8
threads); the r16 column is this trial (4 threads). Each stage's figures are from its own reports, in
the flow's session (slow corner for setup, fast for hold).

==================================  ==========================  ==========================
Item                                r15                         r16
==================================  ==========================  ==========================
clock nets moved, split                                         214 moved, 120 split
buffers added to split nets                                     251
repair_design at the clock tree     177 buffers, 3 resized      348 buffers, 84 resized
hold buffers at the clock tree      18,391                      17,782
hold after clock-tree repair        +10.7 ps                    +10.1 ps
hold buffers at global route        3,769 + 22                  3,218 + 4
hold after global route             +12.0 ps                    +12.0 ps
setup after global route            -102.3 ps                   -58.7 ps
cells after global route            146,717                     145,990
overflow                            0 (20.15%)                  0 (20.08%)
slew, capacitance violators         none                        none
==================================  ==========================  ==========================

The setup miss in both is the scan-only path from ``scan_in[8]`` to ``u_tap.tap_tdo``.

Clock-pin slew at TT was estimated on each clock-tree database with the typical-corner views,
placement parasitics and M5's resistance for the clock nets, counting register and SRAM clock
pins. On r12's routed extraction the same count was 74 register pins; this estimate counts more,
so it compares the two databases and does not predict sign-off.

==================================  ==========================  ==========================
Estimate at TT                      r15 clock tree              r16 clock tree
==================================  ==========================  ==========================
clock pins over 60 ps               86 register, 8 SRAM         none
worst register or SRAM clock pin    153.6 ps, u_tap.dr[25]      50.5 ps, a clock gate
==================================  ==========================  ==========================

Port registers of clk. The sign-off limit on their clock arrival is 50 ps from the mean. On the
same clock-tree estimates at SS, the 598 registers on port paths spread from 31.6 ps below the mean
to 17.2 ps above it in r15, and from 25.0 ps below to 34.6 ps above it in r16. A split
net puts one more buffer in front of its registers, which moves some of them later; r12's sign-off
read 34.0 ps on the routed layout where its clock-tree estimate read 31.6 ps.

Not run
=======

r16 was neither detail-routed nor signed off. Whether the clock-slew and data-slew misses are gone,
and how hold and port skew come out on the routed layout, is unknown until a full run. The
estimates above were made with probe sessions that are not part of the repository. The trial's
databases are kept outside the repository.
