======================================
Balloch-MLS Integration Notes
======================================

1 Design
========

Balloch-MLS is one flat ASAP7 block with a die of 480.600 by 96.120 um, eight fakeram_256x64
macros in a row across its middle, full scan and memory BIST through its own IEEE 1149.1 TAP. It
runs its core at 1.0 GHz from ``clk``, its AXI4-Lite slave from ``aclk`` and its TAP from ``tck``.
The ports and registers are given in the Balloch-MLS Interface.

The figures below come from release 1.1, the layout of run r26: ``make final`` and ``make
signoff`` of commit d0a03b0 from an empty build folder, with the 17 threshold-voltage swaps of
its ECO round. Its sign-off ran in every mode at SS, TT and FF and passed. "r26 sign-off" is
that run's ``signoff run``, whose reports ``make reports`` collects, and the hand-off views were
made by ``make handoff`` of commit 5c06441 on its final database. Each table names the run and
step that made it. Section 8 lists the estimates and what is left open.

2 Clocks
========

The chip's clock generator divides ``aclk`` from ``clk`` and delivers it on its own port, with each
rising edge of ``aclk`` aligned to every other rising edge of ``clk`` at the block's pins. The two
are timed together as related clocks, and the block has no synchronizer between them. Sign-off
timed the crossing with both clocks ideal and aligned at the ports, which covers a skew between
the two ports of 10 ps for hold and 30 ps for setup, the clock uncertainties. The chip's clock
tree must hold the skew at the block's pins within those figures. ``tck`` is asynchronous to both.

The following table gives the clock ports.

=========  ==========  ============================================  ==================
Port       Period      Relation                                      Edge of the block
=========  ==========  ============================================  ==================
``clk``    1.000 ns    core clock                                    north, middle
``aclk``   2.000 ns    ``clk`` divided by two, rising edges aligned  west
``tck``    20.000 ns   asynchronous                                  west
=========  ==========  ============================================  ==================

In shift mode all three clocks are driven by the tester at 10 ns, in phase.

The insertion delay of each tree, from the clock port to the register clock pins, is given in the
following table for r26 sign-off (extracted parasitics, mode func). The port budgets of section 4
count from the mean.

=========  ======  =========  ========  ========  ========
Clock      Corner  Registers  Min ps    Mean ps   Max ps
=========  ======  =========  ========  ========  ========
``clk``    SS      24,863     390.7     416.5     443.1
``clk``    TT      24,863     301.9     322.4     342.9
``clk``    FF      24,863     250.1     270.9     293.6
``aclk``   SS      89         386.7     391.4     436.9
``aclk``   TT      89         292.4     297.3     324.9
``aclk``   FF      89         241.7     246.4     265.1
``tck``    SS      544        322.7     411.6     589.9
``tck``    TT      544        252.3     322.5     443.7
``tck``    FF      544        213.9     273.5     365.3
=========  ======  =========  ========  ========  ========

The r26 clock report (``make clocks``), which also counts the eight SRAM clock pins and takes each
pin midway between its early and late arrival, gives ``clk`` from 350.9 to 443.1 ps at SS and
from 224.6 to 293.6 ps at FF, the SRAM pins being the earliest. At the 596 port registers of
``clk`` the spread from the mean is at most 17.9 ps at SS, 20.5 ps at TT and 22.7 ps at FF (r26
sign-off, limit 50 ps). The largest ``tck`` arrival is on the ungated branch, which clocks the
falling-edge ``u_tap.tap_tdo``. The mean of ``aclk`` is 25.5 ps ahead of that of ``clk`` at SS
and 24.6 ps at FF, and sign-off times the crossing between the two with these insertions.

3 Resets
========

