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

![Floorplan by unit](doc/layout.png)

The picture is the placement of run r22's final layout (`make picture`, scripts/layout_picture.py),
480.6 by 96.1 um, north up. Registers are coloured by unit, the other cells are grey, the eight
SRAM macros are dark grey, and the ticks on the edges are the signal pins: sample inputs on the
north edge, outputs and estimates on the south edge, and AXI, TAP and scan on the west edge.

## Results

The table compares the targets with run r23 (runs/r23_clean_signoff.rst): `make signoff` of
commit 0db1242 on a fresh clone with empty build and home folders, run in two invocations in one
folder (the first, of commit 71f92a1, stopped at global route; the commits between them change
the README and runs/ only). It ran every stage from synthesis to the GDS, the ECO round included,
and its final DEF and netlist are byte-identical to those of run r22 (runs/r22_eco_signoff.rst),
on which the hand-off and release runs were made. "r23 sign-off" is `signoff run
signoff/balloch_mls.toml -j 12 --record` on that layout in all four modes at SS, TT and FF, which
ended SIGNOFF PASS with 28 checks passed and left runs/signoff.csv unchanged. Rows marked
"listed" have a row in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, extracted | >= 0 | met; worst +2.4 ps at SS (`in6_tvalid` to `u_band6.skid_ready`), +135.2 ps at TT, +209.0 ps at FF | r23 sign-off |
| Hold, every mode, SS/TT/FF, extracted | >= 0 | met; worst +4.9 ps at FF, +12.4 ps at TT, +16.5 ps at SS | r23 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst data slew 311.3 ps at SS at the `est6_sfo[14]` buffer (limit 320 ps), capacitance 14.1 of 23.0 fF; neither Liberty nor the SDC limits fanout | r23 sign-off |
| Clock slew at TT | <= 60 ps | met; worst 46.9 ps of 25,453 clock pins | r23 sign-off |
| Clock skew at the port registers | <= 50 ps from the mean | met; clk 20.7 ps at SS, 21.8 ps at TT, 25.3 ps at FF | r23 sign-off |
| Static IR drop per rail | <= 2.4% at the workload's power | met; 1.38% on the worse rail, 100 source points a rail under the bumps' pads | r23 sign-off |
| Power in the peak window | | 87.7 mW, SRAM estimate included; test modes estimated in the integration notes | r23 sign-off |
| Routing, DRC, LVS, grid, macros, placement | pass | pass; 0 router violations, 603,624 um of wire | r23 sign-off |
| Gate simulation, equivalence, RTL, structure, crossings | pass | pass on the final netlist, MBIST included | r23 sign-off |
| Global route overflow | 0 | 0 (19.08% of resources used) | r23 |
| Detailed route | 0 violations | 0 after 8 passes; 2 h 15 min at 12 threads, 43.1 GB peak, no swap space | r23 |
| 6 GHz input capacity | >= 320 Msps | 333.5 Msps | r23 sign-off bench |
| 5 GHz input capacity | >= 160 Msps | 166.8 Msps | r23 sign-off bench |
| Replay catch-up at 320 Msps | <= 1,600 cycles | 1,504 cycles | r23 sign-off bench |
| Update latency, tracker idle | <= 16 cycles | 11 cycles | r23 sign-off bench |
| RTL lines and branches covered | 90% each | 100% with one reasoned exclusion; top bench alone 99.5% and 98.3% | r23 sign-off |
| Mutants | 85% of 30, 70% of 20 control | pass; 29 of 30 and 19 of 20 control caught by the top bench alone (2 survivors named in the sign-off log) | r23 sign-off |
| Outline | 5:1 at 54%, die at most 46,196 um2 | 480.6 x 96.1 um (46,195 um2), 59.8% final (fill left out) | r23 sign-off |
| Size | about 48,000 cells | 117,835 cells after synthesis (W = 32), 139,247 placed (listed) | r23 sign-off |
| Four-state simulation after reset | no unknown control output | pass on the RTL and on the synthesized netlist; the damaged case fails | r23, `make four-state four-state-case` |
| Ring replay protocol, Murphi | no error, no deadlock | both models complete without error at 4 words and 2 FIFO entries | `make model` on f9aeb4d |
| Scan chains and port registers | 24 chains within 5% of the mean; port registers within 5 um of their pins | 24, within 0.05%, every link as defined; 230 port registers, worst 2.67 um | r23, `make check-final` |
| Scan shift of every chain, final netlist, 100 MHz | pass | pass; the damaged case fails on 2 chains | r23, `make scan-shift scan-shift-case` |
| Hand-off views read back in a chip wrapper | within the stated allowance | pass in every mode and corner; at most 0.95 of the allowance (40.2 of 42.2 ps, hold of `scan_in[22]` at SS) | r22, `make handoff` |

