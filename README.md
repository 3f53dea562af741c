# Tabby-PWU

Tabby-PWU is the short-scan (Parker) and cosine preweighting unit of a cone-beam CT
reconstruction ASIC. It takes detector rows of up to 512 columns from the correction block,
resamples each output row along a tilted filter line, weights every sample by its cosine and
Parker weights, and streams the result to the ramp filter, four 16-bit samples a cycle. It is
hardened flat as `tabby_pwu` in IHP SG13G2 at 120 MHz, with about 32,000 cells and seven SRAM
macros in a fixed 4:1 strip of 3,432.24 x 858.06 um.

![Routed layout of release 1.1](doc/images/tabby_pwu_routed_1_1.png)

The picture is the routed layout of release 1.1 (record Sign-off 05, commit 2799424): ring
macros above and below the centre band, the weight buffers at the north-west and north-east
corners, the geometry table at the south-west corner, the sample input in the north channel
and the output in the south channel. The south-east corner is free and holds filler cells.
Release 1.1 differs from release 1.0 by 16 cells removed from the lanes and 4 inverters placed
where 4 of them stood, too few to show at this scale.

## Status

**Signed off, release 1.1 at commit 2799424.** Release 1.1 is release 1.0 with eight redundant
flip-flops removed from the lanes (finding F1 of the design review). The frozen RTL and the 1.0
flow are unchanged. A patch in `eco/` narrows the lane's row term to 19 bits in a copy of the
RTL, and a scripted ECO stage edits the routed 1.0 database into 1.1 (record ECO 01).

A clean clone of commit 2799424 ran `make signoff` from an empty build folder. It rebuilt release
1.0 and the ECO of 1.1 to GDS. `signoff run` gave SIGNOFF PASS on both configurations,
`signoff/tabby_pwu.toml` (1.0) and `signoff/tabby_pwu_eco.toml` (1.1), with `signoff/pending`
empty, and the project's own checks of both releases passed (record Sign-off 05).
`signoff run signoff/tabby_pwu_eco.toml --release` on the 1.1 layout gave SIGNOFF PASS, and
`make views` built every hand-off view of 1.1 and read each back. Later commits change only
documents and run records.

| target | limit | 1.1 measured | run, commit |
|---|---|---|---|
| setup at slow, OCV, extracted | no negative slack | +0.999 ns (func), TNS 0 | Sign-off 05, 2799424 |
| hold at slow and fast | no negative slack | +0.154 ns slow, +0.066 ns fast | Sign-off 05, 2799424 |
| shift mode, 40 ns | no negative slack | setup +18.21 ns, hold +0.066 ns | Sign-off 05, 2799424 |
| outline | die area at most 2,945,068 um2 | die 3,432.24 x 858.06 um, unchanged from 1.0 | Sign-off 05, 2799424 |
| ECO scope, frozen check against 1.0 | outline, pins, pin order, ports, placement, clock tree kept | 16 cells removed, 4 added, 0 moved or resized, 101 nets rerouted | Sign-off 05, 2799424 |
| stall rule (registered ready stops every register, gate and SRAM enable) | following cycle | asserted in every bench run, no failure | Sign-off 05, 2799424 |
| ring read address to output register | at most 9 cycles | 7, asserted in every bench run | Sign-off 05, 2799424 |
| throughput, sustained workload | at least 3.9 samples a cycle | 3.9677 | Sign-off 05 bench `test=workload`, 2799424 |
| slowest 512 x 128 view | at most 16,800 cycles | 16,784 | Sign-off 05 bench `test=workload`, 2799424 |
| scan chains | eight, balanced | 8 x 506 flip-flops, each shifted through | scan check, Sign-off 05, 2799424 |
| static IR drop per rail | at most 3% | 0.103% (1.24 mV) | Sign-off 05, 2799424 |
| power, sustained workload | none | 72.2 mW | Sign-off 05, 2799424 |
| cells | about 31,000 planned, at most 62,000 | 32,000 synthesized | Sign-off 05, 2799424 |
| coverage | 90% lines and branches | 99.76% and 99.76% | Sign-off 05, 2799424 |
| mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 caught | Sign-off 05, 2799424 |
| row term range that the patch rests on | proved | `token_vsq` at most 262,144, by k-induction | `make formal-range`, Sign-off 05, 2799424 |
| timing model against flat timing, slow | none | within 2 ps on 30 figures | views_02, 2799424 |

## Release 1.0

Release 1.0 is commit ebd4472 (record Sign-off 04). Its RTL, flow and configuration are still the
first half of every build: `make gds` rebuilds its layout under `build/flow`, `signoff run
signoff/tabby_pwu.toml` signs it off, and `make views-1.0` writes its views into
`build/views_1_0`. The run of Sign-off 05 signed it off again, with a DEF equal byte for byte to
that of Sign-off 04 and the same figures. To rebuild release 1.0 exactly as released, with its
own scripts and records, check out ebd4472 and run `make signoff`.

## Open items

`signoff/pending` is empty. The items below are checks that were not run, or reasons that rest
partly on reading or on a tool's limit, not failing checks, so they stand here and in the records
rather than as pending rows.

