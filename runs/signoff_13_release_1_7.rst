Sign-off 13 and release 1.7
===========================

This record is the clean ``make signoff`` of the eight releases at commit 11fc05d, the first with release
1.7 (record Compact 04, third run), and the sign-off of 1.7 that follows it. Releases 1.0 to 1.6 passed
again with their DEFs unchanged. Release 1.7 passed every check but ``record``, whose rows came from the
second run of record Compact 04. The rows were then written again from this build with ``--record``, and
``--release`` passed on the commit that holds them.

Run
---

A clean clone of commit 11fc05d, with an empty build folder linked under /var/cache and no swap device
(``swapon --show`` listed none), ran ``make signoff`` with its defaults: 4 layout threads, then the eight
configurations four at a time with 3 cores each. It started at 09:06:57 and ended after 8,064 s (134
minutes) with exit 2, from the failed record check of ``tabby_pwu_compact_lp``:

- the builds of releases 1.0 to 1.7 to the GDS, with their pictures: 09:06:57 to 09:22:18 (921 s);
- the sign-off pool: 09:22:18 to 11:12:46 (6,628 s), two rounds of about 3,300 s;
- the own checks of the eight releases: 11:12:46 to 11:21:21 (515 s), all passed.

::

    make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_lp: SIGNOFF PASS tabby_pwu_lp: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_spare: SIGNOFF PASS tabby_pwu_spare: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_fix: SIGNOFF PASS tabby_pwu_fix: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_compact: SIGNOFF PASS tabby_pwu_compact: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_compact_lp: SIGNOFF FAIL tabby_pwu_compact_lp (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record check of ``tabby_pwu_compact_lp`` failed one of its 19 items::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 1.7003e+06, recorded as 1.7358e+06 (within 3.47e+04)

Its rows came from the second layout run of record Compact 04 (commit 7b00488). The third run, whose
delay buffers before the tree roots are larger, routes 35,512 um less wire, 2.05% against the check's
2%. Every other figure of 1.7 was within its bounds.

The routed DEFs of releases 1.0 to 1.6 equal, byte for byte, those of record Sign-off 12 (9d3b7ff), so the
new grade, the new settings and the changed stage scripts leave them as released, and every figure of
those seven runs equals that of Sign-off 12. The DEF of 1.7 equals that of the third run of record
Compact 04. The own checks of 1.7 in the run: the floorplan check (64.78% at the start of global
placement, the west column, pins, chains, layers, no supply on TopMetal2), the scan shift through the
eight chains (3 x 508 and 5 x 507) of the final and placed databases, the four-state check of the 1.5 RTL
and the 1.7 netlist, the proofs of the synthesized and placed netlists of 1.6 against the 1.5 RTL
(EQUIVALENT), and the spare check (165 of 165 groups complete, farthest function cell 112.9 um).

Memory
------

===================== ========== ============= ========
configuration         peak (GiB) at (s of run) run (s)
===================== ========== ============= ========
tabby_pwu             8.54       2,578         3,281
tabby_pwu_eco         9.06       2,111         3,341
tabby_pwu_140         9.06       1,195         3,371
tabby_pwu_lp          9.56       2,686         3,316
tabby_pwu_spare       9.20       1,873         3,288
tabby_pwu_fix         9.85       2,693         3,313
tabby_pwu_compact     8.98       1,667         2,609
tabby_pwu_compact_lp  10.10      1,153         2,546
the machine           35.53      4,523         6,627
===================== ========== ============= ========

The machine's memory in use peaked at 35.53 GiB, 4,523 s into the pool, with at least 11.67 GiB
available and no swap in use, since there was none. During the builds, a power-only sign-off run of the
same 1.7 layout in another build folder (2 threads, about 3 minutes) ran beside them. In the pool nothing
else ran until 6,190 s. Then, with only ``tabby_pwu_spare`` and ``tabby_pwu_fix`` still running, the
``--record`` run below started beside them, so the last 438 s of the pool and the own checks shared the
machine with it.

Release 1.7
-----------

In the same clone, ``signoff run signoff/tabby_pwu_compact_lp.toml --record -j 6`` wrote the 17 figures of
the 1.7 layout into ``runs/signoff.csv`` and gave ``SIGNOFF PASS tabby_pwu_compact_lp: 30 passed; not applicable: rebuilt, levels, faults, record``. Commit 1b1811c holds those rows, and
``signoff run signoff/tabby_pwu_compact_lp.toml --release -j 12`` on a clone of it, with the build of this
run, gave ``SIGNOFF PASS tabby_pwu_compact_lp: 31 passed; not applicable: rebuilt, levels, faults`` in 734
s, with the record check 19 of 19 and the goals 6 of 6 (excerpt in ``runs/signoff_report_1_7.txt`` as of commit 82b54e0; record Sign-off 14 replaced it with the excerpt of its own run).

The figures of 1.7 against 1.6, both from this run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup at slow / typical / fast, func (ns)
     - +0.907 / +2.623 / +3.201
     - +0.934 / +2.689 / +3.253
   * - hold at slow / typical / fast, func (ns)
     - +0.402 / +0.223 / +0.116
     - +0.241 / +0.164 / +0.072
   * - setup / hold at slow and fast, shift (ns)
     - +17.94 / +0.116
     - +18.03 / +0.072
   * - power on the workload, typical (mW)
     - 67.375
     - 66.828 (goal 67.0)
   * - clock / sequential / combinational / macros (mW)
     - 12.398 / 20.598 / 8.983 / 25.396
     - 12.106 / 20.607 / 8.730 / 25.385
   * - cells placed, cell area (um2)
     - 42,797, 641,844
     - 41,289, 630,651 (goal 636,000)
   * - hold buffers (clock tree stage, global route, ECO)
     - 1,562 (176, 250, 1,136)
     - 333 (181, 86, 66)
   * - SRAM lead at slow, west column / rings (ns)
     - 0.77 to 0.99 / 0.26 to 0.37
     - 0.80 to 0.82 / 0.28 to 0.37
   * - clock latency at slow / typical / fast (ns)
     - 2.734 / 1.716 / 1.150
     - 2.655 / 1.666 / 1.114
   * - register skew, port skew at slow (ns); clock pin slew, typical (ps)
     - 0.288, 0.125; 80
     - 0.290, 0.132; 79
   * - static IR drop
     - 1.119 mV, 0.093%
     - 1.105 mV, 0.092%
   * - wire length (um), vias
     - 1,746,033, 279,241
     - 1,700,250, 273,190
   * - DRC, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0

The SRAM leads come from ``make endpoint-slacks`` on this run (sign-off's views, late clock arrival
against the register mean). The least hold of each class in sign-off's fast view, over the flow's
target of 0.11 ns, is +0.067 ns on the SRAM inputs, +0.052 ns on data inputs and +0.046 ns on scan
inputs, in both modes; the worst read is ``u_geometry``'s, at +0.934 ns. ``make power-causes`` set 1.6 and
1.7 side by side by cause:

- hold buffers: 0.426 to 0.160 mW (-0.265 mW); of the ECO's 66 buffers, 63 drive a pin that was below
  the target before it;
- clock network: 12.398 to 12.106 mW (-0.292 mW): the trunk buffers in series with the taps and the
  smaller taps and SRAM branch buffers -0.195 mW, the SRAM delay buffers (49 to 21) -0.085 mW, the leaf
  drivers -0.082 mW, and the tap delay buffers (16 to 20) +0.070 mW;
- the sequential and macro groups within 0.011 mW, the rest of the combinational logic within 0.012 mW.

After the run
-------------

In the same clone: ``make views-compact-lp`` built and read back every view of 1.7, with the timing
models within 2, 1 and 1 ps of flat timing at slow, typical and fast; ``make views-compact`` did the same
for 1.6, and ``make views-lef-compare-compact-lp`` found the outline, pins and obstructions of the two
abstracts equal (the antenna figures of some pins differ with the routes). The spare map of 1.7 names a
clock leaf with room within reach for 156 of its 165 groups (1.6: 157). ``make
compact-lp-hold-trace`` traced the 1.7 ECO: 70 endpoints below 0.11 ns before it (41 of them ports),
66 buffers driving 64 pins, 61 of them below the target and the other three at most 0.001 ns above it.
``make compact-lp-negatives`` ran before the trace, so its last target, the broken copy of the trace,
stopped for want of the trace files (exit 2); its other four targets failed as they must, and
``make compact-lp-hold-trace-broken`` after the trace failed the count as it must (65 buffers found
against 66). The target now runs the trace first.

Not run here: the ``--release`` runs and views of releases 1.0 to 1.6, whose figures stand in their
records, and the kit's density rules. One ``make signoff`` that passes all eight configurations is still
to be run; the session had no room for a second run of 134 minutes.
