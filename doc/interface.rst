=================================
Balloch-MLS Interface
=================================

1 Design
========

Balloch-MLS has two sample input streams, two sample output streams, estimate outputs, an
AXI4-Lite control slave, an IEEE 1149.1 TAP and scan ports. Every stream uses valid/ready: a beat
transfers at a rising edge of ``clk`` where valid and ready are both high, and valid and data are
held until then. This document gives what is seen at the ports and registers. The behaviour behind
them is in the specification.

2 Ports
=======

The ports are listed in the following table.

=====================  =====  =====  ======  ===============================================================
Port                   Dir    Width  Clock   Description
=====================  =====  =====  ======  ===============================================================
``clk``                in     1              core clock, 1 GHz
``rst_n``              in     1              core reset, active low
``aclk``               in     1              AXI clock, ``clk`` divided by two, rising edges aligned
``aresetn``            in     1              AXI reset, active low
``tck``                in     1              TAP clock, 50 MHz, asynchronous
``trst_n``             in     1              TAP reset, active low, asynchronous clear
``in6_tdata``          in     48     clk     6 GHz beat: [23:0] chain 0, [47:24] chain 1, each [11:0] I and
                                             [23:12] Q, signed
``in6_tvalid``         in     1      clk     beat valid
``in6_tready``         out    1      clk     beat accepted, a register
``in5_tdata``, ...     in     48     clk     5 GHz stream, as above
``out6_tdata``         out    48     clk     derotated beat, same layout as the input
``out6_tvalid``        out    1      clk     beat valid
``out6_tready``        in     1      clk     beat accepted by the demodulator
``out6_tag``           out    16     clk     band sample count of the beat's samples, wrapping
``out6_restart``       out    1      clk     first beat of a replay
``out5_*``                                   5 GHz outputs, as above
``est6_detect``        out    1      clk     one-cycle pulse when a band estimate goes to the tracker
``est6_valid``         out    1      clk     one-cycle pulse, the edge that loads the NCO frequency
``est6_cfo``           out    24     clk     NCO frequency word, signed, 2^-24 turn per sample
``est6_sfo``           out    24     clk     tracker offset state x at that load, ppm, signed Q8.16
``est5_*``                                   5 GHz estimates, as above
``s_axi_aw*``          in     12+2   aclk    write address channel (awaddr[11:0], awvalid, awready out)
``s_axi_w*``           in     32+5   aclk    write data channel (wdata, wstrb[3:0], wvalid, wready out)
``s_axi_b*``           out    2+2    aclk    write response (bresp[1:0], bvalid, bready in)
``s_axi_ar*``          in     12+2   aclk    read address channel (araddr[11:0], arvalid, arready out)
``s_axi_r*``           out    32+4   aclk    read data (rdata, rresp[1:0], rvalid, rready in)
``tap_tms``            in     1      tck     test mode select, sampled on the rising edge
``tap_tdi``            in     1      tck     test data in, sampled on the rising edge
``tap_tdo``            out    1      tck     test data out, changes on the falling edge, 0 outside shift
``scan_in``            in     24             scan chain inputs
``scan_out``           out    24             scan chain outputs
``scan_en``            in     1              scan shift enable, low in mission mode
``test_mode``          in     1              test mode, low in mission mode
=====================  =====  =====  ======  ===============================================================

The ingress accepts at most one beat every 3 cycles on the 6 GHz link and every 6 cycles on the
5 GHz link, after a two-beat skid buffer. The TAP is described in section 5, memory BIST in
section 6 and scan in section 7.

3 Registers
===========