Each clock domain has its own active-low reset port. ``rst_n`` and ``aresetn`` are sampled as data
by a two-flop synchronizer in their own clock, so that clock must run while the reset is low, and
both assertion and release take two edges. ``trst_n`` clears the TAP asynchronously and needs no
clock edge. ``tap_tms`` must be held at 1 while ``trst_n`` rises, as IEEE 1149.1 recommends, so
that every cleared TAP flop's next value equals its clear value and the release needs no timing
against ``tck``. The effect of each reset alone is given in the Balloch-MLS Specification, sections
2.2 and 14.6.

The minimum length of each reset is given in the following table, counted in the edges of its own
clock that sample the port low.

===========  =======================  ====================================================
Reset        Minimum                  Reason
===========  =======================  ====================================================
``rst_n``    4 ``clk`` cycles         The AXI slave must withdraw a pending request before
                                      the register file leaves reset.
``aresetn``  2 ``aclk`` cycles        One edge clears the slave.
``trst_n``   20 ns                    The ``clk`` copy of ``trst_n`` needs two cycles, and
                                      a running ``tck`` one period.
===========  =======================  ====================================================

The following rules apply at the chip level.

* ``trst_n`` must be held low whenever the TAP is unused, from power-up and in mission mode with
  ``tck`` parked. The core then ignores every TAP control, so MBIST cannot start.
* After ``rst_n`` is released the streams start at the third ``clk`` edge after the first edge
  that samples it high.
* In shift and capture the reset synchronizers are bypassed and the tester holds all three resets
  high.

The raw resets are timed inside the block as asynchronous inputs with a 1.0 ns maximum delay.
r26 sign-off met it with +262.0 ps at SS (recovery from ``trst_n`` to ``u_tap.tap_tdo``).

4 Port timing
=============

Every port is registered inside the block. The budgets are the time left outside the block,
counted from the mean clock arrival at the block's registers (section 2). The minimum delay of
every input is 0. The budgets and the slack that r26 sign-off left inside them in mode func are
given in the following table. Setup is tightest at SS and hold at FF for every group of ports.

===============================  =====  ==========  =========  ===================  =================
Ports                            Dir    Clock       Budget     Setup slack at SS    Hold slack at FF
===============================  =====  ==========  =========  ===================  =================
``in*_tdata``, ``in*_tvalid``    in     ``clk``     0.45 ns    +71.5 ps             +19.4 ps
``in*_tready``                   out    ``clk``     0.45 ns    +220.9 ps            +70.7 ps
``out*_tready``                  in     ``clk``     0.40 ns    +101.6 ps            +24.7 ps
other ``out*``                   out    ``clk``     0.40 ns    +93.0 ps             +34.0 ps
``est*``                         out    ``clk``     0.40 ns    +57.8 ps             +61.0 ps
``s_axi_*``                      in     ``aclk``    1.0 ns     +395.5 ps            +28.4 ps
``s_axi_*``                      out    ``aclk``    1.0 ns     +498.2 ps            +37.2 ps
``tap_tms``, ``tap_tdi``         in     ``tck``     8 ns       +11.45 ns            not reported
``tap_tdo``                      out    ``tck``     8 ns       +1.65 ns             +10.14 ns
``scan_in``                      in     ``clk``     0.40 ns    +250.5 ps            +33.2 ps
``scan_out``                     out    ``clk``     0.40 ns    +364.4 ps            +34.5 ps
===============================  =====  ==========  =========  ===================  =================

Sign-off reports the worst path of each endpoint in each path group. The output rows therefore
cover every output port, while an input row covers only the endpoints whose worst path starts at
an input of that group. Every other input path has at least its endpoint's slack. The inputs are driven in the
constraints by a BUFx2_ASAP7_75t_R, and the outputs are loaded with 4 fF (``tap_tdo`` 10 fF).

The sample inputs abut the decimation filters, so the 0.45 ns input budget includes their
register's clock-to-output time and the wire to the block's edge. ``tap_tdo`` changes on the
falling edge of ``tck``. In shift mode every port has the tester budget of 4 ns, 40% of the 10 ns
period, because a falling-edge TDO cannot meet 8 ns at a 10 ns ``tck``. The slack at every
corner and in every mode is in ``build/handoff/reports/timing_summary.rpt``.

