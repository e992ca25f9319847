# Balloch-MLS

Balloch-MLS is the multi-link receive synchronizer of a Wi-Fi 7 client chip. It takes two receive
chains from the 6 GHz link at 320 Msps and two from the 5 GHz link at 160 Msps, detects each
packet's legacy short training field, tracks one crystal offset and drift for both links in a
joint Kalman filter, and derotates every chain with its own NCO. Each chain keeps its last 1,024
samples in SRAM and replays them through the derotator when the shared estimate jumps. The block is
one flat ASAP7 layout at 1.0 GHz with eight fakeram_256x64 macros, full scan and memory BIST
through an IEEE 1149.1 TAP.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst).

![Routed block](doc/layout.png)

The picture shows M2 to M6 of the GDS of run r09 (`make picture`, scripts/layout_picture.py), 480.6
by 96.1 um, with the eight macros in a row across the middle; M1, the cell layers and the M7 to M9
supply mesh are left out.

## Status

The design is not signed off. The RTL, reference model and testbenches are complete and frozen
(below). Run r09 took the frozen RTL through every stage to GDS (`make final`, commit 3458f75's
flow) and the full `signoff run` in all four modes at SS, TT and FF was recorded on it
(runs/r09_routed.rst, runs/signoff.csv). It ended SIGNOFF FAIL: 24 checks passed, and slack
(hold only), electrical (one slew), clocks (clock slew at TT) and IR drop failed. Each miss is
listed in `signoff/pending` with its figure and cause; the table below gives r09's figures, the
latest that sign-off measured.

Commit 18a3e7f answers each of those misses in the flow: a denser M8/M9 mesh (1.8 um straps, VDD
and VSS alternating every 3.125 um) with two own-net M9 straps and ten source points under each
bump, hold checks of the clk and tck crossings and a 20 ps stricter input minimum delay in the
flow's own constraints, clock leaf clusters of at most 16 registers within 30 um, and 10% slew
margin in repair. Run r10 (runs/r10_mesh_hold.rst), the first `make signoff` from a clean
checkout, reached global routing with no overflow, hold +11.2 ps and setup met on every endpoint
but the scan-only `scan_in[8]` to `u_tap.tap_tdo` path, in the flow's own session. Its detailed
route, at 12 threads, was killed for memory in the second pass (47.3 GB of 47), so r10 has no
routed database and no sign-off figure. Detailed routing now runs with 8 threads. The ECO stage
(flow/eco.tcl, `make eco`) is not in the chain to the GDS; its one run did not converge.

RTL freeze was declared at commit 3a36348, the last commit that changed `rtl/`. It registers the
AND of the two MBIST done flags before the TAP's synchronizer, after the crossing check of run r08
found the combinational AND there; the crossing check passes on r09. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, named in its commit. The outline
is fixed at a die of 480.600 by 96.120 um and a core of 478.440 by 93.960 um, the size that the
54% starting utilization gave (doc/plan.rst, sections 17.1 and 21).