## Status

The block is signed off. Run r23, a clean `make signoff` from empty build and home folders,
ended SIGNOFF PASS with 28 checks passed, and the suite's own checks ended 8 passed, 0 failed.
Its final DEF and netlist are byte-identical to those of run r22, on whose build the release run,
`signoff run signoff/balloch_mls.toml --release`, ended SIGNOFF PASS with 29 checks passed, the
record among them. Release 1.0 is the tag `v1.0`, on the commit that adds its record
(runs/release_1.0.rst). Its RTL, constraints, flow and sign-off configuration equal those of
commit 499d66c, which r22 built and signed off. From 499d66c to r23's commit, the ECO round reads
the project's own extraction (commit 7ad5ab2, whose SPEF equals sign-off's except for its date
line), the own checks run beside sign-off, two faults of the hand-off's Makefile rule and report
collection are fixed (commit 790030f), the bench's `mbist` run gained a check (below), and
documents changed. After r23, commit 49cc4e5 writes the clock report's rows in a fixed order, and
commits 9cf41b0 to f265be8 change the ECO round's steps for misses that need new cells, which r23's
layout does not have at the flow's hold margin; the round's path without new cells is unchanged,
and `make signoff` of the later commits from an empty build folder was not run.

Since the release, commit 9b9b460 added a check to the bench's `mbist` run: a capture of the
signatures in the tck cycle of a core reset must read the seed in every macro. It catches the
surviving mutant of the MBIST seed load, so r23's sign-off catches 29 of 30 mutants and 19 of 20
in control logic, and its gate simulation passes with it. The two other survivors are argued
unobservable at the ports in the specification, section 20.4. A side-by-side simulation of each
unit with and without its mutant, outside the repository, found no difference where the output is
read; no proof settles them.

Still open or thin:

- The ECO's steps for a miss that a swap cannot fix (buffers, local placement, an incremental
  detailed route and fill) reached a routed database in runs r24 and r25 (runs/r24_eco_route.rst),
  with 32 hold buffers on r23's layout at a hold margin of 8 ps: 0 violations after four passes in
  39 minutes, peak 42.7 GB. Two faults stood in the way, both of OpenROAD 26Q2 and both worked
  round in the flow, not fixed: the router reads a routed clock net back without its segments'
  rules and held its tapers at the pins to the tree's doubled spacing (683 of 700 violations in
  the third attempt), so the nets that keep their wires route without their rule; and after the
  ECO's edits the database's table of instance names breaks as cells are added (the fill looped in
  r24), so the fill reads the routed layout from DEF into a new database. Which edit breaks the
  table was not found. r25's layout ended SIGNOFF PASS with 28 checks, at +1.0 ps setup at SS and
  +5.6 ps hold at FF; it is not the release's, since the flow's hold margin of 3 ps needs no new
  cell on r23's layout.
- Setup at SS is met by 2.4 ps, hold at FF by 4.9 ps, and the worst data slew has 8.7 ps of room.
- The block has 117,835 cells after synthesis against about 48,000 planned (listed), and the
  router peaked at 43.1 GB of the machine's 47.2 GB.
- The hand-off views and the release run were made on r22's build, not on r23's; the two layouts
  are the same DEF.

