=====================
Balloch-MLS Run Table
=====================

The table lists every run of the flow that decided something. Slack is setup slack in func at
the SS corner, with ideal clocks up to placement and propagated clocks from the clock tree on, as
the flow's own session reports it. Hold is the worst hold slack at FF after repair. Overflow is
that of global routing and DRC the count left by the detailed router. Area is the standard-cell
area after the stage, where it was read. From r09 on, slack is that of the full sign-off run
(extracted parasitics, every mode, SS, TT and FF), and area is that of placement. Run r10 has
no sign-off run: its slack and hold are the flow's at global route, where the setup miss is the
scan-only path from ``scan_in[8]`` to ``u_tap.tap_tdo``, and its detailed route was killed for
memory in the second pass. Run r11 is r10's build folder taken on from detailed routing, with 8
router threads, and signed off. Run r12 is a clean ``make signoff`` whose final DEF is
byte-identical to r11's. It was stopped in sign-off, which then ran in a later
invocation in the same folder and read r11's figures. Run r13 is a trial of the clock-tree and
global-route stages on r12's stitched database with the hold repair changed, and its slack and
hold are the flow's at global route. Run r14 is the ECO round on r12's routed database, whose
detailed route did not finish. Run r15 is a clean ``make signoff`` of r13's flow in one
invocation. Run r16 is a trial of the clock-tree and global-route stages on r12's stitched
database with wide clock nets split and a 30% slew margin, and its slack and hold are the flow's
at global route. Run r18 is a trial of the same two stages on r15's stitched database with the
clock trees balanced to one insertion, and run r18a adds a chain order that keeps scan neighbours
under one clock gate. Their slack and hold are the flow's at global route. Run r17 is a clean ``make signoff`` of r16's
flow in one invocation. Run r19 is a trial of the stages from placement to global route on r15's gridded
database with every port register placed at its pin. Its slack and hold are the flow's at global
route, where the setup miss is again the scan-only path into ``u_tap.tap_tdo``. Run r19b repeats
it with the changes of r18 and r18a. Run r20 is a clean ``make signoff`` of that flow; it reached
the GDS, and sign-off stopped on a net and an instance of one name in its netlist, so its slack
and hold are the flow's at global route. Run r21 is ``make signoff`` of the renaming final stage
on a copy of r20's build folder, and gives sign-off's slack and hold. Run r22 is ``make signoff``
with the ECO round in the chain on a copy of r21's build folder, and its ECO swapped two drivers
for their SLVT twins without moving a cell or a wire. Run r23 is a clean ``make signoff`` of the
same flow from an empty build folder, in two invocations in one folder, the first of which
stopped at global route; it ended SIGNOFF PASS with a final DEF byte-identical to r22's. Runs
r24 and r25 are ``make signoff`` with the ECO's hold margin raised to 8 ps on a copy of r23's
build folder, so that the ECO places, routes and fills 32 hold buffers; r24 stopped in its fill
and r25 reached the GDS. Run r26 is a clean ``make final`` and ``make signoff`` of the RTL with
the mended ring replay and MBIST request crossing. Its ECO round did not route its hold buffers,
and the round's in-place swaps that replaced them were judged by two sign-off runs, the first of
which missed hold at SS by 0.2 ps; the row gives the second.

=====  ================  =================  ==========  ===========  ======  ========  =====  ==========  ==============================
Run    Window W          Stage reached      WNS (ps)    TNS (ps)     Hold    Overflow  DRC    Area (um2)  Record
=====  ================  =================  ==========  ===========  ======  ========  =====  ==========  ==============================
r01    48                synthesis                                                            17,684      r01_first_synthesis.rst
r02    48                detailed place     -259        -4,633                                            r02_placement_port_counters.rst
r03    32                detailed place     -194        -4,822                                            r03_placement_reset_tree.rst
r03a   32                detailed place     -263        -15,303                               19,494      r03_placement_reset_tree.rst
r03b   32                detailed place     -214        -232                                  19,405      r03_placement_reset_tree.rst
r04    32                detailed place     -38.7       -549                                  19,402      r03_placement_reset_tree.rst
r05    32                detailed place     -3.4        -3.4                                  19,404      r03_placement_reset_tree.rst
r06    32                clock tree         -707.6      -2,169.8     -76.4                                 r06_clock_trees.rst
r07    32                clock tree         -72.9       -72.9        +6.5                                  r06_clock_trees.rst
r08    32                global route       -47.5       -47.5        +5.8    0                             r06_clock_trees.rst
r08a   32                route, DRT-0255                                                                  r06_clock_trees.rst
r09    32                GDS                +26.5       0            -37.8   0         0      19,412      r09_routed.rst
r10    32                route, killed      -159.4      -159.4       +11.2   0                19,412      r10_mesh_hold.rst
r11    32                GDS                +27.2       0            -0.35   0         0      19,412      r11_routed_mesh.rst
r12    32                GDS                +27.2       0            -0.35   0         0      19,412      r12_clean_jemalloc.rst
r13    32                global route       -102.3      -102.3       +12.0   0                19,412      r13_grt_hold.rst
r14    32                ECO, stopped                                                                     r14_eco_route.rst
r15    32                GDS                +27.7       0            +2.0    0         0      19,412      r15_clean_signoff.rst
r16    32                global route       -58.7       -58.7        +12.0   0                19,412      r16_clock_leaves.rst
r17    32                GDS                +29.0       0            +1.9    0         0      19,412      r17_clean_signoff.rst
r18    32                global route       -75.6       -76.5        +12.0   0                19,412      r18_clock_structure.rst
r18a   32                global route       -76.1       -76.1        +12.0   0                19,412      r18_clock_structure.rst
r19    32                global route       -456.3      -456.3       +12.0   0                19,412      r19_port_registers.rst
r19b   32                global route       -378.2      -388.8       +12.0   0                19,412      r19_port_registers.rst
r20    32                GDS, clash         -378.2      -388.8       +12.0   0         0      19,412      r20_clean_signoff.rst
r21    32                GDS                +2.4        0            +4.9    0         0      19,412      r20_clean_signoff.rst
r22    32                GDS, ECO           +2.4        0            +4.9    0         0      19,412      r22_eco_signoff.rst
r23    32                GDS, ECO           +2.4        0            +4.9    0         0      19,412      r23_clean_signoff.rst
r24    32                ECO fill, stopped                                                                r24_eco_route.rst
r25    32                GDS, ECO route     +1.0        0            +5.6    0         0      19,412      r24_eco_route.rst
r26    32                GDS, ECO swaps     +39.3       0            +0.1    0         0      19,475      r26_clean_signoff.rst
=====  ================  =================  ==========  ===========  ======  ========  =====  ==========  ==============================