5 Pins
======

Sample inputs lie on the north edge, ``in6_*`` over the east half and ``in5_*`` over the west
half, with ``clk`` and ``rst_n`` at the middle. Outputs, estimates and restart flags lie on the
south edge, each band's over its own stretch. AXI, TAP, scan, test mode, ``aclk``, ``aresetn``,
``tck`` and ``trst_n`` lie on the west edge. Signal pins are on M4 and M5, and signals route on
M2 to M7.

6 Power
=======

6.1 Supply and grid
-------------------

The block is fed from a bump array above it at a 50 um pitch, with VDD and VSS in a checkerboard
and the first row and column 10 um inside the die. Over this die that gives two rows (y = 10 and
60 um) of ten bumps (x = 10 to 460 um), ten for each net, with VDD at the south-west corner. Each
bump is a 16 um pad that meets two M9 straps of its own net.

The block's grid has M1 and M2 rails, M5 and M6 straps, M7 straps of 0.544 um and an M8 and M9
mesh of 1.8 um straps with VDD and VSS alternating every 3.125 um. The chip's bumps must land on
this mesh.

6.2 Power by mode
-----------------

The power of each mode is given in the following table. The functional figure is sign-off's, at
TT and 0.70 V, over the workload's peak window (14,773 to 16,116 ns of the bench's workload run,
in which both links detect while all four chains replay). The test modes have no simulation of
their own, so ``make mode-power`` (scripts/mode_power.tcl) estimates them at TT on the routed block
with its extraction, from activities that it sets:

* shift: the three clocks at 100 MHz in phase, every register output and ``scan_in`` toggling in
  half of the shift cycles (random fill), every other input still;
* capture: the clocks at their functional rates and every register output toggling in half of the
  cycles. This is one at-speed cycle of a random pattern and bounds the mode, whose average over a
  pattern is close to the shift figure;
* mbist: ``clk`` at 1 GHz, the registers of the two MBIST engines toggling in half of the cycles,
  and every other register still, since the integrator holds ``rst_n`` low during MBIST.

In each estimate the clock network toggles at its clock's rate behind every clock gate, whose
enable is taken at a duty of one half, and the SRAMs draw only what their Liberty view gives for
their pins.

=========  ==========  ===================================================================
Mode       Power       Source
=========  ==========  ===================================================================
func       88.5 mW     r26 sign-off, activity of the workload run, TT
shift      22.9 mW     r26, ``make mode-power``, vectorless at 100 MHz
capture    214.6 mW    r26, ``make mode-power``, vectorless, one at-speed cycle
mbist      64.4 mW     r26, ``make mode-power``, vectorless; clock network 21.2 mW
=========  ==========  ===================================================================

The functional power divides as in the following table (r26 sign-off).

=======================  ========  =======================  ========
Kind                     mW        Group                    mW
=======================  ========  =======================  ========
internal                 65.86     clock network            20.69
switching                19.59     registers                23.99
leakage                  1.45      combinational logic      19.50
SRAM addition            1.60      macros                   24.32
total                    88.49     total                    88.50
=======================  ========  =======================  ========

The eight macros draw 22.72 mW by their Liberty view. Each macro is taken at 3 mW when active, so
1.60 mW is added over the window and is not split by kind. In mbist mode all eight macros are
accessed in every ``clk`` cycle.

6.3 IR drop
-----------

The static IR drop allowed inside the block is 2.4% of the supply (16.8 mV at 0.70 V) at the
workload's power, which is 3% at 1.25 times that power. The drop of each rail in r26 sign-off is
given in the following table. The supply was held ideal at 100 source points per rail, five
points on each of the two M9 straps under every bump pad of the rail's net.

