# Tabby-PWU

Tabby-PWU is the short-scan (Parker) and cosine preweighting unit of a cone-beam CT
reconstruction ASIC. It takes detector rows of up to 512 columns from the correction block,
resamples each output row along a tilted filter line, weights every sample by its cosine and
Parker weights, and streams the result to the ramp filter, four 16-bit samples a cycle. It is
hardened flat as `tabby_pwu` in IHP SG13G2 at 120 MHz, with about 32,000 cells and seven SRAM
macros in a fixed 4:1 strip of 3,432.24 x 858.06 um, and as a second speed grade of the same
function at 140 MHz in the same outline.

![Routed layout of release 1.1](doc/images/tabby_pwu_routed_1_1.png)

The picture is the routed layout of release 1.1 (record Sign-off 05, commit 2799424): ring
macros above and below the centre band, the weight buffers at the north-west and north-east
corners, the geometry table at the south-west corner, the sample input in the north channel
and the output in the south channel. The south-east corner is free and holds filler cells.
Release 1.1 differs from release 1.0 by 16 cells removed from the lanes and 4 inverters placed
where 4 of them stood, too few to show at this scale.

## Status

**Signed off: release 1.1 at commit 2799424 (current, 120 MHz), release 1.0 at commit ebd4472,
release 1.2, the 140 MHz grade, at commit 08c75e1, and release 1.3, low power at 120 MHz, at commit
09a2a0e.** The opening picture and the table below are those of release 1.1. Releases 1.2 and 1.3
have their own sections. The clean `make signoff` of record Sign-off 07 (commit 09a2a0e) gave SIGNOFF
PASS on all four releases again.

**Release 1.1.** Release 1.1 is release 1.0 with eight redundant
flip-flops removed from the lanes (finding F1 of the design review). The frozen RTL and the 1.0
flow are unchanged. A patch in `eco/` narrows the lane's row term to 19 bits in a copy of the
RTL, and a scripted ECO stage edits the routed 1.0 database into 1.1 (record ECO 01).

A clean clone of commit 2799424 ran `make signoff` from an empty build folder. It rebuilt release
1.0 and the ECO of 1.1 to GDS. `signoff run` gave SIGNOFF PASS on both configurations,
`signoff/tabby_pwu.toml` (1.0) and `signoff/tabby_pwu_eco.toml` (1.1), with `signoff/pending`
empty, and the project's own checks of both releases passed (record Sign-off 05).
`signoff run signoff/tabby_pwu_eco.toml --release` on the 1.1 layout gave SIGNOFF PASS, and
`make views` built every hand-off view of 1.1 and read each back. The clean `make signoff` of
record Sign-off 06 (commit 08c75e1), which added release 1.2, gave SIGNOFF PASS on releases 1.0
and 1.1 again, with DEFs equal byte for byte to those of Sign-off 05 and the same figures.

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

## Release 1.3, low power at 120 MHz

Release 1.3 is commit 09a2a0e. It is the function of release 1.1 built
afresh from synthesis to GDS at 8.333 ns with less power, as a drop-in for release 1.1: the same
ports, pins, pin order, outline, macro places, supply grid and eight balanced scan chains. Its RTL
is the frozen RTL with the 1.1 patch and then `eco/low_power.patch`, which puts the registers that
load only on a configuration packet or once a detector row behind 12 new clock gates, and narrows
the enable of one more. The same stage scripts build it in `build/lp` with the settings of grade lp
in `flow/grades.tcl`, which build the clock tree from inverters with a slew aim of 0.15 ns. Record
Power 01 breaks down the power of release 1.1, the specification's section Low-power release holds
the plan, the design review its findings (L1 to L7), and records LP 01 to LP 06 follow the layouts.

A clean clone of 09a2a0e ran `make signoff` from an empty build folder in 41 minutes. It built all
four releases to GDS and gave SIGNOFF PASS on all four configurations, `signoff/tabby_pwu_lp.toml`
with 31 checks, and the own checks of every release passed (record Sign-off 07). `signoff run
signoff/tabby_pwu_lp.toml --release` on the 1.3 layout then gave SIGNOFF PASS, and `make views-lp`
built and read back every view of 1.3 (record views_04). The release's record rows came from a
`--record` run on the same layout, which had passed with 30 checks. Later commits change only
documents and run records.