The registers as built are listed below. Every register is 32 bits wide.
Bits outside the listed fields read 0 and ignore writes. Band 6 registers lie
at 0x100 to 0x12C and band 5 registers at the same offsets from 0x200.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D4C5301
     - [31:0] identification
   * - 0x004
     - CTRL
     - RW
     - 0x00000007
     - bit 0 detect6_en, bit 1 detect5_en, bit 2 track_en
   * - 0x008
     - STATUS
     - RO
     - inputs
     - bit 0 tracker busy, bit 1 replay6 active, bit 2 replay5 active, bit 3 MBIST select
   * - 0x00C
     - JUMP_COUNT
     - RO
     - 0
     - [15:0] jumps
   * - 0x100 / 0x200
     - DDC_FREQ
     - RW
     - 0
     - [23:0] signed, 2^-24 turn per input sample
   * - 0x104 / 0x204
     - DET_THRESHOLD
     - RW
     - 0x40
     - [7:0] unsigned Q0.8
   * - 0x108 / 0x208
     - MEAS_RATIO
     - RW
     - 0xD1E85B / 0xF15010
     - [23:0] angle to ppm
   * - 0x10C / 0x20C
     - NCO_RATIO
     - RW
     - 0x5004FB / 0x89A027
     - [23:0] ppm to NCO word
   * - 0x110 / 0x210
     - SFO_RATIO
     - RW
     - 0x400000 / 0x400000
     - [23:0] SFO measurement to ppm
   * - 0x114 / 0x214
     - CFO_NOISE
     - RW
     - 0x004000 / 0x004000
     - [23:0] measurement noise of the carrier estimate
   * - 0x118 / 0x218
     - SFO_NOISE
     - RW
     - 0x000A3D / 0x000A3D
     - [23:0] measurement noise of the SFO measurement
   * - 0x11C / 0x21C
     - SFO_MEAS
     - RW
     - 0
     - [23:0] signed, a write is a measurement
   * - 0x120 / 0x220
     - EST_COUNT
     - RO
     - 0
     - [15:0] estimates of the band
   * - 0x124 / 0x224
     - EST_ANGLE
     - RO
     - 0
     - [15:0] angle of the last estimate
   * - 0x128 / 0x228
     - NCO_FREQ
     - RO
     - input
     - [23:0] NCO frequency register now loaded
   * - 0x12C / 0x22C
     - REPLAY_COUNT
     - RO
     - 0
     - [15:0] restart beats taken at the band's output port (``out*_tvalid``, ``out*_tready`` and
       ``out*_restart`` high together), not replay pulses. It falls behind JUMP_COUNT when
       replays merge into one restart beat, and a jump that finds the ring empty is counted only
       when the next accepted sample leaves as its restart beat.
   * - 0x300
     - PROC_NOISE_OFFSET
     - RW
     - 0x000007
     - [23:0]
   * - 0x304
     - PROC_NOISE_DRIFT
     - RW
     - 0x000001
     - [23:0]
   * - 0x308
     - PREDICT_INTERVAL
     - RW
     - 0
     - [23:0] cycles between prediction ticks, 0 = off
   * - 0x30C
     - JUMP_THRESHOLD
     - RW
     - 0x008000
     - [23:0]
   * - 0x310
     - INIT_VARIANCE
     - RW
     - 0x640000
     - [23:0]
   * - 0x314
     - TRACK_CMD
     - WO
     - 
     - bit 0 reinitializes the tracker, reads 0
   * - 0x318
     - STATE_OFFSET
     - RO
     - input
     - [23:0]
   * - 0x31C
     - STATE_DRIFT
     - RO
     - input
     - [23:0]
   * - 0x320
     - COV00
     - RO
     - input
     - [23:0]
   * - 0x324
     - COV01
     - RO
     - input
     - [23:0]
   * - 0x328
     - COV11
     - RO
     - input
     - [23:0]

The reset values of the tracker's ratios and noise figures are derived in the specification,
section 7.8.

Every address not in the table is unmapped. Address bits [1:0] are ignored,
so a byte address selects the word that contains it. The following rules
complete the map:

* ``wstrb`` bit n enables byte n of a write. A byte beyond a register's
  fields is ignored whatever its strobe.
* A write to a RO register is answered OKAY and changes nothing.
* A write to SFO_MEAS with any of ``wstrb[2:0]`` set updates the enabled
  bytes and gives one ``sfo*_valid`` pulse. A write with none of them set does
  nothing.
* A write to TRACK_CMD with ``wstrb[0]`` and bit 0 set gives one ``reinit``
  pulse. Any other write to it does nothing. It reads 0 with OKAY.
* JUMP_COUNT, EST_COUNT and REPLAY_COUNT count their input pulses, one per
  clk cycle in which the input is high, and wrap from 0xFFFF to 0.
  EST_ANGLE takes ``est*_angle`` in every cycle in which ``est*_detect`` is
  high.
* The core reset clears the counters and EST_ANGLE and loads the reset value
  of every RW register. The MBIST hold does not reset the register file, and
  AXI accesses work during MBIST.