======  ============  ==========  =========  ===========================================
Rail    Worst drop    Share       Average    Worst point
======  ============  ==========  =========  ===========================================
VDD     7.68 mV       1.10%       3.24 mV    clock buffer at (447.2, 5.7) um
VSS     9.08 mV       1.30%       3.46 mV    clock leaf buffer at (331.4, 68.6) um
======  ============  ==========  =========  ===========================================

The drop of the bumps, the package and the chip's grid down to the block's M9 adds to these
figures and must fit the rest of the chip's budget. ``build/handoff/reports/ir.rpt`` lists the
source points.

7 Test
======

The chip selects the test modes with ``test_mode`` and ``scan_en`` and supplies the clocks that
each mode needs, as given in the following table. Both must be held low in mission mode.

=========  ===========  =========  ========================================  ==========================
Mode       test_mode    scan_en    Clocks                                    Resets
=========  ===========  =========  ========================================  ==========================
func       0            0          ``clk`` 1 GHz, ``aclk`` 500 MHz,          from the chip, ``trst_n``
                                   ``tck`` up to 50 MHz or parked            low while the TAP is idle
shift      1            1          all three at 10 ns from the tester,       all held high
                                   in phase at the block's pins
capture    1            0          as in func                                all held high
mbist      0            0          ``clk`` 1 GHz, ``tck`` 1 to 50 MHz from   ``rst_n`` and ``trst_n``
                                   start until done has been read            high
=========  ===========  =========  ========================================  ==========================

The block's TAP has no boundary-scan register and can be placed in the chip's TAP chain or reached
on its own. MBIST is started and read through it with the sequence of the Balloch-MLS Interface,
section 6.2. The 24 scan chains, their protocol and the hand-off table written by ``make chains``
are described in the Balloch-MLS Interface, section 7. r26's final netlist passed the gate-level
MBIST runs of sign-off and the shift simulation of every chain.

8 Estimates and open items
==========================

Some figures above are estimates, and some effects are not covered, as listed below.

* The SRAM has a typical timing view only. Sign-off uses it at SS and FF with a derate of 10%
  instead of 5%, so every path through a macro is an estimate.
* The SRAM power is what its Liberty view gives, raised to 3 mW per active macro, so the power and
  the IR drop are estimates. The GDS holds the macro as an abstract without a layout.
* The activity for the functional power comes from a simulation without cell delays, so glitch
  power is left out. The test modes are vectorless estimates from set activities (section 6.2).
  Every power figure is at TT.
* The IR drop is static, with an ideal supply at the source points. No dynamic drop and no package
  have been analysed.
* One set of RC rules serves the slow and the fast corner.

No sign-off check is open in run r26. The margins that are small are listed below, so that the
chip can keep them in view.

* Hold at FF is met by 0.1 ps, on the scan input of ``u_band5.skid_tail``, a path inside the
  block that every mode times. The ECO round left nine endpoints between 0 and 3 ps at FF. A
  chip-level timing run that loads the block's clock tree or parasitics differently from the
  block's own sign-off can read them below zero, so hold inside the block should be timed flat
  with the netlist and SPEF at the chip level.
* Setup at SS is met by 39.3 ps, inside the detector. At the ports the tightest setup is 57.8 ps
  on ``est*`` and 71.5 ps on the sample inputs (section 4).
* The data slew at the port buffer of ``est6_sfo[22]`` is 292.5 ps at SS against 320 ps.
  Synthesis merged the equal drift registers of the two bands, so a register of band 5 drives a
  buffer at each band's stretch of the south edge.
* The block has 118,159 cells after synthesis against about 48,000 planned, and the router
  needed 43.2 GB of memory.

9 Views
=======

The block is handed over as the views below. ``make handoff`` writes each of them from the
final database into ``build/handoff`` and then reads them back in a chip-level wrapper. None is
kept in the repository. A build made with earlier flow scripts is kept as it is with
``make -o build/balloch_mls/6_final.gds handoff``, since make would otherwise rerun each stage
whose stamp has changed.

