# Tabby-PWU

Tabby-PWU is the short-scan (Parker) and cosine preweighting unit of a cone-beam CT reconstruction
ASIC. It takes detector rows of up to 512 columns from the correction block, resamples each output
row along a tilted filter line, weights every sample by its cosine and Parker weights, and streams
the result to the ramp filter, four 16-bit samples a cycle. It is hardened flat as `tabby_pwu` in
IHP SG13G2 at 120 MHz, with about 31,000 cells and seven SRAM macros. Three chips take it. The first
takes release 1.5 in a fixed 4:1 strip of 3,432.24 x 858.06 um: release 1.4, the low-power build
with spare cells, with one metal-only fix, so that a view that carries more rows than its packet
configured now sets `status_error`. The second, compact chip takes release 1.7: release 1.6, the
same function built afresh in a strip of the same height and 80% of the area, 2,745.60 x 858.06 um,
with its power and cell area brought down in a new clock tree and routing. The third, wide chip
takes release 1.8: the function of 1.5 widened to views of 1,024 columns, with the kit's larger
macros, in a new 4:1 strip of 4,006.80 x 1,001.70 um.

![Routed layout of release 1.5](doc/images/tabby_pwu_routed_1_5.png)

The picture is the routed layout of release 1.5 (record Sign-off 09, commit 654d658): ring
macros above and below the centre band, the weight buffers at the north-west and north-east
corners, the geometry table at the south-west corner, the sample input in the north channel and the
output in the south channel. The south-east corner holds filler cells. The fix's ten spares and
their wires lie in group g72 beside the packet unit, too small to show at this scale.

## Targets

### Release 1.5, first chip

| target | limit | 1.5 measured | run, commit |
|---|---|---|---|
| changed outcome | extra rows set `status_error`, every other discard as before | the directed bench (6 cases) and 3 new cases fail on 1.4 and pass on 1.5; `discard_quiet` passes on both | Sign-off 09 bench, `make fix-bench`, `make fix-bench-broken`, 654d658 |
| metal-only change of 1.4, frozen check | base layers, outline, pins, pin order, ports and the layers above Metal5 kept | kept: 0 cells added, removed, moved or resized; 30 nets rerouted (28 changed, 2 neighbours) | Sign-off 09, 654d658 |
| power, sustained workload, typical | at most 67.5 mW | 66.56 mW (1.4: 66.55) | Sign-off 09, 654d658 |
| setup at slow, OCV, extracted | no negative slack | +0.839 ns (func), TNS 0 | Sign-off 09, 654d658 |
| hold at fast and slow | no negative slack | +0.120 ns fast, +0.387 ns slow | Sign-off 09, 654d658 |
| shift mode, 40 ns | no negative slack | setup +18.14 ns, hold +0.120 ns | Sign-off 09, 654d658 |
| throughput, slowest 512 x 128 view | at least 3.9 samples a cycle, at most 16,800 cycles | 3.9677, 16,784 | Sign-off 09 bench `test=workload`, 654d658 |
| static IR drop per rail | at most 3% | 0.093% (1.115 mV, as 1.4) | Sign-off 09, 654d658 |
| scan chains | eight, balanced | 3 x 508 and 5 x 507, each shifted through; the claimed flip-flop in chain 4 | `make fix-scan-check`, Sign-off 09, 654d658 |
| cells | at most 62,000 | 31,688 synthesized, 42,424 placed with the spares | Sign-off 09, 654d658 |
| DRC, router and antenna | none | 0, 0, 0 | Sign-off 09, 654d658 |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.77% lines, 99.76% branches; 29 of 30 and 20 of 20 | Sign-off 09, 654d658 |

### Release 1.7, compact chip