4 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AXI write and read of one register, accepted at one ``aclk`` edge
     - The write takes effect first, so the read returns the new value. Accesses take effect in the
       order of their acceptance edges.
   * - AXI sampling-offset write and a band estimate reaching the tracker in one cycle
     - Both are applied, in the fixed order 6 GHz estimate, 5 GHz estimate, 6 GHz sampling offset,
       5 GHz sampling offset, each with the gain computed after the one before.
   * - Two band estimates in one cycle or while the tracker is busy
     - Each waits in its source's holding register and is applied in the order above. A newer value
       of the same source replaces the waiting one.
   * - A jump during a replay
     - The replay restarts from the oldest valid sample, or from an older sample never fetched as in
       the next row. Samples already fetched leave first, in order, and the restart beat follows
       them.
   * - A jump during a long output stall, with more than 1,024 samples never fetched
     - The replay starts at the oldest sample never fetched, up to three samples older than the
       oldest valid one, so every accepted sample leaves at least once. Samples already fetched
       leave first, in order.
   * - MBIST start during traffic
     - The receive path is held in its core-reset state at once. A pending output beat is dropped,
       ``in*_tready`` and ``out*_tvalid`` are low until MBIST is deselected, and the ring pointers
       and fill counts are then clear, so no March data is replayed.
   * - A ring write and a ring read on one bank in one cycle
     - The write goes first and the read waits one cycle, except for the first read of a replay,
       which goes first while the completed word waits one cycle in the write buffer. Nothing is
       visible at the ports.
   * - A reset during a transfer between ``aclk`` and ``clk``
     - ``rst_n`` alone answers an access accepted before the first ``clk`` edge that samples it
       low as usual, and one accepted at that edge or later with SLVERR (a read returns 0). Such a
       write has no lasting effect. ``aresetn`` alone completes an accepted write in the register
       file and loses its response. The rules are in the specification, section 14.6.
   * - A transfer on a stream port in the cycle a core reset begins
     - A beat can complete up to the second ``clk`` edge after the first edge that samples
       ``rst_n`` low. Later beats are not accepted, and a beat held at the output is dropped.

5 Test access port
==================

5.1 Operation
-------------

The test access port is an IEEE 1149.1 controller with a 4-bit instruction register and no
boundary-scan register. ``tap_tms`` and ``tap_tdi`` are sampled on the rising edge of ``tck``, and
``tap_tdo`` changes on the falling edge, so the tester strobes TDO at the next rising edge. The
block has no tri-state output, so ``tap_tdo`` is driven low in every state other than Shift-IR and
Shift-DR. ``tck`` is signed off at 20 ns.

The controller enters Test-Logic-Reset when ``trst_n`` is low, which needs no ``tck`` edge, or
after five rising edges of ``tck`` with ``tap_tms`` high. Test-Logic-Reset loads IDCODE and clears
the MBIST select and start. While ``test_mode`` is 1 the ``trst_n`` clear is blocked, because the
scan chains then own the TAP's flops.

The instruction register captures 0b0001 in Capture-IR and is shifted least significant bit
first. A new instruction takes effect at the rising edge of ``tck`` that leaves Update-IR. Pause-IR
and Pause-DR may be used in any scan.

5.2 Instructions
----------------

The instructions and their data registers are listed in the following table. Codes not listed
select BYPASS.

=============  ======  ======  ===========================================  =================
Instruction    Code    Length  Captured in Capture-DR                       Loaded in Update-DR
=============  ======  ======  ===========================================  =================
IDCODE         0b0001  32      0x1B0C_A001                                  nothing
MBIST_CTRL     0b1000  2       bit 0 start, bit 1 select                    start and select
MBIST_STATUS   0b1001  9       bit 0 done, bits 8:1 ``pass[7:0]``           nothing
MBIST_SIG      0b1010  512     ``signature[511:0]``                         nothing
BYPASS         0b1111  1       0                                            nothing
=============  ======  ======  ===========================================  =================

All data registers share one 512-bit shift register. Bit 0 is the first bit out of TDO, and TDI
enters at the top bit of the selected length, so a bit shifted in reaches TDO after exactly the
register's length. MBIST_CTRL loads both bits at the rising edge of ``tck`` that leaves Update-DR.

MBIST_STATUS and MBIST_SIG capture their values qualified by the reported done bit. This bit is
the MBIST done flag after its synchronizer into ``tck``, forced to 0 while start is set. Pass and
signature therefore read as 0 until a run has completed, and a done flag left from an earlier run
is hidden while a new start is pending.

