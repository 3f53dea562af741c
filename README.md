# Tabby-PWU

Tabby-PWU is the short-scan (Parker) and cosine preweighting unit of a cone-beam CT
reconstruction ASIC. It takes detector rows of up to 512 columns from the correction block,
resamples each output row along a tilted filter line, weights every sample by its cosine and
Parker weights, and streams the result to the ramp filter, four 16-bit samples a cycle. It is
hardened flat as `tabby_pwu` in IHP SG13G2 at 120 MHz, with about 31,000 cells and seven SRAM
macros in a fixed 4:1 strip of 3,432.24 x 858.06 um. Release 1.4 is the one that the top takes at
120 MHz: the low-power build of release 1.3 with spare cells for metal-only fixes.

![Routed layout of release 1.4](doc/images/tabby_pwu_routed_1_4.png)

The picture is the routed layout of release 1.4 (record Sign-off 08, commit 6f82ca9): ring macros
above and below the centre band, the weight buffers at the north-west and north-east corners, the
geometry table at the south-west corner, the sample input in the north channel and the output in
the south channel. The south-east corner holds filler cells. The spare groups are too small to
show at this scale; the second picture draws them in red over the placed cells.

![Spare groups of release 1.4](doc/images/tabby_pwu_spares_1_4.png)

## Status

**Signed off: release 1.4 at commit 6f82ca9 (current, 120 MHz, low power with spare cells), release
1.3 at commit 09a2a0e, release 1.2, the 140 MHz grade, at commit 08c75e1, release 1.1 at commit
2799424 and release 1.0 at commit ebd4472.** The clean `make signoff` of record Sign-off 08 (commit
6f82ca9) rebuilt all five releases and gave SIGNOFF PASS on all five configurations, and the own
checks of every release passed. The table below is that of release 1.4; each earlier release has a
short section of its own.

## Release 1.4, spare cells at 120 MHz

Release 1.4 is release 1.3 with 174 groups of spare cells added to its routed layout by a scripted
placement ECO, so that a later functional fix can be made in metal alone. It is a drop-in for
release 1.3: the same function, RTL, ports, pins, pin order, outline, macros, grid, clock tree and
scan chains. A group holds 17 spares (inverters, a buffer, NAND, NOR, AND, OR, XOR, XNOR, AOI,
OAI, a multiplexer and a scan flip-flop with reset) and 6 tie cells of its own, and every function
cell lies within 120 um of every cell of some group, the reach at which the wires of a fix keep the
setup margin of 1.3. The specification's section Spare cells holds the plan, the design review its
findings (SP1 to SP7), and records Spare 01 and views_05 follow the layout. The integration notes
say how a fix claims a spare, from the hand-off view `tabby_pwu.spares`.

`make spare-gds` builds 1.3 and then 1.4 in `build/spare`: `scripts/spare_plan.py` places the groups
by query of the routed 1.3 DEF, and `flow/spare_eco.tcl` inserts them into the routed 1.3 database,
ties their inputs and routes only the tie nets. A clean clone of 6f82ca9 ran `make signoff` from an
empty build folder in 64 minutes and gave SIGNOFF PASS on `signoff/tabby_pwu_spare.toml`
with 31 checks (record Sign-off 08). `signoff run signoff/tabby_pwu_spare.toml --release`
then passed, and `make views-spare` built and read back every view of 1.4 with the spare map. The
commits after 6f82ca9 add one negative case to `make spare-check-floorplan-broken` and change
documents and run records only.

| target | limit | 1.4 measured | run, commit |
|---|---|---|---|
| drop-in for 1.3, frozen check | outline, pins, pin order, ports, placement, clock tree and logic kept but the `spare_` cells | kept: 4,002 cells added, 0 moved, resized or removed, 1,458 nets rerouted; abstract equal to 1.3's | Sign-off 08, views_05, 6f82ca9 |
| spares | complete groups within reach of every function cell | 174 groups, 2,958 spares and 1,044 ties; farthest function cell 113.9 um from a whole group (reach 120 um) | `make spare-check`, Sign-off 08, 6f82ca9 |
| power, sustained workload, typical | at most 67.5 mW | 66.55 mW (1.3: 66.54) | Sign-off 08, 6f82ca9 |
| setup at slow, OCV, extracted | no negative slack | +0.839 ns (func), TNS 0 | Sign-off 08, 6f82ca9 |
| hold at fast and slow | no negative slack | +0.120 ns fast, +0.387 ns slow | Sign-off 08, 6f82ca9 |
| shift mode, 40 ns | no negative slack | setup +18.14 ns, hold +0.120 ns | Sign-off 08, 6f82ca9 |
| throughput, sustained workload | at least 3.9 samples a cycle | 3.9677 | Sign-off 08 bench `test=workload`, 6f82ca9 |
| slowest 512 x 128 view | at most 16,800 cycles | 16,784 | Sign-off 08 bench `test=workload`, 6f82ca9 |
| stall rule, ring read to output | following cycle; at most 9 cycles | asserted in every bench run, 7 cycles | Sign-off 08, 6f82ca9 |
| static IR drop per rail | at most 3% | 0.093% (1.11 mV; 1.3: 0.086%) | Sign-off 08, 6f82ca9 |
| scan chains | eight, balanced | 2 x 508 and 6 x 507 as in 1.3, each shifted through; 174 spare flip-flops outside them | `make spare-scan-check`, Sign-off 08, 6f82ca9 |
| cells | at most 62,000 | 31,328 synthesized, 42,424 placed with the spares | Sign-off 08, 6f82ca9 |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.77% lines, 99.76% branches; 29 of 30 and 20 of 20 | Sign-off 08, 6f82ca9 |
| timing model against flat timing, slow | none | within 2 ps on 30 figures, within 3 ps of 1.3's model | views_05, 35e0efe (layout equal to 6f82ca9) |

