======================================
Balloch-MLS Integration Notes
======================================

1 Design
========

Balloch-MLS is one flat ASAP7 block with a die of 480.600 by 96.120 um, eight fakeram_256x64
macros in a row across its middle, full scan and memory BIST through its own IEEE 1149.1 TAP. It
runs its core at 1.0 GHz from ``clk``, its AXI4-Lite slave from ``aclk`` and its TAP from ``tck``.
The ports and registers are given in the Balloch-MLS Interface.

The figures below come from run r22, release 1.0, which signed off commit 499d66c: the layout
of the clean run r20 (commit cff1749) with the net names of run r21 and the two threshold-voltage
swaps of the ECO round. Its sign-off ran in every mode at SS, TT and FF and passed. "r22 sign-off"
is that run's ``signoff run``, whose reports ``make reports`` collects, and the hand-off views
were made by ``make handoff`` on its final database. Each table names the run and step that made
it. Section 8 lists the estimates and what is left open.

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
following table for r22 sign-off (extracted parasitics, mode func). The port budgets of section 4
count from the mean.

=========  ======  =========  ========  ========  ========
Clock      Corner  Registers  Min ps    Mean ps   Max ps
=========  ======  =========  ========  ========  ========
``clk``    SS      24,821     353.0     393.5     414.2
``clk``    TT      24,821     269.0     303.4     325.1
``clk``    FF      24,821     223.0     253.9     279.2
``aclk``   SS      89         357.9     369.8     405.9
``aclk``   TT      89         269.3     281.6     302.7
``aclk``   FF      89         221.6     234.0     248.1
``tck``    SS      543        325.6     375.4     577.1
``tck``    TT      543        252.5     290.9     433.6
``tck``    FF      543        212.9     245.1     358.1
=========  ======  =========  ========  ========  ========

The r22 clock report (``make clocks``), which also counts the eight SRAM clock pins and takes each
pin midway between its early and late arrival, gives ``clk`` from 336.8 to 414.2 ps at SS and
from 215.4 to 279.2 ps at FF, the SRAM pins being the earliest. At the 596 port registers of
``clk`` the spread from the mean is at most 20.7 ps at SS, 21.8 ps at TT and 25.3 ps at FF (r22
sign-off, limit 50 ps). The largest ``tck`` arrival is the falling-edge ``u_tap.tap_tdo`` on the
ungated branch. The mean of ``aclk`` is 23.7 ps ahead of that of ``clk`` at SS and 19.9 ps at FF,
and sign-off times the crossing between the two with these insertions.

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
r22 sign-off met it with +315.5 ps at SS (recovery from ``trst_n`` to the instruction register,
``u_tap.ir[0]``).

4 Port timing
=============

Every port is registered inside the block. The budgets are the time left outside the block,
counted from the mean clock arrival at the block's registers (section 2). The minimum delay of
every input is 0. The budgets and the slack that r22 sign-off left inside them in mode func are
given in the following table. Setup is tightest at SS and hold at FF for every group of ports.

===============================  =====  ==========  =========  ===================  =================
Ports                            Dir    Clock       Budget     Setup slack at SS    Hold slack at FF
===============================  =====  ==========  =========  ===================  =================
``in*_tdata``, ``in*_tvalid``    in     ``clk``     0.45 ns    +2.4 ps              +29.0 ps
``in*_tready``                   out    ``clk``     0.45 ns    +265.9 ps            +61.7 ps
``out*_tready``                  in     ``clk``     0.40 ns    +22.0 ps             +45.6 ps
other ``out*``                   out    ``clk``     0.40 ns    +116.0 ps            +40.8 ps
``est*``                         out    ``clk``     0.40 ns    +98.5 ps             +68.7 ps
``s_axi_*``                      in     ``aclk``    1.0 ns     +427.3 ps            +28.4 ps
``s_axi_*``                      out    ``aclk``    1.0 ns     +587.1 ps            +28.7 ps
``tap_tms``, ``tap_tdi``         in     ``tck``     8 ns       +11.50 ns            not reported
``tap_tdo``                      out    ``tck``     8 ns       +1.62 ns             +10.16 ns
``scan_in``                      in     ``clk``     0.40 ns    +198.6 ps            +46.8 ps
``scan_out``                     out    ``clk``     0.40 ns    +366.0 ps            +39.7 ps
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
func       87.7 mW     r22 sign-off, activity of the workload run, TT
shift      22.7 mW     r22, ``make mode-power``, vectorless at 100 MHz
capture    212.6 mW    r22, ``make mode-power``, vectorless, one at-speed cycle
mbist      63.6 mW     r22, ``make mode-power``, vectorless; clock network 20.6 mW
=========  ==========  ===================================================================

The functional power divides as in the following table (r22 sign-off).

=======================  ========  =======================  ========
Kind                     mW        Group                    mW
=======================  ========  =======================  ========
internal                 65.21     clock network            20.03
switching                19.48     registers                23.94
leakage                  1.44      combinational logic      19.44
SRAM addition            1.60      macros                   24.31
total                    87.73     total                    87.72
=======================  ========  =======================  ========

The eight macros draw 22.71 mW by their Liberty view. Each macro is taken at 3 mW when active, so
1.60 mW is added over the window and is not split by kind. In mbist mode all eight macros are
accessed in every ``clk`` cycle.

6.3 IR drop
-----------

