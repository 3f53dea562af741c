Sign-off 12 and release 1.6
===========================

Record Sign-off 10 passed releases 1.0 to 1.5 in one clean ``make signoff``, and release 1.6 failed there
on power and on its missing record row. Record Sign-off 11 signed off 1.6 alone after the fix of its
clock tree (e387911) and its record row (0b7dcc5). This record is the one clean ``make signoff`` that
signs off all seven configurations, and it makes commit 9d3b7ff release 1.6. Every commit after 0b7dcc5
and up to 9d3b7ff changes only records, documents, tool notes and two report scripts that the build does
not run, so the build inputs of 1.6 are those of e387911.

Run
---

A clean clone of commit 9d3b7ff, with an empty build folder linked under /var/cache and no swap device
(``swapon --show`` listed none), ran ``make signoff`` with its defaults: 4 layout threads, and then the
seven configurations four at a time with 3 cores each (``scripts/signoff_pool.sh``). It started at
03:17:37 and ended after 7,527 s (125 minutes) with exit 0:

- the builds of releases 1.0 to 1.6 to the GDS, with their pictures: 03:17:37 to 03:28:16 (639 s);
- the sign-off pool: 03:28:16 to 05:15:30 (6,435 s);
- the own checks of the seven releases: 05:15:30 to 05:23:04 (454 s).

::

    make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_lp: SIGNOFF PASS tabby_pwu_lp: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_spare: SIGNOFF PASS tabby_pwu_spare: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_fix: SIGNOFF PASS tabby_pwu_fix: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_compact: SIGNOFF PASS tabby_pwu_compact: 31 passed; not applicable: rebuilt, levels, faults

The record check of ``tabby_pwu_compact`` passed 19 of 19 against the rows that commit 0b7dcc5 wrote.
The own checks of every release passed in the same run:

- the floorplan checks, with 51.70% to 51.82% at the start of global placement for releases 1.0 to 1.5
  and 64.78% for 1.6 in its own outline;
- the scan shift through every chain of the final and placed databases;
- the four-state checks of each RTL and netlist;
- the range proofs of release 1.1, with their three failing cases failing as they must;
- the proofs of every synthesized and placed netlist against its RTL (EQUIVALENT, exit 0);
- the spare checks: 1.4 with every function cell within 113.9 um of a complete group, the claims of 1.5,
  and 1.6 with 165 of 165 groups complete and the farthest function cell 113.2 um away.

The routed DEF of each release equals, byte for byte, that of the record that signed it off last: releases
1.0 to 1.5 those of Sign-off 10 (a82ca39), which equal those of Sign-off 09, and release 1.6 that of
Sign-off 11 (e387911). Every figure of the seven runs equals that of its earlier record. Setup at slow:
+0.999, +0.999, +0.429, +0.837, +0.839, +0.839 and +0.907 ns. Power: 72.232, 72.183, 83.944, 66.538,
66.552, 66.559 and 67.375 mW.

Memory
------