Which checks of 1.4 run where:

- CI (`make ci`) runs sign-off's lock and design checks on `signoff/tabby_pwu_spare.toml`. The RTL of
  1.4 is that of 1.3, whose bench, mutants and coverage CI already runs.
- Only `make signoff` builds 1.4 and runs its whole sign-off and its own checks: the spare check, the
  floorplan check, the scan shift through the eight chains, the four-state check of the final netlist
  with its spares, and the proofs of the 1.3 synthesized and placed netlists. The negative targets
  (`spare-*-broken`), `--release`, `make views-spare` and `make spare-reach` run by hand.

## Release 1.3, low power at 120 MHz

Release 1.3 is commit 09a2a0e (record Sign-off 07). It is the function of release 1.1 built afresh
at 8.333 ns with 12 new clock gates and a clock tree of inverters, a drop-in for release 1.1, and
draws 66.54 mW on the workload against 72.18 mW (clock network 11.92, sequential 20.63,
combinational 8.60, macros 25.38). Setup at slow is +0.837 ns, hold +0.120 ns at fast, IR drop
0.086%. Its plan is the specification's section Low-power release, and records Power 01 and LP 01
to LP 09 follow it. Since its release, sign-off's `rtl` check has proved its routed netlist against
the 1.1 RTL at every output and every gated register (`make lp-rtl-1-1`, record LP 09), and `make
formal-lp-equiv` proves each changed module equal to its 1.1 form by k-induction (record LP 08).
Record LP 07 traces the growth of its input setup at `s_axis_tvalid` and `m_axis_tready`.
`make lp-gds` builds it in `build/lp`, and `make views-lp` writes its views.

![Routed layout of release 1.3](doc/images/tabby_pwu_routed_1_3.png)

## Release 1.2, the 140 MHz grade

Release 1.2 is commit 08c75e1 (record Sign-off 06). It is the function of release 1.1 built afresh
at a functional period of 7.142 ns in the same outline, with +0.429 ns of setup at slow, +0.064 ns
of hold at fast, 83.9 mW on the workload and chains of 8 x 506. Its plan is the specification's
section Speed grade of 140 MHz, and records Grade 01 to Grade 07 follow its closure. `make
grade-gds` builds it in `build/grade140`, and `make views-140` writes its views.

## Release 1.1

Release 1.1 is commit 2799424 (record Sign-off 05). It is release 1.0 with eight redundant
flip-flops removed from the lanes by a patch in `eco/` and a scripted ECO on the routed 1.0
database, with +0.999 ns of setup at slow, +0.066 ns of hold at fast, 72.2 mW and chains of
8 x 506. `make eco-gds` builds it in `build/eco`, and `make views` writes its views.

## Release 1.0

Release 1.0 is commit ebd4472 (record Sign-off 04). Its RTL, flow and configuration are still the
first half of every build: `make gds` rebuilds its layout under `build/flow`, `signoff run
signoff/tabby_pwu.toml` signs it off, and `make views-1.0` writes its views into
`build/views_1_0`. Every later clean `make signoff` signed it off again, with a DEF equal byte for byte to that of
Sign-off 04. To rebuild release 1.0 exactly as released, with its
own scripts and records, check out ebd4472 and run `make signoff`.

## Open items

No sign-off check fails or is waived. The items below are checks that were not run, or reasons
that rest partly on reading or on a tool's limit. Each also stands in `signoff/pending` as a row of
the project's own, with a key `open_NAME` that has no colon, so that file lists every open item
while every verdict stays SIGNOFF PASS.