The table compares the targets with the figures measured. Each figure names its run. "r09
sign-off" is `signoff run signoff/balloch_mls.toml --record -j 12` on r09's final database and GDS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, extracted | >= 0 | met; worst +26.5 ps (func SS) | r09 sign-off |
| Hold, every mode, SS/TT/FF, extracted | >= 0 | -37.8 ps on 199 shift-mode endpoints at FF (clk into the TAP's data register); -5.3 ps on 20 endpoints at FF in the other modes (listed) | r09 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | one slew of 322.1 ps against 320 ps (listed) | r09 sign-off |
| Clock slew at TT | <= 60 ps | 86.2 ps on 54 of 25,453 clock pins, one gated leaf net (listed) | r09 sign-off |
| Static IR drop per rail | <= 2.4% at the workload's power | VDD 3.30%, VSS 3.47%, bumps fed over their footprint, first mesh (listed); the denser mesh of r10 has not been measured | r09, `--only power,ir` |
| Power in the peak window | | 90.9 mW, SRAM estimate included | r09 sign-off |
| Routing, DRC, LVS, grid, macros, placement | pass | pass (0 router violations; DRC on 98 of 490 windows; LVS with the SRAM as its LEF pins) | r09 sign-off |
| Gate simulation, equivalence, RTL, structure, crossings | pass | pass on the final netlist, MBIST included | r09 sign-off |
| Global route overflow | 0 | 0 (19.8% of resources used); r10: 0 (19.96%) | r09, r10 |
| Detailed route violations | 0 | 0 after 7 passes, 630,843 um of wire; r10 killed for memory in pass 2 | r09, r10 |
| 6 GHz input capacity | >= 320 Msps | 333.5 Msps | r09 sign-off bench |
| 5 GHz input capacity | >= 160 Msps | 166.8 Msps | r09 sign-off bench |
| Replay catch-up at 320 Msps | <= 1,600 cycles | 1,504 cycles | r09 sign-off bench |
| Update latency, tracker idle | <= 16 cycles | 11 cycles | r09 sign-off bench |
| RTL lines and branches covered | 90% each | pass; top bench alone 99.5% and 98.3% | r09 sign-off |
| Mutants | 85% of 30, 70% of 20 control | pass; 96.7% of all by the top bench alone | r09 sign-off |
| Outline | 5:1 at 54% | 480.6 x 96.1 um, 55.7% placed, 60.0% final (fill left out) | r09, `make check-final` |
| Size | about 48,000 cells | 117,849 cells after synthesis (W = 32), 144,945 in the final database besides fill (listed) | r09 |
| Scan chains | 24, within 5% of the mean | 24, within 0.05%, 2 lockup latches, none ending on a synchronizer | r09, `make check-final` |
| Scan shift of every chain, final netlist, 100 MHz | pass | pass; fails on the damaged case | r09, `make scan-shift scan-shift-case` |
| SLVT share | <= 35% of cells | 9.1% of the final cells | r09, `make check-final` |
| Clock insertion and skew, extracted, SS | | clk 279 to 429 ps (skew 150 ps) over 24,837 sinks, aclk 180 ps (3 ps), tck 323 to 399 ps (75 ps) | r09, `make clocks` |
| Four-state simulation after reset | no unknown control output | RTL passes; the synthesized netlist reads `out5_tag` as unknown (listed) | `make four-state` |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/balloch_mls.toml --only lock,design,bench,coverage,mutants`, the flow
through scan stitching with the constraint check of every mode, `signoff run --early` on the
stitched database, and the floorplan check, which also holds the scan chains, the macros' pins
on their routing tracks and the sign-off IR sources on the M9 straps of their nets, together with
its four deliberately broken cases. The IR sources in signoff/balloch_mls.toml are written by
scripts/bump_sources.py.

    make signoff

rebuilds everything from a clean checkout to GDS (`make final`), runs the full `signoff run` on it,
and then the project's own checks: the scan-shift simulation of every chain of the final netlist
and its damaged case, the four-state simulation after reset and its damaged case, the floorplan and
chain check on the final database, and the clock report of insertion delay and skew at each corner.
It takes hours and runs outside CI. Its steps were run one by one on r09 (flow 2 hours 53 minutes
with the detailed router at 12 threads and a peak of 46 GB of memory, sign-off 59 minutes). Run
r10 was the first `make signoff` from a clean checkout; it stopped in detailed routing for
memory, so `make signoff` has not yet run to its end. After a failed flow step, the later steps
are counted as failed without running. Single stages are
`make synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `grt`, `route`, `eco` (not in
the chain yet) and `final`,
each redone only when the content of its inputs or settings changed.

## Tools

The flow uses Yosys with its built-in read_slang, OpenROAD, OpenSTA, KLayout, Verilator and Icarus Verilog,
with the ASAP7 platform of OpenROAD-flow-scripts read where it is installed. Sign-off is the
installed `signoff` command, which the project needs and does not contain.
