# Tabby-PWU

Tabby-PWU is the short-scan (Parker) and cosine preweighting unit of a cone-beam CT reconstruction
ASIC. It takes detector rows of up to 512 columns from the correction block, resamples each output
row along a tilted filter line, weights every sample by its cosine and Parker weights, and streams
the result to the ramp filter, four 16-bit samples a cycle. It is hardened flat as `tabby_pwu` in
IHP SG13G2 at 120 MHz, with about 31,000 cells and seven SRAM macros. Three chips take it. The first
takes release 1.5 in a fixed 4:1 strip of 3,432.24 x 858.06 um: the low-power build of release 1.3 with
spare cells and a fix that sets `status_error` when a view carries more rows than its packet configured.
The second, compact chip takes release 1.7: release 1.6, the same function built afresh in a strip of
the same height and 80% of the area, 2,745.60 x 858.06 um, with its power and cell area brought down in a
new clock tree and routing. The third, wide chip takes release 1.8: the function of 1.5 widened to views
of 1,024 columns, with the kit's larger macros, in a new 4:1 strip of 4,006.80 x 1,001.70 um. Every
release holds the block only while an output beat waits for `m_axis_tready`, keeps `status_busy` high
while the first beat of a packet or view waits inside, and is signed off with `scan_en` timed in the
shift mode.

![Routed layout of release 1.5](doc/images/tabby_pwu_routed_1_5.png)

The picture is the routed layout of release 1.5 (record Sign-off 16, commit 3032df9): ring macros above
and below the centre band, the weight buffers at the north-west and north-east corners, the geometry
table at the south-west corner, the sample input in the north channel and the output in the south
channel. The south-east corner holds filler cells, and the 167 spare groups lie among the logic, too
small to show at this scale.

## Targets

Every figure below comes from record Sign-off 17 (commit 354c91e), the clean `make signoff` of all nine
releases with the repair of the output handshake, of `status_busy` and of the timing of `scan_en`, and
with the clock trees of releases 1.3, 1.4 and 1.7 that meet their power goals. Releases 1.5, 1.6 and 1.8
rebuilt DEFs equal byte for byte to those of record Sign-off 16 (commit 3032df9); their rows below name
that run, and Sign-off 17 gave the same figures (its record check, which compares every figure with
`runs/signoff.csv`, passed).

### Release 1.5, first chip

| target | limit | 1.5 measured | run |
|---|---|---|---|
| changed outcome | extra rows set `status_error`, every other discard as before | the directed bench (6 cases) and 3 new cases fail on 1.4 and pass on 1.5; `discard_quiet` passes on both | Sign-off 16 bench, `make fix-bench`, `make fix-bench-broken` |
| output handshake and `status_busy` | a receiver that waits for `m_axis_tvalid` is served; `status_busy` high while a first beat waits inside | the handshake bench's 8 cases pass on 1.0, 1.3, 1.5 and 1.8 and fail on the old enable and busy term | `make handshake-bench`, `make handshake-bench-broken`, Sign-off 16 |
| `scan_en` timed | setup and hold at every corner | the worst shift setup path starts at `scan_en` at every corner (+20.06 ns at slow); hold met over all paths | Sign-off 16 |
| outline, pins, pin order, ports | those of 1.4 | kept (frozen check 4 of 4) | Sign-off 16 |
| power, sustained workload, typical | at most 67.5 mW | 66.60 mW: clock 12.01, registers 20.67, logic 8.54, macros 25.38 | Sign-off 16 |
| setup at slow, OCV, extracted | no negative slack | +0.940 ns (func), TNS 0 | Sign-off 16 |
| hold at fast and slow | no negative slack | +0.119 ns fast, +0.352 ns slow | Sign-off 16 |
| shift mode, 40 ns | no negative slack | setup +17.92 ns, hold +0.119 ns | Sign-off 16 |
| throughput, slowest 512 x 128 view | at least 3.9 samples a cycle, at most 16,800 cycles | 3.9677, 16,784 | Sign-off 16 bench `test=workload` |
| static IR drop per rail | at most 3% | 0.088% (1.061 mV) | Sign-off 16 |
| scan chains | eight, balanced | 3 x 508 and 5 x 507, each shifted through | `make fix-scan-check`, Sign-off 16 |
| cells | at most 62,000 | 31,307 synthesized, 42,149 placed with 167 spare groups (3,841 cells) | Sign-off 16 |
| DRC, router and antenna | none | 0, 0, 0 | Sign-off 16 |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.42% lines, 99.53% branches; 29 of 30 and 20 of 20 | Sign-off 16 |

### Release 1.7, compact chip

| target | limit | 1.7 measured | run |
|---|---|---|---|
| outline, pins, pin order, ports, logic | those of 1.6 | kept (frozen check 5 of 5) | Sign-off 17 |
| power, sustained workload, typical | at most 67.0 mW | 63.272 mW: clock 8.75, sequential 20.56, combinational 8.56, macros 25.40 | Sign-off 17 |
| cell area | at most 636,000 um2 | 616,207 um2, 41,056 cells placed with the spares | Sign-off 17 |
| setup at slow / typical / fast | no negative slack | +0.823 / +2.433 / +3.107 ns | Sign-off 17 |
| hold at slow / typical / fast | no negative slack | +0.261 / +0.153 / +0.054 ns | Sign-off 17 |
| shift mode, 40 ns | no negative slack | setup +18.06 ns, hold +0.054 ns | Sign-off 17 |
| clock at slow | skew and slew within sign-off's limits | latency 2.662 ns, skew 0.315 ns, pin slew 78 ps, port skew 0.202 ns | Sign-off 17 |
| static IR drop per rail | at most 3% | 0.100% (1.205 mV) | Sign-off 17 |
| DRC, router and antenna | none after routing | 0, 0, 0 | Sign-off 17 |
| throughput, slowest view | at least 3.9 samples a cycle, at most 16,800 cycles | 3.9677, 16,784 | Sign-off 17 bench |

