# Tabby-PWU

Tabby-PWU is the short-scan (Parker) and cosine preweighting unit of a cone-beam CT
reconstruction ASIC. It takes detector rows of up to 512 columns from the correction block,
resamples each output row along a tilted filter line, weights every sample by its cosine and
Parker weights, and streams the result to the ramp filter, four 16-bit samples a cycle. It is
hardened flat as `tabby_pwu` in IHP SG13G2 at 120 MHz, with about 32,000 cells and seven SRAM
macros in a fixed 4:1 strip.

![Placed layout](doc/images/tabby_pwu_placed.png)

The picture is the detailed placement of run place_02 at commit f94c112: the ring macros
above and below the centre band, the weight buffers at the north-west and north-east corners,
and the geometry table at the south-west corner.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through detailed
placement are complete at full size. The clock tree, routing, GDS and the whole sign-off run
are the next work, and every open item stands in `signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, sustained workload | at least 3.9 samples a cycle | 3.9677 | bench `test=workload`, 87c8c64 |
| slowest 512 x 128 view | at most 16,800 cycles | 16,784 | bench `test=workload`, 87c8c64 |
| ring read address to output register | at most 9 cycles | 7, asserted in every bench run | bench, 87c8c64 |
| stall rule (registered ready stops every register, gate and SRAM enable) | every cycle | asserted in every bench run, no failure | bench, 87c8c64 |
| setup at slow with OCV, placed | no negative slack | +0.842 ns (ideal clocks) | place_02, f94c112 |
| setup and hold after routing, slow and fast | no negative slack | not run yet | |
| starting utilization | 52% | 51.82% | place_02, f94c112 |
| scan chains | eight, balanced | 8 x 507 flip-flops | place_02, f94c112 |
| static IR drop per rail | at most 3% | not run yet | |
| cells | about 31,000 | 32,065 synthesized | place_02, f94c112 |
| mutants | sign-off bars | passed, 5 survivors listed in the testbench guide | signoff mutants, 87c8c64 |
| coverage | 90% lines and branches | passed | signoff coverage, 87c8c64 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement with its equivalence proof, the floorplan and scan check, and the early sign-off checks |
| `make place` | synthesis, scan replacement, floorplan, pins, power grid, placement and chain stitching into `build/flow` |
| `make early` | sign-off's early checks on the placed layout |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases` |

Every stage writes its database under `build/flow` and reruns only when the content of its
inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off. Only its
verdict SIGNOFF PASS counts as signed off. The flow also needs the IHP SG13G2 kit under
`PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3. Synthesis, place and route, simulation
and equivalence tools are named, with their versions and the step that each runs, in
`tools/README.rst`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, arithmetic, units, pipeline, floorplan and clocking |
| `doc/interface.rst` | ports, packet format, registers and the outcome of every collision |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `doc/model.rst` | the reference model and its vectors |
| `doc/testbench.rst` | the bench runs and what each covers |
| `runs/` | the run table and a record of each run that decided something |
