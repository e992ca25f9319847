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

The picture is the placement of run r26's final layout (`make picture`, scripts/layout_picture.py),
480.6 by 96.1 um, north up. Registers are coloured by unit, the other cells are grey, the eight
SRAM macros are dark grey, and the ticks on the edges are the signal pins: sample inputs on the
north edge, outputs and estimates on the south edge, and AXI, TAP and scan on the west edge.

## Results

The table compares the targets with run r26 (runs/r26_clean_signoff.rst): `make final` and then
`make signoff` on a fresh clone with empty build and home folders, of the RTL with the mended ring
replay and MBIST request crossing. Its RTL, constraints, flow and sign-off configuration are those
of commit d0a03b0. The stages up to the detailed route ran once; the ECO round and the final stage
ran again as the ECO's hold repair changed (below). "r26 sign-off" is `signoff run
signoff/balloch_mls.toml -j 12 --record` on the final layout in all four modes at SS, TT and FF,
which ended SIGNOFF PASS with 28 checks passed and wrote runs/signoff.csv. After r26, commits
cc8de8f and f322342 added two checks to the bench's `mbist` run for a mutant of the TAP's new
request that r26's sign-off left alive; `signoff run --only lock,design,bench,coverage,mutants` of
f322342 passed all five groups, and the release run of commit 5c06441 on r26's layout passed all
29 checks with that bench. Rows marked "listed" have a row in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, extracted | >= 0 | met; worst +39.3 ps at SS (`u_band5.g_chain_detect[0].u_detector.corr_im[14]` to `corr_q[20]`), +183.9 ps at TT, +251.0 ps at FF | r26 sign-off |
| Hold, every mode, SS/TT/FF, extracted | >= 0 | met; worst +0.1 ps at FF, +4.0 ps at TT, +3.5 ps at SS, all on the scan input of `u_band5.skid_tail` | r26 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst data slew 292.5 ps at SS at `output2944/A` (limit 320 ps), capacitance 10.0 of 23.0 fF; neither Liberty nor the SDC limits fanout | r26 sign-off |
| Clock slew at TT | <= 60 ps | met; worst 32.1 ps of 25,496 clock pins | r26 sign-off |
| Clock skew at the port registers | <= 50 ps from the mean | met; clk 17.9 ps at SS, 20.5 ps at TT, 22.7 ps at FF | r26 sign-off |
| Static IR drop per rail | <= 2.4% at the workload's power | met; 1.30% on the worse rail (VSS), 100 source points a rail under the bumps' pads | r26 sign-off |
| Power in the peak window | | 88.5 mW, SRAM estimate included; test modes estimated in the integration notes | r26 sign-off; test modes r26, `make mode-power` |
| Routing, DRC, LVS, grid, macros, placement | pass | pass; 0 router violations, 610,189 um of wire | r26 sign-off |
| Gate simulation, equivalence, RTL, structure, crossings | pass | pass on the final netlist, MBIST included | r26 sign-off |
| Global route overflow | 0 | 0 | r26 |
| Detailed route | 0 violations | 0 after 9 passes; 47 min at 12 threads, 43.2 GB peak, no swap space | r26 |
| 6 GHz input capacity | >= 320 Msps | 333.5 Msps | r26 sign-off bench |
| 5 GHz input capacity | >= 160 Msps | 166.8 Msps | r26 sign-off bench |
| Replay catch-up at 320 Msps | <= 1,600 cycles | 1,504 cycles | r26 sign-off bench |
| Update latency, tracker idle | <= 16 cycles | 11 cycles | r26 sign-off bench |
| RTL lines and branches covered | 90% each | 100% with one reasoned exclusion; top bench alone 99.5% of lines | r26 sign-off |
| Mutants | 85% of 30, 70% of 20 control | pass; 29 of 30 and 19 of 20 control caught by the top bench alone, the two survivors argued in specification section 20.4 (r26's sign-off, with the bench before commit cc8de8f, caught 18 of 20) | release run of commit 5c06441 (release 1.1) |
| Outline | 5:1 at 54%, die at most 46,196 um2 | 480.6 x 96.1 um (46,195 um2), 60.1% final (fill left out) | r26 sign-off |
| Size | about 48,000 cells | 118,159 cells after synthesis (W = 32), 140,593 placed (listed) | r26 sign-off |
| Four-state simulation after reset | no unknown control output | pass on the RTL and on the synthesized netlist; the damaged case fails | r26, `make four-state four-state-case` |
| Ring replay protocol, Murphi | no error, no deadlock, no accepted sample skipped, each model within 300 s | both models complete without error at 4 words and 2 FIFO entries on two threads (ring_messages 3,375,931 states, one per rotation class, in 17 s; ring_pipeline 6,085,737 in 84 s); each of the six damaged runs fails | `make model model-case` on the models of commit c1774fd |
| Scan chains and port registers | 24 chains within 5% of the mean; port registers within 5 um of their pins | 24, within 0.07%, every link as defined; 230 port registers, worst 2.67 um | r26, `make check-final` |
| Scan shift of every chain, final netlist, 100 MHz | pass | pass; the damaged case fails on 2 chains | r26, `make scan-shift scan-shift-case` |
| Hand-off views read back in a chip wrapper | within the stated allowance | pass in every mode and corner, at most 0.92 of the allowance; each damaged view fails | r26, `make handoff handoff-case` of commit 5c06441 |

## Status

The block is signed off at commit d0a03b0. Run r26, `make final` and `make signoff` from empty
build and home folders, ended SIGNOFF PASS with 28 checks passed, and the suite's own checks
ended 8 passed, 0 failed. Its RTL carries two mends made after release 1.0, each named with its
failing test in its commit: a replay during a long output stall now starts at the oldest sample never fetched when
that sample is older than the oldest valid one (specification, section 8.5; bench run
`replay_stall` and the Murphi models' check that no accepted sample is skipped), and the TAP now
sends the MBIST engines one request level, start and select formed in tck, so the order in which
the crossing's two bits reach clk no longer launches a run (specification, section 15.2.3; unit
bench `mls_mbist_cross_tb`).

Release 1.1 (tag `v1.1` on commit a58c30d, runs/release_1.1.rst) is r26's layout. Its release run, `signoff run
--release`, ended SIGNOFF PASS with 29 checks, and `make handoff` of commit 5c06441 made its
views and read them back in a chip-level wrapper in every mode and corner. That commit corrected
the timing model, whose clock-to-output arcs had counted each output's load twice and taken an
ideal edge at the clock ports. The integration notes give r26's figures. Release 1.0 (tag `v1.0`
on commit 291897e, runs/release_1.0.rst) is r22's layout, of the RTL before both mends.

On r26's routed database the ECO round could not place and route hold buffers: its detailed
route stopped on DRT-1231 at a scan-enable pin that no edit touched, in every attempt, and the
first ended with 39 violations. The round now meets hold by swapping cells of the short paths,
and the launching clock's leaf buffer, for their LVT twins, which changes no shape, and places a
buffer only for an endpoint still under 0 ps. On r26 that left no endpoint for a buffer.

Still open or thin:

- Hold is met by +0.1 ps at FF (+3.5 ps at SS), on the scan input of `u_band5.skid_tail`. The
  ECO's swaps left nine endpoints between 0 and 3 ps, and the buffer steps that would raise them
  did not route on this layout (runs/r26_clean_signoff.rst). Setup has +39.3 ps at SS.
- The ECO's buffer, placement and detailed-route steps routed to 0 violations on r23's layout in
  run r25 (runs/r24_eco_route.rst), with two faults of OpenROAD 26Q2 worked round in the flow: the
  router reads a routed clock net back without its segments' rules, so the nets that keep their
  wires route without their rule, and after the ECO's edits the database's table of instance names
  breaks as cells are added, so the fill reads the routed layout from DEF into a new database. On
  r26's layout the same steps stopped on DRT-1231, whose cause in the router was not found.
- The block has 118,159 cells after synthesis against about 48,000 planned (listed), and the
  router peaked at 43.2 GB of the machine's 47.2 GB.

RTL freeze was declared at commit 3a36348. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit; commit 441b355 names the failing
four-state check, and commits c3774bb and a86679e name the failing ring and MBIST crossing tests.
The outline is fixed at a die of 480.600 by 96.120 um and a core of 478.440 by 93.960 um
(specification, sections 17.1 and 21).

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
fixes a slew miss first by swapping the driver for its SLVT twin of the same footprint. A hold
endpoint under the round's 3 ps margin at SS or FF is raised by swapping SLVT cells of its path,
and then the launching clock's leaf buffer, for their LVT twins, which changes no shape. An
endpoint still under 0 ps after that (`ECO_HOLD_BUFFER_PS`), and a slew miss that the swap cannot
fix, get buffers in three sessions: edits and local placement (flow/eco.tcl), the detailed route of
the changed nets (flow/eco_route.tcl) and the fill of the cleared rows (flow/eco_fill.tcl). On
r26's layout the swaps left no endpoint for a buffer; run r25 gives the buffer steps' times on
r23's layout. Run r26 took 1 h 20 min from an empty build folder to the routed database (detailed
route 47 min at 12 threads), and its second sign-off 28 minutes.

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