### Release 1.8, wide chip

| target | limit | 1.8 measured | run |
|---|---|---|---|
| die area, aspect | at most 4,045,000 um2; 3.96 to 4.04 | 4,013,612 um2, 4.000 | Sign-off 16 |
| utilization at the start of global placement | 52% within half a point | 51.88% | `make wide-check-floorplan`, Sign-off 16 |
| pin order and ports | those of 1.5 | kept (frozen check 2 of 2) | Sign-off 16 |
| outputs and status on 1.5 streams | equal to 1.5, cycle for cycle | 13 of 13 streams equal | `make wide-compat`, Sign-off 16 |
| setup at slow / typical / fast | no negative slack | +0.564 / +2.546 / +3.147 ns | Sign-off 16 |
| hold at slow / typical / fast | no negative slack | +0.303 / +0.179 / +0.070 ns | Sign-off 16 |
| shift mode, 40 ns | no negative slack | setup +18.04 ns, hold +0.070 ns | Sign-off 16 |
| throughput, 1,024 x 128 views | at least 3.9 samples a cycle, at most 33,568 cycles | 3.9684, 33,552 | Sign-off 16 bench `test=wide_workload` |
| power, sustained workload, typical | none set | 73.73 mW: clock 11.87, sequential 20.49, combinational 7.98, macros 33.38 | Sign-off 16 |
| static IR drop per rail | at most 3% | 0.083% (0.994 mV) | Sign-off 16 |
| cells | at most 62,000 | 31,626 synthesized, 43,865 placed with the spares | Sign-off 16 |
| DRC, router and antenna | none | 0, 0, 0 | Sign-off 16 |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.42% lines, 99.53% branches; 29 of 30, 20 of 20 | Sign-off 16 |

## Status

**Releases 1.0 to 1.8 with the repair, at commit 354c91e (record Sign-off 17): SIGNOFF PASS on all nine
configurations**, `tabby_pwu_fix` (1.5, the first chip), `tabby_pwu_compact_lp` (1.7, the compact chip),
`tabby_pwu_wide` (1.8, the wide chip), `tabby_pwu`, `tabby_pwu_eco`, `tabby_pwu_140`, `tabby_pwu_lp`,
`tabby_pwu_spare` and `tabby_pwu_compact`, and the project's own checks of each passed. Every release
holds the block only in a cycle in which `m_axis_tvalid` is high and `m_axis_tready` was low in the cycle
before, keeps `status_busy` high while a first beat waits inside, and is timed with `scan_en` free in the
shift mode. Releases 1.3 and 1.4 hang large groups of free registers behind clock buffers of their own
(67.147 and 67.162 mW against 67.5), and release 1.7 keeps its clock tree in the grade's inverters
(63.272 mW against 67.0); record Repair 02 traces both causes. Release 1.5 is built afresh from synthesis
with its own spares; its earlier metal-only form on the routed 1.4 (`flow/fix_eco.tcl`,
`flow/fix_final.tcl`, `flow/fix_trial.tcl`, `eco/extra_rows.claims`, `scripts/spare_trial.py`) stays in
the tree outside the build and CI and runs at commit d9368b5. Not run: `--release`, the hand-off views of
the new layouts and the kit's density rules. The releases as first signed off, from 1.0 at ebd4472 to 1.8
at 282092e, and every open item are in the [Tabby-PWU release notes](doc/release_notes.rst) and in
`signoff/pending`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design and bench checks on the RTL, on the patched RTL and on the 1.3 RTL, its lock, design, bench, mutant and coverage checks on the 1.5 RTL with its directed bench, the 1.5 model test, the handshake bench on the RTL of 1.0, 1.3, 1.5 and 1.8 and on the old enable and busy term, the lock and design checks of the 140 MHz grade and of releases 1.4, 1.6 and 1.7, the range proof, the flow through global placement with its equivalence proof, the floorplan, scan shift and four-state checks, the early sign-off checks, and the flows of the grade, of 1.3 and of 1.6 through global placement with their proofs and early checks, and for 1.8 the lock, design, bench, mutant and coverage checks, the comparison with 1.5 and the flow through global placement with its proof and early checks |
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, placement and chain stitching |
| `make gds` | clock tree, routing, ECO, final database and the merged GDS of release 1.0 |
| `make signoff` | all nine releases from a clean build to GDS, `signoff run` on the nine configurations, four at a time with 3 cores each and the peak memory of each run measured, and the project's own checks of each |

The release notes and the Makefile list the targets of every release.

Every stage writes its database under `build/flow` (1.0), `build/eco` (1.1), `build/grade140` (1.2),
`build/lp` (1.3), `build/spare` (1.4), `build/fix` (1.5), `build/compact` (1.6), `build/compact_lp`
(1.7) or `build/wide` (1.8) and reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder; release 1.5 puts its spares in `build/fix_spare`. A whole `make signoff` took
15,216 s for nine releases in record Sign-off 17 (354c91e), with its defaults, 4 layout threads and
four sign-off runs of 3 cores at a time, most of it in the sign-off pool (13,252 s). A run peaked at 8.2
to 10.2 GiB, and the machine's memory in use at 35.6 GiB of 48 GiB with no swap; `SIGNOFF_JOBS` and
`SIGNOFF_THREADS` change the pool, and `build/memory` holds the peak of each run. `make ci`
passed 33 steps in 1,529 s on a clean clone of d90a507 with an empty HOME, beside the last run of that
sign-off pool.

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