| target | limit | 1.7 measured | run, commit |
|---|---|---|---|
| outline, pins, pin order, ports, logic | those of 1.6 | kept (frozen check 5 of 5) | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| power, sustained workload, typical | at most 67.0 mW | 66.828 mW: clock 12.106, sequential 20.607, combinational 8.730, macros 25.385 | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| cell area | at most 636,000 um2 | 630,651 um2, 41,289 cells placed with the spares | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| setup at slow / typical / fast | no negative slack | +0.934 / +2.689 / +3.253 ns | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| hold at slow / typical / fast | no negative slack | +0.241 / +0.164 / +0.072 ns | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| shift mode, 40 ns | no negative slack | setup +18.03 ns, hold +0.072 ns | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| clock at slow | skew and slew within sign-off's limits | latency 2.655 ns, skew 0.290 ns, pin slew 79 ps, port skew 0.132 ns; worst clock pin slew in the flow 0.146 ns | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| static IR drop per rail | at most 3% | 0.092% (1.105 mV) | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| DRC, router and antenna | none after routing | 0, 0, 0 | Sign-off 13, 11fc05d; Sign-off 14, bb963ba |
| throughput, slowest view | at least 3.9 samples a cycle, at most 16,800 cycles | 3.9677, 16,784 | Sign-off 13 bench, 11fc05d; Sign-off 14 bench, bb963ba |

### Release 1.8, wide chip

| target | limit | 1.8 measured | run, commit |
|---|---|---|---|
| die area, aspect | at most 4,045,000 um2; 3.96 to 4.04 | 4,013,612 um2, 4.000 | Sign-off 15, 282092e |
| utilization at the start of global placement | 52% within half a point | 51.87% | `make wide-check-floorplan`, Sign-off 15, 282092e |
| pin order and ports | those of 1.5 | kept (frozen check 2 of 2) | Sign-off 15, 282092e |
| outputs and status on 1.5 streams | equal to 1.5, cycle for cycle | 13 of 13 streams equal | `make wide-compat`, Sign-off 15, 282092e |
| setup at slow / typical / fast | no negative slack | +0.583 / +2.570 / +3.176 ns | Sign-off 15, 282092e |
| hold at slow / typical / fast | no negative slack | +0.237 / +0.170 / +0.062 ns | Sign-off 15, 282092e |
| shift mode, 40 ns | no negative slack | setup +17.93 ns, hold +0.062 ns | Sign-off 15, 282092e |
| throughput, 1,024 x 128 views | at least 3.9 samples a cycle, at most 33,568 cycles | 3.9684, 33,552 | Sign-off 15 bench `test=wide_workload`, 282092e |
| power, sustained workload, typical | none set | 74.445 mW: clock 12.43, sequential 20.55, combinational 8.09, macros 33.38 | Sign-off 15, 282092e |
| static IR drop per rail | at most 3% | 0.088% (1.058 mV) | Sign-off 15, 282092e |
| cells | at most 62,000 | 31,747 synthesized, 44,457 placed with 6,739 spares | Sign-off 15, 282092e |
| DRC, router and antenna | none | 0, 0, 0 | Sign-off 15, 282092e |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.77% lines, 99.76% branches; 29 of 30, 20 of 20 | Sign-off 15, 282092e |

## Status

**Signed off: release 1.8 at commit 282092e (the wide derivative, for the third chip; record Sign-off
15), release 1.7 at commit 1b1811c (the power recovery of the compact derivative, for the second chip;
records Sign-off 13 and Sign-off 14), release 1.6 at commit 9d3b7ff (the compact derivative; record
Sign-off 12), release 1.5 at commit 654d658 (the first chip, 120 MHz, extra rows flagged by a
metal-only fix), release 1.4 at commit 6f82ca9, release 1.3 at commit 09a2a0e, release 1.2, the 140
MHz grade, at commit 08c75e1, release 1.1 at commit 2799424 and release 1.0 at commit ebd4472.** The
clean `make signoff` of record Sign-off 15 (commit 282092e), with no swap and four sign-off runs at a
time, rebuilt all nine releases to GDS in 5,623 s and gave SIGNOFF PASS on all nine configurations:
`tabby_pwu_wide`, `tabby_pwu`, `tabby_pwu_eco`, `tabby_pwu_140`, `tabby_pwu_lp`, `tabby_pwu_spare`,
`tabby_pwu_fix`, `tabby_pwu_compact` and `tabby_pwu_compact_lp`. The DEFs of releases 1.0 to 1.7 equal
byte for byte those of Sign-off 14 (bb963ba), and the DEF of 1.8 that of its first layout (record Wide
02); the own checks of all nine releases passed, and `--release` passed on `tabby_pwu_wide` on that
build. Release 1.8 equals release 1.5 at the ports, cycle for cycle, on every 1.5 stream (`make
wide-compat`). What stays open is listed in `signoff/pending` and in the
[Tabby-PWU release notes](doc/release_notes.rst), which give every release.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design and bench checks on the RTL, on the patched RTL and on the 1.3 RTL, its lock, design, bench, mutant and coverage checks on the 1.5 RTL with its directed bench, the 1.5 model test, the lock and design checks of the 140 MHz grade and of releases 1.4, 1.6 and 1.7, the range proof, the flow through global placement with its equivalence proof, the floorplan, scan shift and four-state checks, the early sign-off checks, and the flows of the grade, of 1.3 and of 1.6 through global placement with their proofs and early checks, and for 1.8 the lock, design, bench, mutant and coverage checks, the comparison with 1.5 and the flow through global placement with its proof and early checks |
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, placement and chain stitching |
| `make gds` | clock tree, routing, ECO, final database and the merged GDS of release 1.0 |
| `make signoff` | all nine releases from a clean build to GDS, `signoff run` on the nine configurations, four at a time with 3 cores each and the peak memory of each run measured, and the project's own checks of each |