- Sign-off's `rtl` check leaves the multiplier product registers to 64 random runs of 20,000 cycles
  rather than a proof: 647 of 14,386 compare points in 1.0, 650 and 641 of 14,362 in 1.1 and 1.2
  (Sign-off 06, 08c75e1), and 646 of 14,392 in 1.4 (Sign-off 08, 6f82ca9). For each release the
  equivalence tool proves the synthesized netlist equal to its RTL (`make equiv-synth`, `eco-equiv`,
  `grade-equiv`, `lp-equiv`), and sign-off's `equiv` check proves the routed netlist equal to the
  synthesized one, so the two proofs together cover those points. The equivalence tool itself ends
  undecided on a routed netlist of any release (`tools/README.rst`, tried again on 1.4 at 35e0efe).
- Release 1.3 against 1.1: the equivalence tool still ends undecided on the 1.3 netlist against the
  1.1 RTL (record LP 05, and tried again at 35e0efe in `tools/README.rst`). Sign-off's `rtl` check
  proves the routed 1.3 netlist against the 1.1 RTL at every output and at every register but the
  648 multiplier products (record LP 09, b7ae1c8), and `make formal-lp-equiv` proves the RTL of each
  changed module equal to its 1.1 form (record LP 08, b7ae1c8). Scan shift and start states that
  differ between the releases are not compared.
- Release 1.4: no spare has been claimed yet. The reach of 120 um rests on the Liberty calculation of
  `make spare-reach`, not on a routed trial fix, and a fix driven by one of the 520 weakest cells
  needs a nearer group or a buffer. The spare map names the nearest clock leaf net with room for each
  group (up to 421 um away) but not its clock gate (design review SP1, SP3, SP4; record views_05,
  35e0efe). The static drop of 1.4 is 0.093% against 0.086% for 1.3, although the spares draw only
  leakage; the cause was not traced (Sign-off 08, 6f82ca9).
- The patch of 1.1 rests on the range of `token_vsq`. Both halves are proved (`make formal-range`,
  Sign-off 08, 6f82ca9); the link between the two proofs is reasoning.
- Mutant 12 survives in every release, and no port can show it (the testbench guide, section Known
  survivors; 29 of 30 caught in 1.4, Sign-off 08, 6f82ca9).
- The thinnest margin of releases 1.0 and 1.1 is hold at the fast corner, +0.066 ns, and of 1.2
  +0.064 ns, both on scan hops. Releases 1.3 and 1.4 keep +0.120 ns (all from Sign-off 08, 6f82ca9).
- Releases 1.3 and 1.4 spread their register clock arrivals wider than 1.1 (0.483 against 0.185 ns
  at slow in the flow's clock report, records LP 06 and Sign-off 08) and clock their SRAMs 0.21 to
  0.32 ns ahead of the register mean against a target of 0.30 ns; sign-off's skew, slew and slack
  checks pass. Their input setup at `s_axis_tvalid` and `m_axis_tready` grew against 1.1 for reasons
  traced in record LP 07 (b7ae1c8); why placement chains the skid enable is not traced.
- DRC ran without the density rules, which no configuration asks for, and the block carries no metal
  fill. The release runs leave out the kit's extra DRC rules, which the whole runs of Sign-off 08
  (6f82ca9) passed. The SRAMs are the kit's black boxes in DRC and LVS, their timing comes from the
  kit's Liberty views, and the bench's figures come from zero-delay SRAM models.
- Not run: any check of shift timing beyond sign-off's `shift` mode (the scan shift simulation has no
  delays). The model comparison covers the slow corner and 15 ports. The plan of the 140 MHz grade
  was reviewed on its second trial layout, not before the first. Sign-off 08 did not rerun the
  negative targets of 1.0 to 1.3, whose checks are unchanged since Sign-off 07, and `make signoff`
  does not run `make formal-lp-equiv` (28 minutes, record LP 08).
- Every run record in `runs/` names its commit, and `runs/runs.csv` lists the commit of each run.

## Hand-off views

`make views-spare` writes the views of the release 1.4 layout into `build/views_spare`, reads every
view back in a fresh session, compares the slow timing model with flat timing, and writes and reads
back the spare map. `make views-lef-compare-spare` shows its abstract equal to 1.3's (record
views_05). `make views-lp` (1.3), `make views-140` (1.2), `make views` (1.1) and `make views-1.0`
do the same for the earlier releases, each into a folder of its own. None of the built files is
committed. The integration notes describe each view, what the top must do with it, and what each
release changes.