The static IR drop allowed inside the block is 2.4% of the supply (16.8 mV at 0.70 V) at the
workload's power, which is 3% at 1.25 times that power. The drop of each rail in r22 sign-off is
given in the following table. The supply was held ideal at 100 source points per rail, five
points on each of the two M9 straps under every bump pad of the rail's net.

======  ============  ==========  =========  ===========================================
Rail    Worst drop    Share       Average    Worst point
======  ============  ==========  =========  ===========================================
VDD     8.23 mV       1.18%       3.21 mV    clock buffer at (107.2, 45.1) um
VSS     9.65 mV       1.38%       3.44 mV    SRAM clock buffer at (386.2, 68.6) um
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
are described in the Balloch-MLS Interface, section 7. r22's final netlist passed the gate-level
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

No sign-off check is open in run r22. The margins that are small are listed below, so that the
chip can keep them in view.

* Setup at SS is met by 2.4 ps, from ``in6_tvalid`` to ``u_band6.skid_ready``, inside the
  0.45 ns input budget. A chip that delivers ``in6_tvalid`` later than the budget breaks it.
* Hold at FF is met by 4.9 ps, on a scan path inside the block.
* The data slew at the buffers of ``est5_sfo[13:14]`` and ``est6_sfo[13:14]`` is 311.3 ps at SS
  against 320 ps. Synthesis merged the equal drift registers of the two bands, so one inverter
  after the register drives a buffer at each band's stretch of the south edge. The ECO round
  swapped those two inverters for their SLVT twins, which leaves their footprint and every wire
  unchanged.
* The block has 117,835 cells after synthesis against about 48,000 planned, and the router
  needed 43.1 GB of memory.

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
scan ports included. The port driver of the budgets is not part of the model, because the chip's
SDC places it in front of every port.

Three limits of the model must be taken into account at the chip level.

* The arcs carry no on-chip-variation derate. An input's setup or hold arc therefore lacks 5% of
  its data path and of the capturing register's insertion, so the chip reads those checks
  optimistic by up to that amount. The chip's derate does apply to the clock-to-output arcs.
* The clock-to-output arcs hold the late delay only. Hold at the block's outputs must be timed
  with the netlist and SPEF.
* The raw resets (``rst_n``, ``aresetn``, ``trst_n``) are limited to 1 ns with the clock latency
  ignored. That limit cannot be applied through arcs that include the insertion, so reset timing
  must also be taken from the netlist and SPEF.

9.3 Parasitics
--------------

The routed block is extracted once with OpenRCX and the platform's ``rcx_patterns.rules``, which
holds a single process corner. The three SPEF files are that one extraction. The via resistances
are those of the platform's ``setRC.tcl``, as in sign-off's extraction, and on the database of run
r22 the SPEF is the same as sign-off's but for its date line.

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
SS       367.2 / 419.9     350.0 / 394.3     350.7 / 400.2
TT       282.8 / 323.9     268.2 / 302.0     272.1 / 309.6
FF       237.5 / 270.3     224.0 / 252.1     229.6 / 260.6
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
transitions, which are ideal in the model and come from the port driver in the block. On the
database of run r22 they moved the clock-to-output times by up to 7.0 ps at SS. In shift,
capture and MBIST modes the model still holds the arcs that the block's case values block, so
there only a wrapper slack above the block's counts against the allowance. The read-back fails on
any larger difference, on a port timed in the block and not on the wrapper, and on an SDC line
that does not apply to the wrapper. ``make handoff-case`` shows that it fails on a
Liberty model with the arcs of ``in6_tvalid`` moved to 500 ps and on an abstract without that pin.

The following table gives the largest difference between the wrapper's slack and the block's in
functional mode, with its share of the allowance, from ``make handoff`` on the database of run
r22. A positive difference is optimistic.

=======  ==============  ==============  =================
Corner   Input setup     Input hold      Clock-to-output
=======  ==============  ==============  =================
SS       41.1 ps (0.85)  40.2 ps (0.95)  -7.0 ps (0.88)
TT       32.2 ps (0.84)  28.5 ps (0.82)  -6.8 ps (0.85)
FF       25.9 ps (0.80)  22.2 ps (0.74)  -6.2 ps (0.78)
=======  ==============  ==============  =================

In the other modes no input check takes a larger share of its allowance than in functional mode,
and no clock-to-output time is optimistic by more than 6.1 ps. The largest pessimism is in shift
and capture modes, where the clock-to-output time of ``s_axi_arready`` reads 91.9 ps (SS),
68.9 ps (TT) and 53.8 ps (FF) worse than in the block, and those of ``s_axi_awready`` and
``s_axi_wready`` up to 65.3 ps, because the model keeps paths that test mode blocks inside the
block.

9.6 Run times
-------------

The following table gives the run times of ``make handoff`` on the database of run r22, in two
jobs of two threads at low priority beside the sign-off run of 12 jobs. The views and their
read-back took 56 minutes from an empty ``build/handoff``. The power of the test modes took
253 s to 262 s a mode, and the chain table and reports under a minute.

==================================================  ==============
Step                                                Time
==================================================  ==============
Abstract                                            58 s
Netlists                                            24 s
Extraction                                          126 s
Liberty model, each corner                          409 s to 619 s
SDC and block port timing, each mode and corner     261 s to 1,025 s
Read-back                                           6 s
==================================================  ==============