![Routed layout of release 1.3](doc/images/tabby_pwu_routed_1_3.png)

| target | limit | 1.3 measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical | at most 67.5 mW | 66.54 mW (1.1: 72.18) | Sign-off 07, 09a2a0e |
| setup at slow, OCV, extracted | at least +0.30 ns (no negative slack) | +0.837 ns (func), TNS 0 | Sign-off 07, 09a2a0e |
| hold at fast | no thinner than 1.1's +0.066 ns | +0.120 ns fast, +0.387 ns slow | Sign-off 07, 09a2a0e |
| shift mode, 40 ns | no negative slack | setup +18.14 ns, hold +0.120 ns | Sign-off 07, 09a2a0e |
| drop-in for 1.1, frozen check | outline, pins, pin order, ports kept | kept; abstracts equal but for the antenna figures of 62 pins | Sign-off 07, views_04, 09a2a0e |
| throughput, sustained workload | at least 3.9 samples a cycle | 3.9677 | Sign-off 07 bench `test=workload`, 09a2a0e |
| slowest 512 x 128 view | at most 16,800 cycles | 16,784 | Sign-off 07 bench `test=workload`, 09a2a0e |
| stall rule on every new or changed gate | following cycle | 13 new assertions, no failure in any bench run | Sign-off 07, 09a2a0e |
| ring read address to output register | at most 9 cycles | 7, asserted in every bench run | Sign-off 07, 09a2a0e |
| static IR drop per rail | at most 3% | 0.086% (1.03 mV) | Sign-off 07, 09a2a0e |
| scan chains | eight, balanced | 2 x 508 and 6 x 507 (ten new flip-flops), each shifted through | `make lp-scan-check`, Sign-off 07, 09a2a0e |
| cells | at most 62,000 | 31,328 synthesized, 38,422 placed with the clock tree and repair buffers | Sign-off 07, 09a2a0e |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.77% lines, 99.76% branches; 29 of 30 and 20 of 20 | Sign-off 07, 09a2a0e |
| timing model against flat timing, slow | none | within 2 ps on 30 figures | views_04, 09a2a0e |

Power by group, sign-off's figures on the workload at the typical corner, in mW:

| group | 1.1 (Sign-off 05) | 1.3 | change |
|---|---|---|---|
| clock network | 14.57 | 11.92 | -2.65 |
| sequential | 23.74 | 20.63 | -3.11 |
| combinational | 8.50 | 8.60 | +0.10 |
| SRAM macros | 25.38 | 25.38 | 0 |
| total | 72.18 | 66.54 | -5.64 |

The gates saved 5.06 mW and the inverter tree 1.20 mW on the same RTL (record LP 05). Power recovery
from setup slack saved 0.05 mW for 0.28 ns of setup and was left out.

Which checks of 1.3 run where:

- CI (`make ci`) runs sign-off's lock, design, bench, mutants and coverage on
  `signoff/tabby_pwu_lp.toml`, since the 1.3 RTL differs from 1.1's, and the 1.3 flow through global
  placement with its equivalence proof and sign-off's early checks.
- Only `make signoff` builds 1.3 to GDS and runs its whole sign-off and its own checks: the floorplan
  check, the scan shift through chains of 507 and 508, the four-state check, and the proofs of its
  synthesized and placed netlists against its RTL. The negative targets (`lp-*-broken`), the
  four-state bench on the netlist (`make lp-netlist-bench`), the comparison of 1.1 and 1.3 traces
  (`make lp-trace-compare`), `--release` and `make views-lp` run by hand.

## Release 1.2, the 140 MHz grade