Peak memory of each run, as ``scripts/signoff_pool.sh`` recorded it (``build/memory``; the proportional
set size of each run's process tree, sampled every second):

===================  ==========  =============  ========
configuration        peak (GiB)  at (s of run)  run (s)
===================  ==========  =============  ========
tabby_pwu            8.23        2,002          3,133
tabby_pwu_eco        8.83        1,744          3,115
tabby_pwu_140        9.23        2,616          3,175
tabby_pwu_lp         8.91        2,663          3,133
tabby_pwu_spare      9.94        2,645          3,320
tabby_pwu_fix        9.69        2,717          3,281
tabby_pwu_compact    8.92        1,973          2,569
the machine          34.32       2,266          6,435
===================  ==========  =============  ========

The machine's memory in use peaked at 34.32 GiB, 2,266 s into the pool, during the first four runs.
At least 12.88 GiB stayed available, and no swap was in use at any time, since there was none. During
the builds, before the pool, five proofs of the equivalence tool with 2 threads each ran beside ``make
signoff`` (below). The last of them (1.8 GB resident) ran on into the pool until 03:36, eight minutes
in, and was stopped then, 30 minutes before the machine's peak. From then on nothing else ran until
``make signoff`` had ended. The layout runs pin their thread counts, and their DEFs equal those of the
earlier records.

After the run
-------------

In the same clone, once ``make signoff`` had ended:

- ``signoff run signoff/tabby_pwu_compact.toml --release -j 8 --out build/signoff_release_compact``
  gave SIGNOFF PASS with 31 checks in 691 s, the record (19 of 19), the frozen check (2 of 2) and the
  goals (5 of 5) among them. Excerpt in ``runs/signoff_report_1_6.txt``.
- ``make views-compact`` built and read back every view of 1.6. The timing models were within 2, 3 and
  2 ps of flat timing at slow, typical and fast, as in record views_07. ``make
  views-chains-broken-compact`` passed.
- ``make compact-negatives`` and ``make compact-trial-only`` passed. Each broken input failed as it
  must: the moved and turned macros, the cut and unbalanced chains, the reset removed, a NAND made a NOR,
  and the missing, connected, driving and far spares. Every zone of the trial placement was at or below
  70%.
- The negative targets of releases 1.0 to 1.5 each passed, every broken input failing as it must:
  ``scan-check-broken``, ``xcheck-broken``, the four of ``eco-``, ``grade-`` and ``lp-`` each,
  ``lp-trace-compare-broken``, the four of ``spare-``, and the seven of ``fix-``.
- ``make formal-lp-equiv`` proved all six module tasks in 62 s, each task within 1 to 38 s (1 to 29 s in
  record LP 08). ``make formal-lp-equiv-broken`` saw each broken gate enable fail. Records Sign-off 08 and
  09 gave this target 28 minutes, a figure that record LP 08 does not bear out; the README no longer
  repeats it.

The negative targets and the module proofs ran beside the ``--release`` run, after the memory figures
had been taken.

The two undecided proofs of the equivalence tool were tried again from this clone, by hand in folders
outside it. The routed 1.6 netlist against the 1.5 RTL was tried in five forms, and the 1.3 netlist
against the 1.1 RTL (``make lp-equiv-1-1``) as made and in two more. The added forms used the tool's
settings for copied and library clock gates, some with the reset named. All seven ended undecided (exit
2), with the gate copies and the added gates still without partner (``tools/README.rst``). The five 1.6
forms ran during the builds of ``make signoff``, with 2 threads each. The one with the reset named was
stopped eight minutes into the pool, as said above, and was run again in full after ``make signoff`` had
ended, as were the three forms of the 1.3 proof.

Release 1.5 against release 1.6
-------------------------------

Both columns are sign-off's figures in this run (``build/signoff/NAME/report.json``).

==================================================  ==============================  ==============================
figure                                              release 1.5                     release 1.6
==================================================  ==============================  ==============================
setup, func, slow / typical / fast (ns)             +0.839 / +2.658 / +3.218        +0.907 / +2.623 / +3.201
hold, func, slow / typical / fast (ns)              +0.387 / +0.244 / +0.120        +0.402 / +0.223 / +0.116
setup, shift, slow (ns)                             +18.143                         +17.937
hold, shift, fast (ns)                              +0.120                          +0.116
power, workload, typical (mW)                       66.559                          67.375
clock / sequential / combinational / macros (mW)    11.93 / 20.64 / 8.61 / 25.38    12.40 / 20.60 / 8.98 / 25.40
static IR drop (mV, %)                              1.115 / 0.093                   1.119 / 0.093
die (um)                                            3432.24 / 858.06                2745.60 / 858.06
die area (um2)                                      2945068                         2355890
utilization, sign-off measure (%)                   54.41                           68.18
placed cells, cell area (um2)                       42424 / 638892                  42797 / 641844
synthesized cells, registers                        31688 / 4059                    31688 / 4059
wire length (um)                                    1672869                         1746033
vias                                                276110                          279241
DRC, router violations                              0 / 0                           0 / 0
clock latency, skew at slow (ns)                    2.526 / 0.479                   2.734 / 0.288
clock pin slew (ps), port skew (ns)                 81.431 / 0.092                  79.558 / 0.125
timed endpoints                                     17398                           17424
bench samples a cycle, view cycles                  3.968 / 1.678e+04               3.968 / 1.678e+04
==================================================  ==============================  ==============================

The DEFs are those of records Sign-off 10 and Sign-off 11, so the flow's own figures stand as those
records give them:

- 1.6 had 3 gcell edges of overflow on Metal4 at global route and none after detailed routing.
- Its ECO stage added 1,136 hold buffers.
- The spares are 165 groups of 3,795 cells and 43,110 um2.
- Utilization at the start of global placement was 64.78% for 1.6 against 51.70% for 1.5.
- Antenna violations were 0 for both.

Open
----

The power margin of 1.6 is still 0.125 mW. The rows of ``signoff/pending`` that name release 1.6 stay
open: utilization, the SRAM clock lead, the trial slack, the hold buffers and the repeated blocks.

Not run here:
- the ``--release`` runs of releases 1.0 to 1.5, whose figures stand in records Sign-off 04 to 09;
- the views of releases 1.0 to 1.5, which stand in records views_02 to views_06;
- the kit's density rules, which no configuration asks for.

The ``--release`` run of 1.6 leaves out the kit's extra DRC rules, which the whole run above passed.