The following table lists the views.

=========  ========================================  ==================================================
View       File in ``build/handoff``                 Content
=========  ========================================  ==================================================
GDS        ``gds/balloch_mls.gds``                   merged layout of the flow, SRAMs as abstracts
LEF        ``lef/balloch_mls.lef``                   abstract with signal, supply pins, obstructions
Liberty    ``lib/balloch_mls.{SS,TT,FF}.lib``        timing model at each corner
Netlist    ``netlist/balloch_mls.routed.v``          scan and MBIST netlist with fill, taps and decaps
Netlist    ``netlist/balloch_mls.sim.v``             the same without physical-only cells
SPEF       ``spef/balloch_mls.{SS,TT,FF}.spef``      routed parasitics
SDC        ``sdc/balloch_mls.MODE.CORNER.sdc``       constraints of each mode for the Liberty model
=========  ========================================  ==================================================

9.1 Abstract
------------

The macro is 480.60 um by 96.12 um. Signal pins are on M4 and M5 at the places given in section
4. M1 to M7 are obstructed over the whole block. The VDD and VSS pins are the straps of the
block's M8 and M9 mesh, 1.8 um wide, and the chip's grid must connect to them on those layers.
M8 and M9 carry no obstruction.

The following table gives the supply pins.

=====  ==========================  ==========================
Net    M8 straps (east to west)    M9 straps (north to south)
=====  ==========================  ==========================
VDD    15                          77
VSS    15                          76
=====  ==========================  ==========================

9.2 Timing model
----------------

Each corner has its own library (``balloch_mls_SS``, ``balloch_mls_TT``, ``balloch_mls_FF``),
in ps and fF, with one cell ``balloch_mls``. The model is made from the routed block with its
own extraction and propagated clocks, so every setup, hold and clock-to-output arc counts from
the clock port and includes the block's clock insertion. The clock pins also carry the shortest
and longest insertion (``min_clock_tree_path`` and ``max_clock_tree_path``). The model is made in
functional mode with ``scan_en`` and ``test_mode`` left free, so it holds the arcs of every mode,
scan ports included. The port drivers and output loads of the budgets are not part of the model,
because the chip's SDC places them at every port. Each input is instead given the transition that
its driver gives it in the block in functional mode, for example 69 ps rising on ``clk`` at SS.

Four limits of the model must be taken into account at the chip level.

* The arcs carry no on-chip-variation derate. An input's setup or hold arc therefore lacks 5% of
  its data path and of the capturing register's insertion, so the chip reads those checks
  optimistic by up to that amount. The chip's derate does apply to the clock-to-output arcs.
* The clock-to-output arcs hold the late delay only. Hold at the block's outputs must be timed
  with the netlist and SPEF.
* The raw resets (``rst_n``, ``aresetn``, ``trst_n``) are limited to 1 ns with the clock latency
  ignored. That limit cannot be applied through arcs that include the insertion, so reset timing
  must also be taken from the netlist and SPEF.
* The arcs have no input-transition axis and hold for the transitions above. A clock that reaches
  the pin with a sharper edge makes the block's tree faster than the arcs say. An ideal edge on
  ``clk`` would make every clock-to-output time of ``clk`` 11 ps shorter at SS (run r26).

9.3 Parasitics
--------------

The routed block is extracted once with OpenRCX and the platform's ``rcx_patterns.rules``, which
holds a single process corner. The three SPEF files are that one extraction. The via resistances
are those of the platform's ``setRC.tcl``, as in sign-off's extraction, and on the database of run
r26 the SPEF is the same as sign-off's but for its date line.

9.4 Constraints
---------------

Each mode has one SDC per corner, written from the mode's constraints as sign-off reads them. The
block's budgets count from the mean clock arrival at its registers, which its constraints name as
a register clock pin. At the chip level that pin is inside the model, so each budget is counted
from the clock port and the pin's arrival at that corner is added, the late arrival to a maximum
delay and the early arrival to a minimum delay. Case analysis on the block's own pins and the
SRAM derates are kept as comments only.