Release 1.2 is commit 08c75e1. It is the function of release 1.1 (the frozen RTL with the 1.1
patch) built afresh from synthesis to GDS at a functional period of 7.142 ns, as a drop-in for
release 1.1: the same ports, pins, pin order, outline, macro places, supply grid and eight scan
chains of 506. The same stage scripts build it in `build/grade140` with the grade's settings from
`flow/grades.tcl`, and the constraints take the period from `FUNC_PERIOD`. The specification's
section Speed grade of 140 MHz derives its margins and clock plan, the design review lists the
findings of its review (G1 to G8), and records Grade 01 to Grade 06 follow its closure. The SRAMs
are clocked 0.90 ns ahead of the registers, the multiplier operands' fanout trees are rebuilt, and
the copies of lane 0's weight clock gate are balanced.

A clean clone of 08c75e1 ran `make signoff` from an empty build folder. It gave SIGNOFF PASS on
all three configurations, `signoff/tabby_pwu.toml`, `signoff/tabby_pwu_eco.toml` and
`signoff/tabby_pwu_140.toml`, with `signoff/pending` then empty, and the project's own checks of every
release passed. `signoff run signoff/tabby_pwu_140.toml --release` on the grade's layout gave
SIGNOFF PASS, and `make views-140` built and read back every view of the grade (records Sign-off 06
and views_03). Later commits change only documents, run records and the `views-140` target, which
had rebuilt the 1.0 stages up to pin placement in the grade's settings to check the pin order
files (record views_03).

![Routed layout of release 1.2](doc/images/tabby_pwu_routed_1_2.png)

| target | limit | 1.2 measured | run, commit |
|---|---|---|---|
| setup at slow, OCV, extracted | no negative slack at 7.142 ns | +0.429 ns (func), TNS 0 | Sign-off 06, 08c75e1 |
| hold at slow and fast | no negative slack | +0.204 ns slow, +0.064 ns fast | Sign-off 06, 08c75e1 |
| shift mode, 40 ns | no negative slack | setup +18.37 ns, hold +0.064 ns | Sign-off 06, 08c75e1 |
| drop-in for 1.1, frozen check | outline, pins, pin order, ports kept | kept; abstracts equal but for the antenna figures of 30 pins | Sign-off 06, views_03, 08c75e1 |
| outline | die area at most 2,945,068 um2 | die 3,432.24 x 858.06 um | Sign-off 06, 08c75e1 |
| throughput, sustained workload | at least 3.9 samples a cycle | 3.9677 | Sign-off 06 bench `test=workload`, 08c75e1 |
| slowest 512 x 128 view | at most 16,800 cycles | 16,784, or 119.9 us at 140 MHz | Sign-off 06 bench `test=workload`, 08c75e1 |
| static IR drop per rail | at most 3% | 0.157% (1.88 mV) | Sign-off 06, 08c75e1 |
| power, sustained workload at 7.142 ns | none | 83.9 mW | Sign-off 06, 08c75e1 |
| cells | at most 62,000 | 32,085 synthesized, 37,923 placed with the clock tree and repair buffers | Sign-off 06, 08c75e1 |
| SRAM clock lead, slow and fast | none | 0.86 to 0.91 ns, 0.38 to 0.40 ns | flow clock report, Grade 06, 08c75e1 |
| scan chains | eight, balanced | 8 x 506, each shifted through | `make grade-scan-check`, Sign-off 06, 08c75e1 |
| timing model against flat timing, slow | none | within 2 ps on 30 figures | views_03, 08c75e1 |

Which grade checks run where:

- CI (`make ci`) runs sign-off's `lock` and `design` checks on `signoff/tabby_pwu_140.toml`, the
  grade's flow through global placement with its equivalence proof against the patched RTL, and
  sign-off's early checks on its placed layout. The grade's bench, mutants and coverage are those
  of release 1.1, the same RTL under the same bench, which CI runs once.
- Only `make signoff` builds the grade to GDS and runs its whole sign-off and the grade's own checks
  on the final layout: the floorplan check, the scan shift at 506, the four-state check, and the
  equivalence proofs of its synthesized and placed netlists. The negative targets
  (`grade-*-broken`), `--release`, `make views-140` and `make grade-margins` run by hand.

## Release 1.0

