Sign-off 14, the eight releases in one run
==========================================

This record is the clean ``make signoff`` of the eight releases at commit bb963ba, the first single run
that passes all eight configurations, release 1.7 included. Record Sign-off 13 (commit 11fc05d) built the
same eight layouts, but its rows of 1.7 came from an earlier layout run, so 1.7 failed its record check
there and was signed off by ``--record`` and then ``--release`` at commit 1b1811c. The commits from
1b1811c to bb963ba change records, documents, tool notes, report scripts and Makefile check targets, and
no build stage or its inputs; the DEFs below show it.

Run
---

A clean clone of commit bb963ba, with an empty build folder linked under /var/cache and no swap device
(``swapon --show`` listed none), ran ``make signoff`` with its defaults: 4 layout threads, then the eight
configurations four at a time with 3 cores each. It started at 13:04:12 and ended after 7,515 s (125
minutes) with exit 0:

- the builds of releases 1.0 to 1.7 to the GDS, with their pictures: 13:04:12 to 13:16:45 (753 s);
- the sign-off pool: 13:16:45 to 15:02:18 (6,333 s), two rounds;
- the own checks of the eight releases: 15:02:18 to 15:09:27 (429 s), all passed.

::

    make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_lp: SIGNOFF PASS tabby_pwu_lp: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_spare: SIGNOFF PASS tabby_pwu_spare: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_fix: SIGNOFF PASS tabby_pwu_fix: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_compact: SIGNOFF PASS tabby_pwu_compact: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_compact_lp: SIGNOFF PASS tabby_pwu_compact_lp: 31 passed; not applicable: rebuilt, levels, faults

The record check of ``tabby_pwu_compact_lp`` passed 19 of 19 items and its goals 6 of 6, with the rows
that commit 1b1811c wrote from the build of Sign-off 13.

The routed DEFs of releases 1.0 to 1.6 equal, byte for byte, those of record Sign-off 12 (9d3b7ff), and
the DEF of 1.7 equals that of record Sign-off 13 (11fc05d). Every figure in the eight reports
(``report.json``) equals that of Sign-off 13 but ``rtl_simulation_s``, the wall time of the RTL bench,
which moved by at most 0.19 s. So the figures of 1.7 in record Sign-off 13, and in the README's table,
stand for this run too: 66.828 mW against the goal of 67.0 mW, 630,651 um2 of cells against 636,000
um2, setup +0.934 / +2.689 / +3.253 ns and hold +0.241 / +0.164 / +0.072 ns at slow, typical and fast.

The own checks of 1.7 in the run, as in Sign-off 13: the floorplan check, the scan shift through the
eight chains (3 x 508 and 5 x 507) of the final and placed databases, the four-state check of the 1.5 RTL
and the 1.7 netlist (5,785 cycles, no control output unknown after reset), the proofs of the
synthesized and placed netlists of 1.6 against the 1.5 RTL (EQUIVALENT), and the spare check (165 of
165 groups complete, farthest function cell 112.9 um).

Memory
------

===================== ========== ============= ========
configuration         peak (GiB) at (s of run) run (s)
===================== ========== ============= ========
tabby_pwu             8.21       2,285         3,289
tabby_pwu_eco         9.12       2,720         3,340
tabby_pwu_140         8.70       2,700         3,323
tabby_pwu_lp          8.98       1,945         3,310
tabby_pwu_spare       9.56       2,355         2,879
tabby_pwu_fix         9.63       2,445         3,023
tabby_pwu_compact     10.77      1,225         2,404
tabby_pwu_compact_lp  8.29       1,652         2,364
the machine           35.54      1,209         6,332
===================== ========== ============= ========

The machine's memory in use peaked at 35.54 GiB, 1,209 s into the pool, with at least 11.65 GiB
available and no swap in use, since there was none. The machine was not idle for the whole run. From
13:05 to 13:38 (the builds and the first 1,283 s of the pool, the peak included) the equivalence tool
ran beside it, one job at a time on 2 threads at the lowest priority: the five forms of the routed 1.7
netlist against the 1.5 reference, the last of which held 4.2 GB for 1,796 s. From 13:59 to 14:02 the
1.3 netlist against the 1.1 RTL ran in another clone (``make lp-equiv-1-1``). All ended undecided, as
the tools' notes say; nothing else ran beside the pool.

Release 1.7
-----------

In the same clone, at commit bb963ba and on the build of this run, ``signoff run
signoff/tabby_pwu_compact_lp.toml --release -j 8`` gave ``SIGNOFF PASS tabby_pwu_compact_lp: 31 passed;
not applicable: rebuilt, levels, faults`` in 556 s, with the record check 19 of 19 and the goals 6 of 6
(excerpt in ``runs/signoff_report_1_7.txt``). Its figures are those of the pool's run: power 66.828 mW,
cell area 630,650 um2 (printed as 6.3065e+05), wire length 1.7003e+06 um, setup +0.934 ns and hold
+0.072 ns.

After the run
-------------

In the same clone, one after another, the views, negatives and traces with 8 threads and the two
analysis scripts with 4:

- ``make views-compact-lp`` built and read back every view of 1.7: the timing models within 2, 1 and 1
  ps of flat timing at slow, typical and fast (and the slow model within 2 ps in its first
  comparison), and a spare map equal to that of Sign-off 13 (156 of 165 groups with a clock leaf
  with room in reach). ``make views-compact`` did the same for 1.6, within 2, 3 and 2 ps.
- ``make views-lef-compare-compact-lp`` found the outline, pins and obstructions of the abstracts of 1.6
  and 1.7 equal; the antenna figures of some pins differ with the routes.
- ``make compact-lp-negatives`` passed: the floorplan check with a moved macro, the scan shift check
  of a netlist with a chain cut and of one with two flip-flops moved between chains, the four-state check
  of an RTL copy without a reset on ``status_error``, the spare check of four broken copies and the hold
  trace of a copy with one buffer dropped each failed as they must. ``make compact-lp-hold-trace``
  traced the ECO as in Sign-off 13: 70 endpoints below 0.11 ns before it, 66 buffers on 64 pins, 61 of
  them below the target.
- ``make endpoint-slacks`` gave the slacks of Sign-off 13 at every endpoint; the only change in its
  tables is the order of two scan inputs with equal setup slack in shift mode at fast.
- ``make power-causes`` against 1.6 gave the totals of Sign-off 13 by cause (clock -0.292 mW, hold
  buffers -0.265 mW). Its split of the SRAM delay buffers' switching between wire and pin moved by 0.001
  mW, as the shared Liberty reading of bb963ba does in record Power 02.

Not run here: the ``--release`` runs and views of releases 1.0 to 1.6, whose figures stand in their
records, and the kit's density rules.