The following table gives the arrivals added in functional mode, in ps.

=======  ================  ================  ================
Corner   ``clk``           ``aclk``          ``tck``
=======  ================  ================  ================
SS       389.6 / 443.4     366.1 / 412.4     385.0 / 438.3
TT       301.2 / 343.6     278.8 / 313.8     302.2 / 342.9
FF       253.8 / 288.0     231.9 / 260.9     256.6 / 290.3
=======  ================  ================  ================

9.5 Read-back
-------------

The wrapper ``tests/handoff/balloch_chip.v`` instantiates the block once and brings every port
out under its own name. OpenROAD reads it with the technology LEF and the abstract, places the
block at 10 um from the origin and checks that every signal pin of the placed instance lies on its
layer at its place in the block, within one database unit. It also checks the supply straps and
the obstructions of section 9.1. OpenSTA reads the wrapper with each corner's Liberty model and
each mode's SDC, and compares the worst setup and hold slack of every input and the setup slack
of every output with the block's own, timed from the routed database and SPEF of the same
corner.

A check agrees when the two slacks differ by no more than 8 ps plus, at an input, the derate
share of section 9.2 taken from the port's worst path in the block. The 8 ps cover the port
drivers, which on the wrapper drive the model's pin capacitance as a lumped load and in the block
drive the extracted net. On the database of run r26 that made the clock-to-output times of
``aclk`` up to 6.4 ps later on the wrapper than in the block at SS. In shift,
capture and MBIST modes the model still holds the arcs that the block's case values block, so
there only a wrapper slack above the block's counts against the allowance. The read-back fails on
any larger difference, on a port timed in the block and not on the wrapper, and on an SDC line
that does not apply to the wrapper. ``make handoff-case`` shows that it fails on a
Liberty model with the arcs of ``in6_tvalid`` moved to 500 ps and on an abstract without that pin.

The following table gives the largest difference between the wrapper's slack and the block's in
functional mode, with its share of the allowance, from ``make handoff`` on the database of run
r26. A positive difference is optimistic.

=======  ==============  ==============  =================
Corner   Input setup     Input hold      Clock-to-output
=======  ==============  ==============  =================
SS       41.7 ps (0.90)  39.9 ps (0.92)  -6.4 ps (0.80)
TT       31.8 ps (0.86)  32.3 ps (0.92)  -5.7 ps (0.71)
FF       26.9 ps (0.84)  26.9 ps (0.88)  -5.0 ps (0.62)
=======  ==============  ==============  =================

In the other modes no input check takes a larger share of its allowance than in functional mode,
and no clock-to-output time is optimistic by more than 0.3 ps. The largest pessimism is in shift
and capture modes, where the clock-to-output time of ``s_axi_awready`` reads 166.6 ps (SS),
116.5 ps (TT) and 88.3 ps (FF) worse than in the block, and those of ``s_axi_wready`` and
``s_axi_arready`` up to 163.4 ps, because the model keeps paths that test mode blocks inside the
block.

9.6 Run times
-------------

The following table gives the run times of ``make handoff`` on the database of run r26 in three
jobs of two threads, beside a sign-off run of seven jobs. The views, the power of the test modes
and the read-back took 13 minutes from an empty ``build/handoff``, and the chain table and
reports under a minute. With commit 5c06441 the timing models, the SDC files and the read-back
were made again, in four jobs of three threads alone on the machine, in 7 minutes.

==================================================  ==============
Step                                                Time
==================================================  ==============
Abstract                                            12 s
Netlists                                            5 s
Extraction                                          39 s
Liberty model, each corner                          71 s to 76 s
SDC and block port timing, each mode and corner     93 s to 162 s
Power of a test mode                                98 s to 108 s
Read-back                                           under 10 s
==================================================  ==============