Release 1.0 is commit ebd4472 (record Sign-off 04). Its RTL, flow and configuration are still the
first half of every build: `make gds` rebuilds its layout under `build/flow`, `signoff run
signoff/tabby_pwu.toml` signs it off, and `make views-1.0` writes its views into
`build/views_1_0`. The run of Sign-off 05 signed it off again, with a DEF equal byte for byte to
that of Sign-off 04 and the same figures. To rebuild release 1.0 exactly as released, with its
own scripts and records, check out ebd4472 and run `make signoff`.

## Open items

No sign-off check fails or is waived. The items below are checks that were not run, or reasons
that rest partly on reading or on a tool's limit. Each also stands in `signoff/pending` as a row of
the project's own, with a key `open_NAME` that has no colon, as the sign-off command asks of the
project's own rows, so that file lists every open item while every verdict stays SIGNOFF PASS.

- Sign-off's `rtl` check leaves compare points to random cycles rather than a proof: 647 of
  14,386 in release 1.0 and 650 of 14,362 in release 1.1 (both in Sign-off 05, 2799424; 1.0 gave the
  same in Sign-off 04, ebd4472), and 641 of 14,362 in release 1.2 (Sign-off 06, 08c75e1), the lane
  multiplier products
  (`u_lane0.cross_product[10]` and others), each over 64 random runs of 20,000 cycles with no
  difference. For each release, `make equiv-synth` (1.0), `make eco-equiv` (1.1) and `make
  grade-equiv` (1.2) prove the
  synthesized netlist equal to its RTL with a certificate that the checker's Lean program
  accepts (Sign-off 05, 2799424; Sign-off 06, 08c75e1), and sign-off's `equiv` check proves the
  routed netlist equal to the synthesized one,
  every register's next state included. Together the two proofs cover those points. The
  equivalence tool itself ends undecided on a routed netlist of any release (`tools/README.rst`).
- The patch of 1.1 rests on the range of `token_vsq`. Both halves are proved (the design review,
  section Range of the row term). The link between the resampler proof and the lane proof, and
  the step from bit 19 at 0 to equal `sum` values, are reasoning, backed by the bench passing
  unchanged on the patched RTL and on both netlists.
- Mutant 12 survives in every release, and no port can show it. Its reason rests partly on a
  reading of the RTL (the testbench guide, section Known survivors). Mutant 18 of 1.0 was the
  bit that 1.1 removes.
- The thinnest margin of releases 1.0 and 1.1 is hold at the fast corner, +0.066 ns, on a scan hop and
  the weight copy path of lane 0 (Sign-off 05, 2799424). Record Sign-off 04 lists the five worst hold and setup paths
  and what to change first. The ECO left them as they were.
- DRC ran without the density rules, which the configuration does not ask for, and the block
  carries no metal fill. The release runs leave out the kit's extra DRC rules, which the whole
  runs of Sign-off 05 and Sign-off 06 passed. The SRAMs are the kit's black boxes in DRC and LVS.
- The SRAM timing comes from the kit's Liberty views. The bench's figures come from zero-delay
  SRAM models.
- Not run: density DRC, and any check of shift timing beyond sign-off's `shift` mode (the scan
  shift simulation has no delays). The model comparison covers the slow corner and 15 ports.
- Release 1.2: the equivalence tool proves the grade's synthesized and placed netlists, and ends
  undecided on its routed netlist as on those of 1.0 and 1.1, which sign-off's `equiv` check proves
  equal to the synthesized netlist instead. The grade's thinnest margin is hold at the fast corner,
  +0.064 ns, on a scan hop from `u_lane3.weight_1[13]` to `u_lane2.weight_1[15]` (Sign-off 06).
  The register means of lane 0's gate copies, the thinnest place of 1.1, lie 0.040 ns apart at
  slow and 0.025 ns at fast (record Grade 06). Balancing every
  lane's copies as well gained 0.003 ns of hold for 0.037 ns of setup and was not kept (record
  Grade 07). The
  chain order of 1.2 differs from 1.1; every release now hands its chains off as the view
  `tabby_pwu.chains`. The plan of the grade was reviewed on its second trial layout, not before the
  first.