- Sign-off's `rtl` check leaves compare points to random cycles rather than a proof: 647 of
  14,386 in release 1.0 and 650 of 14,362 in release 1.1 (both in Sign-off 05, 2799424; 1.0 gave the
  same in Sign-off 04, ebd4472), the lane multiplier products
  (`u_lane0.cross_product[10]` and others), each over 64 random runs of 20,000 cycles with no
  difference. For each release, `make equiv-synth` (1.0) and `make eco-equiv` (1.1) prove the
  synthesized netlist equal to its RTL with a certificate that the checker's Lean program
  accepts (Sign-off 05, 2799424), and sign-off's `equiv` check proves the routed netlist equal to the synthesized one,
  every register's next state included. Together the two proofs cover those points. The
  equivalence tool itself ends undecided on a routed netlist of either release (`tools/README.rst`).
- The patch of 1.1 rests on the range of `token_vsq`. Both halves are proved (the design review,
  section Range of the row term). The link between the resampler proof and the lane proof, and
  the step from bit 19 at 0 to equal `sum` values, are reasoning, backed by the bench passing
  unchanged on the patched RTL and on both netlists.
- Mutant 12 survives in both releases, and no port can show it. Its reason rests partly on a
  reading of the RTL (the testbench guide, section Known survivors). Mutant 18 of 1.0 was the
  bit that 1.1 removes.
- The thinnest margin of both releases is hold at the fast corner, +0.066 ns, on a scan hop and
  the weight copy path of lane 0 (Sign-off 05, 2799424). Record Sign-off 04 lists the five worst hold and setup paths
  and what to change first. The ECO left them as they were.
- DRC ran without the density rules, which the configuration does not ask for, and the block
  carries no metal fill. The release run leaves out the kit's extra DRC rules, which the whole
  runs of Sign-off 05 passed. The SRAMs are the kit's black boxes in DRC and LVS.
- The SRAM timing comes from the kit's Liberty views. The bench's figures come from zero-delay
  SRAM models.
- Not run: density DRC, and any check of shift timing beyond sign-off's `shift` mode (the scan
  shift simulation has no delays). The model comparison covers the slow corner and 15 ports.
- Every run record in `runs/` names its commit, and `runs/runs.csv` lists the commit of each run.

## Hand-off views

`make views` writes the views of the release 1.1 layout into `build/views`, reads every view back
in a fresh session, and compares the slow timing model with flat timing. `make views-1.0` does the
same for release 1.0 into `build/views_1_0`, and `make views-lef-compare` shows that the two
abstracts are equal. None of the built files is committed. The integration notes describe each
view, what the top must do with it and what changed from 1.0 to 1.1.

| view | files |
|---|---|
| layout | `tabby_pwu.gds` (merged, with the cells and SRAMs drawn in) |
| abstract | `tabby_pwu.lef` |
| timing models | `tabby_pwu_slow.lib`, `tabby_pwu_typ.lib`, `tabby_pwu_fast.lib` |
| netlist | `tabby_pwu.v` |
| parasitics | `tabby_pwu_slow.spef`, `tabby_pwu_typ.spef`, `tabby_pwu_fast.spef` |
| constraints | `tabby_pwu_func.sdc`, `tabby_pwu_shift.sdc` |
| pin orders | `north.order`, `south.order` (also committed in `views/`) |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, mutant and coverage checks on the RTL and on the patched RTL, the range proof, the flow through global placement with its equivalence proof, the floorplan, scan shift and four-state checks, and the early sign-off checks |
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, placement and chain stitching |
| `make gds` | clock tree, routing, ECO, final database and the merged GDS of release 1.0 |
| `make eco-gds` | the patched RTL, its synthesis, the ECO stage on the 1.0 database and the merged GDS of release 1.1 |
| `make signoff` | both releases from a clean build to GDS, `signoff run` on both configurations, and the project's own checks of both |
| `make eco-checks` | the own checks of 1.1: range proof, floorplan, scan shift at 506, four-state check and equivalence |
| `make views` | the hand-off views of 1.1, their read-back and the comparison of the slow model with flat timing |
| `make zone-census` | cells and filler in the free south-east corner and the centre band |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |

Every stage writes its database under `build/flow` (1.0) or `build/eco` (1.1) and reruns only
when the content of its inputs changes. `build/` may be a link to a cache folder. A whole `make
signoff` takes about 75 minutes on 8 threads, most of it in the DRC deck's extra rules, which run
once for each release (record Sign-off 05, 2799424). In the same run the release bars of 1.1 took
12 minutes more, and `make views` under a minute.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off. The flow also needs the IHP SG13G2 kit under
`PDK_ROOT`, the OpenROAD flow scripts' IHP platform under `FLOW_HOME`, OpenROAD, KLayout,
Verilator, SymbiYosys with Yosys, yices and z3 for the range proof, and Python 3. The synthesis,
place and route, simulation and equivalence tools are named, with their versions and the step
that each runs, in `tools/README.rst`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, units, pipeline, floorplan, sizes and margins, clocking, RTL freeze and the changes after it |
| `doc/interface.rst` | ports, packet format, registers and the outcome of every collision |
| `doc/integration.rst` | the hand-off views, pins, supply, clock and budgets for the top and the neighbours, and the changes from 1.0 to 1.1 |
| `doc/design_review.rst` | review findings, their fixes, the runs that cover them and the range proof of release 1.1 |
| `doc/model.rst` | the reference model and its vectors |
| `doc/testbench.rst` | the bench runs, what each covers and the known survivors |
| `doc/dft.rst` | scan architecture, the chains of both releases and the scan shift and four-state checks |
| `runs/` | the run table `runs.csv`, a record of each run that decided something, and the sign-off report excerpts |
