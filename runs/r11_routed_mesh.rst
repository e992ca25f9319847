=====================================================================
r11 Routed layout with the denser mesh, sign-off in every mode
=====================================================================

Run r11 is ``make signoff`` (``scripts/ci.sh signoff``) on a clone of commit 063772b, in the build
folder of run r10 (runs/r10_mesh_hold.rst). Commit 063772b differs from r10's 18a3e7f only in the
route stage's thread count (``ROUTE_THREADS`` 8, was 12), in ``scripts/ci.sh`` and in documents.
The stages are content-stamped, so every stage up to global routing kept r10's database (their
stamps were unchanged), and the run started at detailed routing, at 16:15 on 2026-12-24. Synthesis,
scan, floorplan, grid, placement, stitching, clock tree and global route are therefore r10's, from
an empty build folder, and their figures are in r10's record.

Detailed routing
================

The router at 8 threads used as much memory as at 12: 38.2 GB at the middle of its first pass
(r09 at 12 threads: 35.9 GB) and a peak of 47.75 GB in the second, which is more than the
machine's 47.2 GB of memory. For this run the machine was given a 24 GB swap file
(``/var/cache/swapfile``, made with ``mkswap`` and ``swapon`` by hand, outside the repository), and
the kernel moved up to 0.4 GB to it. Without it the router would have been killed as in r10. The
flow does not make or need the swap file; a machine without one needs a smaller design or a router
that holds less (see below).

================================  ==========================================================
Item                              r11
================================  ==========================================================
passes                            7 (4 optimization, 2 guide-tile, 1 stubborn-tile), as r09
violations after each of the      32,296; 2,454; 2,375; 0 at the end
first three passes
violations at the end             0
wire                              642,297 um (M2 162,142, M3 203,140, M4 183,072, M5 26,187,
                                  M6 67,219, M7 535), 1,303,990 vias
time                              13,411 s in detailed_route (3 h 44 min at 8 threads,
                                  25.9 CPU hours); r09 took 7,319 s at 12 threads
final and GDS                     about 1 minute; GDS streamed from the DEF
================================  ==========================================================

Sign-off
========

``signoff run signoff/balloch_mls.toml -j 12 --record --out build/signoff/full`` on r11's final
database and GDS, started by ``scripts/ci.sh signoff`` at 19:59. It ended SIGNOFF FAIL: 23 checks passed, ir failed, and slack, clocks and electrical are open;
lock, frozen, antenna, rebuilt, levels, faults and record were not applicable. The
figures below are from its log and reports (build/signoff/full in that clone).

==========  =======================================================================
Check       r11 result
==========  =======================================================================
slack       setup met in every mode and corner (worst +27.2 ps at SS, +163.7 ps at TT,
            +239.2 ps at FF; r09: +26.5 ps); hold met at SS and
            TT; at FF one endpoint misses in every mode by 0.35 ps:
            ``u_band6.u_mbist.done`` into the scan input of
            ``u_band6.u_ring.g_entry[0].word[110]`` (r09: -37.8 ps on 199 shift-mode
            endpoints, -5.3 ps on 20 in the other modes)
electrical  6 pins over the 320 ps slew limit at SS in every mode: the inputs of
            three output port buffers, ``output2861/A`` 359.3 ps (``est5_cfo[1]``,
            fed by a wire repeater about 51 um away), ``output3041/A`` 342.4 ps
            (``out6_tdata[27]``, an INVx1 about 25 um away) and ``output3042/A``
            328.1 ps, and three cell inputs by at most 1.6 ps (``_160661_/A``,
            ``_160695_/A``, ``_160655_/A``); at TT and FF one pin each
            (``output2861/A``, 354.9 and 352.8 ps); r09 had one pin at 322.1 ps
clocks      clock slew at TT: 73 of 25,453 clock pins over 60 ps, worst 115.4 ps at
            ``u_tap.dr[337]``; its leaf net ``clknet_leaf_31_u_tap.dr_clk`` has one
            BUFx8 driving 16 registers of the TAP data register strung 59 um along x
            in a band 1.3 um high (read from the final database), so the 30 um
            cluster diameter did not hold on that gated tck branch (r09: 54 pins,
            worst 86.2 ps)
ir          VDD 1.33% (9.29 mV worst), VSS 1.35% (9.45 mV), at most 2.4%: the drop
            is met; the check item fails only because ``signoff/pending`` still
            listed it (r09: 3.30% and 3.47%); the row is removed
==========  =======================================================================