The release notes and the Makefile list the targets of every release.

Every stage writes its database under `build/flow` (1.0), `build/eco` (1.1), `build/grade140` (1.2),
`build/lp` (1.3), `build/spare` (1.4), `build/fix` (1.5), `build/compact` (1.6), `build/compact_lp`
(1.7) or `build/wide` (1.8) and reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder. A whole `make signoff` took 5,623 s for nine releases in record Sign-off 15
(282092e), with its defaults, 4 layout threads and four sign-off runs of 3 cores at a time, most of it
in the sign-off pool (4,807 s); record Sign-off 14 took 7,515 s for eight. A run peaked at 8.3 to 9.7
GiB, and the machine's memory in use at 38.7 GiB of 48 GiB with no swap, with an equivalence run of up
to 4.2 GB beside it; `SIGNOFF_JOBS` and `SIGNOFF_THREADS` change the pool, and `build/memory` holds the
peak of each run. `make ci` took 815 s (31 steps) on a clean clone of 2b7c03d with an empty HOME
(699 s at 7249f90, 789 s at 8caa431).

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off. The flow also needs the IHP SG13G2 kit under
`PDK_ROOT`, the OpenROAD flow scripts' IHP platform under `FLOW_HOME`, OpenROAD, KLayout,
Verilator, SymbiYosys with Yosys, yices and z3 for the range and module proofs, and Python 3 with
NumPy. The synthesis,
place and route, simulation and equivalence tools are named, with their versions and the step
that each runs, in `tools/README.rst`.

## Documents

| document | contents |
|---|---|
| `doc/release_notes.rst` | every release with its plan, figures and checks, the open items, the hand-off views and the make targets of the releases |
| `doc/specification.rst` | function, arithmetic, units, pipeline, floorplan, sizes and margins, clocking, RTL freeze, the changes after it, the 140 MHz grade, the low-power release, the spare cells, the extra-row fix of release 1.5, the compact derivative 1.6, its power recovery 1.7 and the wide derivative 1.8 |
| `doc/interface.rst` | ports, packet format, registers and the outcome of every collision |
| `doc/integration.rst` | the hand-off views, pins, supply, clock and budgets for the top and the neighbours, the chain views, the changes from 1.0 to 1.1, what the 140 MHz grade and releases 1.3, 1.4 and 1.5 change, the outline and pins of the compact derivative 1.6 and of its power recovery 1.7, and how a fix claims a spare |
| `doc/design_review.rst` | review findings, their fixes, the runs that cover them, the range proof of release 1.1 and the reviews of the 140 MHz grade, of release 1.3, of the spare plan, of the extra-row fix, of the compact derivative, of the power recovery and of the wide derivative |
| `doc/model.rst` | the reference model and its vectors |
| `doc/testbench.rst` | the bench runs, what each covers and the known survivors |
| `doc/dft.rst` | scan architecture, the chains of every release, the chain views and the scan shift and four-state checks |
| `runs/` | the run table `runs.csv`, a record of each run that decided something, and the sign-off report excerpts |