6 Memory BIST
=============

6.1 Conditions
--------------

Each band slice has one March C- engine that tests its four macros in parallel, one operation per
``clk`` cycle, and compresses the read data of each macro in a 64-bit MISR. The TAP starts both
engines and reads the results. A run needs the following conditions:

* ``test_mode`` and ``scan_en`` low.
* ``rst_n`` high, with the core out of reset.
* ``trst_n`` high for at least two ``clk`` cycles, because the core ignores the TAP while its copy
  of ``trst_n`` is low.
* ``clk`` running. A run takes 10,243 ``clk`` cycles from launch to done, 10.243 us at 1 GHz.
* ``tck`` running at 1 MHz or faster from the Update-DR that sets start until done has been read.
  The TAP clears start only after it has sampled done low and then high, and the done of an
  earlier run is low only during the 10.243 us of the new run. With ``tck`` stopped, or slower
  than about 100 kHz, through a second run, MBIST_STATUS therefore never reports done.

``aclk`` is not needed, and AXI accesses work during MBIST. From a few ``clk`` cycles after select
is set until it is cleared, the receive path is held in its core-reset state: ``in*_tready`` and
``out*_tvalid`` are low, a pending output beat is dropped and the ring contents are lost.

6.2 Access sequence
-------------------

A complete run is made with the steps below. Each instruction is loaded through Shift-IR, each
data register through Shift-DR, and every scan returns to Run-Test/Idle.

#. Hold ``trst_n`` low for at least 20 ns, release it with ``tap_tms`` at 1 and go to
   Run-Test/Idle.
#. Load MBIST_CTRL and shift 0b11 into its data register. Select and start are set at Update-DR,
   and the run is launched a few ``clk`` cycles later.
#. Load MBIST_STATUS and scan its 9 bits with TDI at 0 until bit 0, the first bit out, is 1.
   Bits 8:1 of the last scan are ``pass[7:0]``.
#. Load MBIST_SIG and scan its 512 bits. Bits 64m + 63 to 64m hold the signature of macro m.
#. Load MBIST_CTRL and shift 0b00. The receive path leaves its hold with the ring empty.

The TAP clears start by itself once it has seen done go low and then high, so a second run is
launched by shifting 0b11 into MBIST_CTRL again. Clearing select (0b00 or 0b01), or asserting
``trst_n``, stops a run in progress. Done then stays low and MBIST_STATUS reads 0. Only a shift of
0b11 launches a run. Any other value keeps the result of a completed run until the next launch or
core reset, and MBIST_STATUS and MBIST_SIG read it while start is clear (0b00 or 0b10).

A core reset (``rst_n`` low) clears done and pass and loads the seed into every MISR within five
``clk`` cycles, but the reported done falls only at the second ``tck`` edge after that. A capture
in that ``tck`` cycle reads done with every pass bit 0, which looks like eight failing macros, and
a capture within the five ``clk`` cycles can mix old and new bits. The tester must not read MBIST_STATUS or
MBIST_SIG across a core reset.

6.3 Macro numbering
-------------------

The macros are numbered as in the following table.

=====  ===========================  ==================  ====================
Macro  Instance                     MBIST_STATUS bit    MBIST_SIG bits
=====  ===========================  ==================  ====================
0      ``u_band6.u_ring.u_sram0``   1                   63 to 0
1      ``u_band6.u_ring.u_sram1``   2                   127 to 64
2      ``u_band6.u_ring.u_sram2``   3                   191 to 128
3      ``u_band6.u_ring.u_sram3``   4                   255 to 192
4      ``u_band5.u_ring.u_sram0``   5                   319 to 256
5      ``u_band5.u_ring.u_sram1``   6                   383 to 320
6      ``u_band5.u_ring.u_sram2``   7                   447 to 384
7      ``u_band5.u_ring.u_sram3``   8                   511 to 448
=====  ===========================  ==================  ====================

6.4 Expected results
--------------------

The expected results are given in the following table. The signatures were computed with the
reference model (``mls_model_mbist::good_signature`` and ``mls_model::mbist_stuck_signature``). The
two stuck bits are those of the gate-level MBIST runs in sign-off, where the stuck bit is forced
in every word of the macro.

