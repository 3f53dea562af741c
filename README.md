# Tabby-PWU

Tabby-PWU is the short-scan (Parker) and cosine preweighting unit of a cone-beam CT
reconstruction ASIC. It takes detector rows of up to 512 columns from the correction block,
resamples each output row along a tilted filter line, weights every sample by its cosine and
Parker weights, and streams the result to the ramp filter, four 16-bit samples a cycle. It is
hardened flat as `tabby_pwu` in IHP SG13G2 at 120 MHz, with about 32,000 cells and seven SRAM
macros in a fixed 4:1 strip of 3,432.24 x 858.06 um.

![Routed layout](doc/images/tabby_pwu_routed.png)

The picture is the routed layout of release 1.0 (record Sign-off 04, commit ebd4472): ring
macros above and below the centre band, the weight buffers at the north-west and north-east
corners, the geometry table at the south-west corner, the sample input in the north channel
and the output in the south channel. The south-east corner is free and holds filler cells.

## Status

**Signed off, release 1.0 at commit ebd4472.** A clean clone of that commit ran `make signoff`
from an empty build folder: every stage was rebuilt and `signoff run signoff/tabby_pwu.toml` gave
SIGNOFF PASS (record Sign-off 04), with `signoff/pending` empty. The project's own floorplan, scan
shift and four-state checks passed on it. `signoff run signoff/tabby_pwu.toml --release` on the same
layout gave SIGNOFF PASS, and `make views` built every hand-off view and read each back. The
figures below are those of that run, and the layout equals that of Sign-off 03. Later commits
change only documents and run records. The RTL is frozen at commit bf62d56 and the outline with
it (see the specification, section RTL freeze).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at slow, OCV, extracted | no negative slack | +0.999 ns (func), TNS 0 | Sign-off 04, ebd4472 |
| hold at slow and fast | no negative slack | +0.154 ns slow, +0.066 ns fast | Sign-off 04, ebd4472 |
| shift mode, 40 ns | no negative slack | setup +18.21 ns, hold +0.066 ns | Sign-off 04, ebd4472 |
| starting utilization | 52% | 51.82% | floorplan check, Sign-off 04, ebd4472 |
| outline | die area at most 2,945,068 um2 | die 3,432.24 x 858.06 um (2,945,068 um2), core 3,423.36 x 850.50 um | Sign-off 04, ebd4472 |
| stall rule (registered ready stops every register, gate and SRAM enable) | following cycle | asserted in every bench run, no failure | Sign-off 04, ebd4472 |
| ring read address to output register | at most 9 cycles | 7, asserted in every bench run | Sign-off 04, ebd4472 |
| throughput, sustained workload | at least 3.9 samples a cycle | 3.9677 | Sign-off 04 bench `test=workload`, ebd4472 |
| slowest 512 x 128 view | at most 16,800 cycles | 16,784 | Sign-off 04 bench `test=workload`, ebd4472 |
| scan chains | eight, balanced | 8 x 507 flip-flops, each shifted through | scan check, Sign-off 04, ebd4472 |
| static IR drop per rail | at most 3% | 0.103% (1.24 mV) | Sign-off 04, ebd4472 |
| power, sustained workload | none | 72.2 mW | Sign-off 04, ebd4472 |
| cells | about 31,000 planned, at most 62,000 | 32,058 synthesized | Sign-off 04, ebd4472 |
| coverage | 90% lines and branches | 99.76% and 99.76% | Sign-off 04, ebd4472 |
| mutants | 85% of 30, 70% of 20 | 28 of 30 and 20 of 20 caught | Sign-off 04, ebd4472 |
| timing model against flat timing, slow | none | within 3 ps on 30 figures | views_01, ebd4472 |

Open items and notes:

- `signoff/pending` is empty. The locked limits state 62,000 cells as a ceiling at twice the
  planned size of about 31,000, with a size ratio of 1.0. The items below are checks that were
  not run or reasons that rest partly on reading, not failing checks, so they stand here and in
  the records rather than as pending rows.
- Two mutants survive that no port can show. The testbench guide gives the reason for each. One
  of them rests partly on a reading of the RTL, not a proof.
- Bit 19 of `vsq_plus_one` and its delayed copy is always zero in every lane: eight redundant
  flip-flops, entered as finding F1 in the design review and left in the frozen RTL.
- The thinnest margin is hold at the fast corner, +0.066 ns, on a scan hop and the weight copy
  path of lane 0. The record Sign-off 04 lists the five worst hold and setup paths and what to
  change first.
- DRC ran without the density rules, which the configuration does not ask for, and the block
  carries no metal fill. The release run leaves out the kit's extra DRC rules, which the whole
  run of Sign-off 04 passed. The SRAMs are the kit's black boxes in DRC and LVS.
- The SRAM timing comes from the kit's Liberty views. The bench's figures come from zero-delay
  SRAM models.
- Not run: density DRC, and any check of shift timing beyond sign-off's `shift` mode (the scan
  shift simulation has no delays).
- Every run record in `runs/` names its commit, and `runs/runs.csv` lists the commit of each run.

## Hand-off views

`make views` writes the views of the final layout into `build/views`, reads every view back in a
fresh session, and compares the slow timing model with flat timing. None of the built files is
committed. The integration notes describe each view and what the top must do with it.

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
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement with its equivalence proof, the floorplan, scan shift and four-state checks, and the early sign-off checks |
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, placement and chain stitching |
| `make gds` | clock tree, routing, ECO, final database and the merged GDS |
| `make signoff` | every stage from a clean build to GDS, then `signoff run signoff/tabby_pwu.toml` and the project's own checks |
| `make views` | the hand-off views, their read-back and the comparison of the slow model with flat timing |
| `make zone-census` | cells and filler in the free south-east corner and the centre band |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |

Every stage writes its database under `build/flow` and reruns only when the content of its
inputs changes. `build/` may be a link to a cache folder. A whole `make signoff` takes about
31 minutes on 8 threads, most of it in the DRC deck's extra rules (record Sign-off 04). The
release bars take about 9 minutes more, and `make views` under a minute.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off. The flow also needs the IHP SG13G2 kit under
`PDK_ROOT`, the OpenROAD flow scripts' IHP platform under `FLOW_HOME`, OpenROAD, KLayout,
Verilator and Python 3. The synthesis, place and route, simulation and equivalence tools are
named, with their versions and the step that each runs, in `tools/README.rst`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, units, pipeline, floorplan, sizes and margins, clocking, RTL freeze |
| `doc/interface.rst` | ports, packet format, registers and the outcome of every collision |
| `doc/integration.rst` | the hand-off views, pins, supply, clock and budgets for the top and the neighbours |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `doc/model.rst` | the reference model and its vectors |
| `doc/testbench.rst` | the bench runs, what each covers and the known survivors |
| `doc/dft.rst` | scan architecture and the scan shift and four-state checks |
| `runs/` | the run table `runs.csv`, a record of each run that decided something, and the sign-off report excerpt |