Gate simulation passed on the final netlist (22 items, MBIST included), as did equivalence (with
scan enable and test mode at 0), the RTL comparison, structure, crossings, LVS (the SRAM taken as
its LEF pins, since the kit has no LVS deck), DRC (on 98 of the die's 490 windows, as the check
draws them), routing, grid, macros, placement, constraints, power (86.2 mW in the workload's peak
window, SRAM estimate included; r09: 90.9 mW), coverage and mutants (96.7% of all and 90.0% of the
control draw by the design's own bench). The run took 63 minutes with 12 jobs, the routing check
the longest (3,783 s). It was recorded (``--record``): runs/signoff.csv now holds its figures
(cell area 21,569 um2, wire 642,298 um, hold -0.35 ps, setup +27.2 ps, power 86.2 mW).

Own checks
==========

After the sign-off run, ``scripts/ci.sh signoff`` ran the project's own checks on r11's final
database and netlist:

=======================  ===============================================================
Check                    r11 result
=======================  ===============================================================
scan-shift               pass: a pattern shifted through each of the 24 chains of the
                         final netlist at 100 MHz; the damaged case fails, as it must
check-final              failed on one item, chain_links at chain 8 position 0
                         (``u_tap.tap_tdo``), and passed every other: outline 5.000:1,
                         60.8% of the core with fill and decap left out, SLVT 7.6% (11,507
                         of 151,357 cells), macros, keep-outs, port sides, routing layers
                         M2 to M7, supplies, all 100 IR source points of each rail on an
                         M9 strap of its net, 24 chains within 0.05%, lockups, chain ends,
                         no scan register off a chain
clocks                   at SS, clk 300.7 to 437.6 ps (skew 136.9 ps) over 24,837 sinks,
                         aclk 178.8 to 181.3 ps (2.5 ps), tck 318.1 to 414.9 ps (96.8 ps);
                         at FF, clk skew 112.9 ps, aclk 2.8 ps, tck 72.1 ps
four-state               RTL passes; the synthesized netlist reads ``out5_tag`` as unknown
                         after reset in all three scenarios (reset, tck parked, tck
                         running), as in r09 (listed as four_state_netlist); the damaged
                         case fails, as it must
scan-shift-case,         pass (each broken input fails its check)
four-state-case
=======================  ===============================================================

The chain_links miss is the check's, not the chain's: the scan-shift simulation passed on the same
netlist. ``u_tap.tap_tdo`` has an asynchronous clear, so its scan path enters through an AO22
scan mux (``scan_mux_0``), and the check looked for the serial data on pin B1 only. Timing
repair at global route swapped the commutative pins B1 and B2 of that mux to speed up the
``scan_in[8]`` path, so B1 now carries scan enable and B2 the serial data (read from the final
database). The check now takes the serial data from B2 when B1 does not carry it, and a fifth
broken case (tests/cases/floorplan_broken_mux.tcl: the mux's B1 tied to its scan enable) must
fail it. With that change, ``make check-final`` on r11's final
database passed every item (chain_links: 25,453 cells linked as defined), ``make
check-floorplan`` on the stitched database passed, and ``make check-floorplan-case`` failed on
all five broken cases, the new one on chain 8 position 0, as it must. These three were run by
hand after the suite; the suite's own run of r11 counts check-final as failed.

The suite ended with 5 steps passed and 3 failed (signoff, check-final, four-state), at 21:21,
5 hours 6 minutes after the route stage started: detailed routing and final 3 hours 45 minutes,
sign-off 63 minutes, own checks 17 minutes.

What the run shows
==================

The denser M8/M9 mesh and the two own-net M9 straps under each bump brought the drop from 3.3%
to 1.3% on both rails. The hold checks of the clk and tck crossings in the flow's constraints and
the 20 ps input margin took hold from -37.8 ps on 199 endpoints to -0.35 ps on one. The smaller
clock leaf clusters did not cure the clock slew: the worst leaves are now those of the TAP's data
register, whose 500-odd registers the placer strings along the die's lower edge, and whose leaf
nets are longer than the 30 um diameter that the tree builder was given. The slew misses are at
the port buffers along the die's edge, which repair at global route did not reach with its 10%
margin; detailed routing lengthened those nets.

Each remaining miss is small in count and needs a local repair on the routed database (hold
buffer on one serial input, driver upsizing or a repeater on six nets, splitting some clock leaf
nets), which is what the ECO stage (flow/eco.tcl) is for; it is not yet in the chain, and its one
earlier run did not converge in detailed routing (runs/r09_routed.rst).