=================================  ==============  ======================  =====================
Macros                             MBIST_STATUS    Pass bits 7 to 0        Signature of the macro
=================================  ==============  ======================  =====================
all good                           0x1FF           1111_1111               0x0C7F_AD2F_10F7_69E0
macro 6, bit 17 stuck at 1         0x17F           1011_1111               0xD506_59BF_4F49_0B3A
macro 1, bit 5 stuck at 0          0x1FB           1111_1101               0xB96D_C550_CA41_F5C5
=================================  ==============  ======================  =====================

A faulty macro clears its own pass bit only, and every other macro keeps the good signature. The
specification gives further examples with a bit stuck in a single word (section 15.1.6).

The gate-level simulation of the final netlist of run r15 gave these pass bits for all three
cases, four runs each, and each bench compared all eight signatures with the model and found no
difference (``make reports``, test results).

7 Scan
======

7.1 Protocol
------------

The block has 24 scan chains. Chain c shifts from ``scan_in[c]`` to ``scan_out[c]``. The signals
in shift and capture are given in the following table.

========================  ================================  ================================
Signal                    Shift                             Capture
========================  ================================  ================================
``test_mode``             1                                 1
``scan_en``               1                                 0
``clk``, ``aclk``,        10 ns from the tester, in phase   as in mission mode (1, 2 and
``tck``                                                     20 ns)
``rst_n``, ``aresetn``,   1                                 1
``trst_n``
``scan_in[c]``            changed after a rising edge       not used
``scan_out[c]``           strobed before the next rising    strobed before the next rising
                          edge                              edge
========================  ================================  ================================

One shift cycle is one rising edge of the three clocks. The other inputs must be held at known
values. In test mode the reset synchronizers are bypassed, so the reset ports act on the
registers directly, and the macros' chip enables are held off.

7.2 Chains
----------

Every register of the block is in a chain, the reset synchronizers and the TAP included. Each
register passes the bit on inverted, and latches do not invert. The latency of a chain is the
number of rising edges from the one after which a bit is applied at ``scan_in[c]`` to the last one
before it is strobed at ``scan_out[c]``. The bit then appears inverted if the chain holds an odd
number of registers. Until the latency has been shifted, ``scan_out[c]`` shows the state left in
the chain.

Where a chain passes from ``aclk`` or ``tck`` to ``clk``, a lockup latch (DLLx1) is placed that is
transparent while the launching clock is low. It adds no shift cycle. The TDO register
``u_tap.tap_tdo`` is the only falling-edge register. It is the first cell of the ``tck`` chain and
takes ``scan_in`` at the falling edge, so that chain's latency is one less than its register
count.

The chains of run r15 are summarized in the following table (``make chains``). Chain numbers and
lengths follow the placement, so the table of the delivered layout must be used.

=================  ==================  =========  =======  =======  =======
Chains             Clocks in order     Registers  Latches  Latency  Inverts
=================  ==================  =========  =======  =======  =======
0 to 6, 9, 10      ``clk``             1,061      0        1,061    yes
7                  ``aclk`` (88),      1,061      1        1,061    yes
                   ``clk``
8                  ``tck`` (542),      1,061      1        1,060    yes
                   ``clk``
11 to 23           ``clk``             1,060      0        1,060    no
=================  ==================  =========  =======  =======  =======

The 24 chains hold 25,451 registers. ``make chains`` writes the hand-off table
(``build/handoff/scan_chains.rpt``), which lists every cell of every chain in shift order with its
clock, edge and cell type, from the stitching stage's chain definitions and the final netlist.

7.3 Results
-----------

The results of run r15 on the final netlist are given in the following table.

==============================================  =============================================
Item                                            r15
==============================================  =============================================
Shift simulation of every chain at 100 MHz      pass, 1,125 shift cycles (``make scan-shift``)
Damaged shift case                              fails on 2 chains (``make scan-shift-case``)
Shift mode, worst setup at SS                   +612.4 ps at ``tap_tdo`` (sign-off)
Shift mode, worst hold at FF                    +2.0 ps (sign-off)
Capture mode, worst setup at SS                 +27.7 ps (sign-off)
Capture mode, worst hold at FF                  +2.0 ps (sign-off)
==============================================  =============================================

The shift simulation has zero delay. Capture cycles have not been simulated, and no test patterns
have been generated, so the fault coverage is not known. The macros are in no chain, and because
they are disabled in test mode their read data is undefined in a capture cycle.