- Release 1.3: the equivalence tool proves its synthesized and placed netlists equal to its RTL, but
  ends undecided on its netlist against the 1.1 RTL in every form tried (record LP 05). That each
  new gate keeps the next state of 1.1 register by register rests on reading its enable; `make
  lp-trace-compare` stands in, with equal cycle-by-cycle traces of 1.1 and 1.3 on the twelve tests of
  the locked testbench, which is simulation, not proof. The ten flip-flops that count the first
  cycles after reset make its chains 507 and 508 long instead of 506. Its plan was reviewed before
  its first layout. Its register clock arrivals spread wider than 1.1's (0.483 against 0.185 ns at
  slow in the flow's clock report), its SRAM lead is 0.21 to 0.32 ns against a target of 0.30, and
  the input setup at the slow model's pins grew by 0.76 ns (`s_axis_tvalid`) and 0.29 ns
  (`m_axis_tready`); sign-off's skew, slew and port budget checks pass, and the causes were not
  traced further (records LP 06 and views_04, Sign-off 07, 09a2a0e).
- Every run record in `runs/` names its commit, and `runs/runs.csv` lists the commit of each run.

## Hand-off views

`make views` writes the views of the release 1.1 layout into `build/views`, reads every view back
in a fresh session, and compares the slow timing model with flat timing. `make views-1.0` does the
same for release 1.0 into `build/views_1_0`, and `make views-lef-compare` shows that the two
abstracts are equal. `make views-140` writes those of release 1.2 into `build/views_140`, and `make
views-lef-compare-140` shows its abstract equal to 1.1's but for the antenna figures of 30 pins.
`make views-lp` writes those of release 1.3 into `build/views_lp`, and `make views-lef-compare-lp`
shows its abstract equal to 1.1's but for the antenna figures of 62 pins (record views_04). None of
the built files is committed. The integration notes describe each view, what the top must do with
it, what changed from 1.0 to 1.1, and what the 140 MHz grade and release 1.3 change.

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

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, mutant and coverage checks on the RTL, on the patched RTL and on the 1.3 RTL, the lock and design checks of the 140 MHz grade, the range proof, the flow through global placement with its equivalence proof, the floorplan, scan shift and four-state checks, the early sign-off checks, and the flows of the grade and of 1.3 through global placement with their proofs and early checks |
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, placement and chain stitching |
| `make gds` | clock tree, routing, ECO, final database and the merged GDS of release 1.0 |
| `make eco-gds` | the patched RTL, its synthesis, the ECO stage on the 1.0 database and the merged GDS of release 1.1 |
| `make grade-gds` | the 140 MHz grade from the patched RTL to the merged GDS, in `build/grade140` |
| `make lp-gds` | release 1.3 from its RTL to the merged GDS, in `build/lp` |
| `make signoff` | all four releases from a clean build to GDS, `signoff run` on the four configurations side by side, and the project's own checks of each |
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
(1.2) or `build/lp` (1.3) and reruns only when the content of its inputs changes. `build/` may be a link to a cache
folder. A whole `make signoff` takes about 41 minutes with 8 layout threads and four
sign-off runs of 4 threads side by side, most of it in the DRC deck's extra rules, which run once
for each release (record Sign-off 07, 09a2a0e). The release bars of 1.3 took 9 minutes more, and
`make views-lp` under a minute.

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
| `doc/specification.rst` | function, arithmetic, units, pipeline, floorplan, sizes and margins, clocking, RTL freeze, the changes after it, the 140 MHz grade and the low-power release |
| `doc/interface.rst` | ports, packet format, registers and the outcome of every collision |
| `doc/integration.rst` | the hand-off views, pins, supply, clock and budgets for the top and the neighbours, the chain views, the changes from 1.0 to 1.1, and what the 140 MHz grade and release 1.3 change |
| `doc/design_review.rst` | review findings, their fixes, the runs that cover them, the range proof of release 1.1 and the reviews of the 140 MHz grade and of release 1.3 |
| `doc/model.rst` | the reference model and its vectors |
| `doc/testbench.rst` | the bench runs, what each covers and the known survivors |
| `doc/dft.rst` | scan architecture, the chains of every release, the chain views and the scan shift and four-state checks |
| `runs/` | the run table `runs.csv`, a record of each run that decided something, and the sign-off report excerpts |