RTL freeze was declared at commit 3a36348. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit; commit 441b355 names the failing
four-state check. The outline is fixed at a die of 480.600 by 96.120 um and a core of 478.440 by
93.960 um (specification, sections 17.1 and 21).

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/balloch_mls.toml --only lock,design,bench,coverage,mutants`, the flow
through scan stitching with the constraint check of every mode, `signoff run --early` on the
stitched database, and the floorplan check, which also holds the scan chains, the macros' pins
on their routing tracks, the sign-off IR sources on the M9 straps of their nets and every port
register within 5 um of its pin, together with its six deliberately broken cases. The IR sources
in signoff/balloch_mls.toml are written by scripts/bump_sources.py.

    make signoff

rebuilds everything from a clean checkout to GDS (`make final`), runs the full `signoff run` on it,
and then the project's own checks: the scan-shift simulation of every chain of the final netlist
and its damaged case, the four-state simulation after reset and its damaged case, the floorplan and
chain check on the final database, and the clock report of insertion delay and skew at each corner.
The own checks run beside sign-off, except the clock report, which reads sign-off's extraction and
follows it. It runs outside CI. Run r15 took 4 h 3 min from a clean checkout of commit 149fb0d: 2 h 54 min
to the GDS (global route 10 min, detailed route 2 h 18 min at 12 threads, peak 43.8 GB), 53
minutes for sign-off and 16 for the own checks. Run r17, with trials beside it, took 4 h 12 min
to the GDS and 55 minutes for sign-off. Run r20, from a clean checkout of commit cff1749, took
4 h 20 min to the GDS (detailed route 3 h 6 min at 12 threads, peak 43.1 GB). After a failed flow step, the later steps
are counted as failed without running. Single stages are
`make synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `grt`, `route`, `names`, `eco`
and `final`, each redone only when the content of its inputs or settings changed. The ECO round
times the routed database with an extraction made with sign-off's rules and via resistances
(flow/route_spef.tcl, 89 s on r22's database, whose SPEF it reproduces but for the date line), and
fixes a slew miss first by swapping the driver for its SLVT twin of the same footprint. A miss that
needs new cells is fixed with buffers in three sessions: edits and local placement (flow/eco.tcl),
the detailed route of the changed nets (flow/eco_route.tcl) and the fill of the cleared rows
(flow/eco_fill.tcl). With the flow's hold margin of 3 ps r23's layout has no such miss; run r25
gives the round's times at 8 ps.

    make model

runs the two Murphi models of the ring buffer's replay protocol (specification section 8.8) to
completion with rumur, which it installs from its Debian package if it is missing, and
`make model-case` checks that each model fails on its damaged rule. Both stay outside CI.

    make handoff

follows `make signoff` and writes the hand-off views of the final database into build/handoff: the
GDS, the abstract, a timing model at SS, TT and FF, the routed and the simulation netlists, the
parasitics, the constraints of every mode, the scan chain table (`make chains`), the timing, IR,
power, clock, MBIST and scan-shift reports of the sign-off run (`make reports`) and a vectorless
power estimate of the shift, capture and MBIST modes at TT (`make mode-power`, whose damaged case
is `make mode-power-case`). Each view is remade when the content of what it reads changes. It then reads the
abstract and the timing models back in a chip-level wrapper and compares the wrapper's port timing
with the block's (integration notes, section 9). `make handoff-case` checks that the read-back
fails on a damaged view.

## Tools

The flow uses Yosys with its built-in read_slang, OpenROAD, OpenSTA, KLayout, Verilator and Icarus Verilog,
with the ASAP7 platform of OpenROAD-flow-scripts read where it is installed (`FLOW_HOME`,
/opt/orfs/flow unless set). The protocol models use rumur (Debian package rumur). The route and ECO
stages run OpenROAD with jemalloc preloaded (Debian package libjemalloc2, which `.ci/run` installs)
and fail without it. Sign-off is the
installed `signoff` command, which the project needs and does not contain.