| view | files |
|---|---|
| layout | `tabby_pwu.gds` (merged, with the cells and SRAMs drawn in) |
| abstract | `tabby_pwu.lef` |
| timing models | `tabby_pwu_slow.lib`, `tabby_pwu_typ.lib`, `tabby_pwu_fast.lib` |
| netlist | `tabby_pwu.v` |
| parasitics | `tabby_pwu_slow.spef`, `tabby_pwu_typ.spef`, `tabby_pwu_fast.spef` |
| constraints | `tabby_pwu_func.sdc`, `tabby_pwu_shift.sdc` |
| pin orders | `north.order`, `south.order` (also committed in `views/`) |
| scan chains | `tabby_pwu.chains` (each release's chains in shift order, read back against the netlist) |
| spare map | `tabby_pwu.spares` (release 1.4: every group and spare cell with its place and ties) |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, mutant and coverage checks on the RTL, on the patched RTL and on the 1.3 RTL, the lock and design checks of the 140 MHz grade and of release 1.4, the range proof, the flow through global placement with its equivalence proof, the floorplan, scan shift and four-state checks, the early sign-off checks, and the flows of the grade and of 1.3 through global placement with their proofs and early checks |
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, placement and chain stitching |
| `make gds` | clock tree, routing, ECO, final database and the merged GDS of release 1.0 |
| `make eco-gds` | the patched RTL, its synthesis, the ECO stage on the 1.0 database and the merged GDS of release 1.1 |
| `make grade-gds` | the 140 MHz grade from the patched RTL to the merged GDS, in `build/grade140` |
| `make lp-gds` | release 1.3 from its RTL to the merged GDS, in `build/lp` |
| `make signoff` | all five releases from a clean build to GDS, `signoff run` on the five configurations side by side, and the project's own checks of each |
| `make spare-gds`, `make spare-checks` | release 1.4 from the 1.3 layout to the merged GDS in `build/spare`; its own checks: spare check, floorplan, scan shift, four-state check and the proofs |
| `make spare-plan`, `make spare-reach` | the spare groups placed on the 1.3 layout; the delay that a fix's wires add, against the setup margin |
| `make views-spare` | the hand-off views of 1.4 with the spare map; `make views-lef-compare-spare` compares its abstract with 1.3's |
| `make lp-rtl-1-1`, `make formal-lp-equiv`, `make trace-input-setup` | sign-off's rtl check of the 1.3 netlist against the 1.1 RTL; the module proofs of 1.3 against 1.1; the input setup paths of 1.1 and 1.3 |
| `make lp-checks` | the own checks of 1.3: floorplan, scan shift, four-state check and the equivalence proofs |
| `make lp-trace-compare`, `make lp-netlist-bench` | the traces of 1.1 and 1.3 on every bench test, and the bench on the 1.3 netlist in four states |
| `make power-breakdown`, `make power-sram-use` | sign-off's power of a release broken down by group, unit, gate and register; the SRAM accesses whose data are used |
| `make views-lp` | the hand-off views of 1.3; `make views-lef-compare-lp` compares its abstract with 1.1's |
| `make grade-checks` | the own checks of 1.2: floorplan, scan shift at 506, four-state check and the equivalence proofs |
| `make grade-margins`, `make margins-1.1-at-140` | the specification's path classes on the grade, and on the 1.1 layout at both periods |
| `make views-140` | the hand-off views of 1.2, their read-back and the model against flat timing; `make views-lef-compare-140` compares its abstract with 1.1's |
| `make eco-checks` | the own checks of 1.1: range proof, floorplan, scan shift at 506, four-state check and equivalence |
| `make views` | the hand-off views of 1.1, their read-back and the comparison of the slow model with flat timing |
| `make zone-census` | cells and filler in the free south-east corner and the centre band |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |

Every stage writes its database under `build/flow` (1.0), `build/eco` (1.1), `build/grade140`
(1.2), `build/lp` (1.3) or `build/spare` (1.4) and reruns only when the content of its inputs
changes. `build/` may be a link to a cache folder. A whole `make signoff` takes about 64
minutes with 8 layout threads and five sign-off runs of 3 threads side by side, most of it in the
DRC deck's extra rules, which run once for each release (record Sign-off 08, 6f82ca9).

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
| `doc/specification.rst` | function, arithmetic, units, pipeline, floorplan, sizes and margins, clocking, RTL freeze, the changes after it, the 140 MHz grade, the low-power release and the spare cells |
| `doc/interface.rst` | ports, packet format, registers and the outcome of every collision |
| `doc/integration.rst` | the hand-off views, pins, supply, clock and budgets for the top and the neighbours, the chain views, the changes from 1.0 to 1.1, what the 140 MHz grade and releases 1.3 and 1.4 change, and how a fix claims a spare |
| `doc/design_review.rst` | review findings, their fixes, the runs that cover them, the range proof of release 1.1 and the reviews of the 140 MHz grade, of release 1.3 and of the spare plan |
| `doc/model.rst` | the reference model and its vectors |
| `doc/testbench.rst` | the bench runs, what each covers and the known survivors |
| `doc/dft.rst` | scan architecture, the chains of every release, the chain views and the scan shift and four-state checks |
| `runs/` | the run table `runs.csv`, a record of each run that decided something, and the sign-off report excerpts |
