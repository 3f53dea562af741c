Sign-off 08 and release 1.4
===========================

Changes
-------

Release 1.4 adds spare cells to the routed layout of release 1.3 (specification, section Spare cells;
design review, findings SP1 to SP7; records Spare 01 and views_05): the plan ``scripts/spare_plan.py``,
the ECO stage ``flow/spare_eco.tcl`` with ``flow/spare_final.tcl`` in ``build/spare``, the sign-off
configuration ``signoff/tabby_pwu_spare.toml`` with the locked limits of ``tabby_pwu_lp``, and the
release's own checks. The floorplan, scan and chain view checks now leave out spare flip-flops whose
scan enable is tied low, and the project's clock reports leave out cells named ``spare_``, which leaves
their figures for the earlier releases as they were. ``make signoff`` now rebuilds five releases and runs
the five configurations side by side, 3 threads each. The record rows of ``tabby_pwu_spare`` were
written by a ``--record`` run on the layout of record Spare 01 at commit a0740f4 (SIGNOFF PASS, 30
checks, 47 minutes, 40 of them in the DRC deck), which equals this one byte for byte.

Runs
----

A clean clone of commit 6f82ca9, with an empty build folder, ran these steps in turn at 8 threads:

- ``make signoff THREADS=8 SIGNOFF_JOBS=3`` rebuilt releases 1.0, 1.1, 1.2, 1.3 and 1.4 to the GDS in
  8 minutes, ran the five sign-off configurations side by side and then the own checks of all five
  releases. It ended with exit 0 after 3,846 s (64 minutes), most of it in the DRC deck's extra rules,
  which run once for each release. A CI run of the same tree (``make ci`` in a clean clone with an
  empty HOME) ran beside it for its first 17 minutes and gave 18 passed, 0 failed::

      make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
      make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_lp: SIGNOFF PASS tabby_pwu_lp: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_spare: SIGNOFF PASS tabby_pwu_spare: 31 passed; not applicable: rebuilt, levels, faults
      spare_check: 4002 of 4002 spares and ties in place, 4002 tied as planned, 174 of 174 groups complete
      spare_check: PASS
      check_floorplan: 174 unclaimed spare scan flops (spare_*, SCE tied low) left out of the chains and the enable count
      check_floorplan: PASS chains: 8 chains of 508 508 507 507 507 507 507 507 flops, 0 scan flops outside them, 0 in two
      check_floorplan: PASS scan_enable: scan_en reaches 4117 of 4117 SCE pins through buffers, uninverted
      SCAN CHECK PASS
      xcheck: PASS, no control output unknown after reset
      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

  The lines from the spare check on are release 1.4's. The four-state check ran on the 1.3 RTL and on
  the final 1.4 netlist with its spares, and the last line stands for the proofs of the synthesized and
  placed netlists of every release, each against its own RTL; 1.4 shares those of 1.3. The other releases
  passed their own checks as in Sign-off 07.
- ``signoff run signoff/tabby_pwu_spare.toml --release -j 8 --out build/signoff_release_spare`` on the
  layout of release 1.4 gave SIGNOFF PASS with 31 checks in 665 s, the record among them (19 of 19), the
  frozen check (8 of 8) and the goals (11 of 11: 66.552 mW at most 67.5; cells added 4,002, at most
  4,002; removed, moved and resized 0; nets rerouted 1,458, at most 1,458). The excerpt is in
  ``runs/signoff_report_1_4.txt``. At a release of over 10,000 cells the DRC deck leaves out the kit's
  extra rules, which the whole run above had passed.
- The negative targets of release 1.4's own checks each failed on their broken input, as they must:
  ``spare-check-broken`` (a missing spare, a spare input on a function net, a spare output on a
  function net, a function cell moved 571 um from every group), ``spare-check-floorplan-broken`` (a
  moved macro), ``spare-scan-check-broken`` and ``spare-xcheck-broken``. The floorplan check's second
  negative case, a spare flip-flop with its scan enable on ``scan_en`` but in no chain, was added after
  this commit (b39b539) and failed as it must on the layout of record Spare 01, which equals this one.
  ``make spare-reach`` gave the reach of 125 um that keeps the 0.837 ns margin.
- ``make views-spare``, ``make views-lp``, ``make views-lef-compare-spare`` and ``make
  views-chains-broken-spare`` followed, with the results of record views_05 (model within 2 ps of flat
  timing on 30 figures, the abstract equal to 1.3's in every section, the spare map read back with
  PASS). ``make views-spare`` rebuilt the spare stages first, because the lp settings that it passes on
  entered their stamps; the rebuilt DEF equals the first byte for byte, and commit 2609591 keeps those
  stamps free of the grade.

The DEFs of 1.0, 1.1 and 1.2 equal those of Sign-off 07, the DEF of 1.3 equals that of Sign-off 07 and of
record LP 06, the DEF of 1.4 equals that of record Spare 01 and of the ``--record`` run, and the pictures
that the run drew equal the committed ones byte for byte.

Release 1.3 and release 1.4 side by side, sign-off's figures of this run:

========================================  ==========================  ==========================
figure                                    1.3                         1.4
========================================  ==========================  ==========================
setup, func, slow / typical / fast (ns)   +0.837 / +2.658 / +3.218    +0.839 / +2.658 / +3.218
hold, func, slow / typical / fast (ns)    +0.387 / +0.244 / +0.120    +0.387 / +0.244 / +0.120
setup, shift, slow (ns)                   +18.14                      +18.14
hold, shift, fast (ns)                    +0.120                      +0.120
power on the workload (mW)                66.54                       66.55
power, clock network (mW)                 11.92                       11.93
power, sequential (mW)                    20.63                       20.64
power, combinational (mW)                 8.60                        8.61
power, macros (mW)                        25.38                       25.38
power, leakage (mW)                       0.0097                      0.0102
static IR drop                            0.086% (1.03 mV)            0.093% (1.11 mV)
synthesized cells                         31,328                      31,328
placed cells                              38,422                      42,424
cell area (um2)                           593,430                     638,892
signal wire length (um)                   1,643,329                   1,672,032
DRC, router and antenna violations        0, 0, 0                     0, 0, 0
frozen check against                      the 1.1 layout              the 1.3 layout
cells added, removed                      6,494, 5,741                4,002, 0
cells moved, resized                      31,901, 22,943              0, 0
nets rerouted                             42,359                      1,458
port skew, slow (ns)                      0.092                       0.092
clock pin slew, typical (ps)              81                          81
bench: samples a cycle, view cycles       3.9677, 16,784              3.9677, 16,784
========================================  ==========================  ==========================

The frozen figures of 1.3 are counted against the 1.1 layout, from which 1.3 was built afresh and which
it holds only in outline, pins, pin order and ports; those of 1.4 against the routed 1.3 layout, which it
holds in every item but the ``spare_`` cells. The IR drop of 1.4 is 0.08 mV higher than that of 1.3, at
another instance (``_35265_`` at 2,353, 355 um, against the 1.3 peak); the spares draw only leakage, and
the cause was not traced further. Every other figure moved by less than 5 ps or 0.02 mW.

Not run here: the negative targets of releases 1.0 to 1.3 (their checks are unchanged since Sign-off 07),
the module proofs ``make formal-lp-equiv`` (record LP 08, 28 minutes), and the kit's density rules,
which no configuration asks for.

Some scripts of this release repeat blocks of earlier ones. ``flow/spare_final.tcl`` is
``flow/eco_final.tcl`` with another start stage and the spare counts, and ``flow/spare_eco.tcl`` repeats
the net snapshot and the incremental routing of ``flow/eco_release.tcl``. They were copied rather than
shared, so that the scripts of release 1.1 and its stamps stay as released; a shared file would rerun the
1.1 ECO. The check targets of 1.4 in the Makefile repeat the shape of those of 1.2 and 1.3, and the miters
of record LP 08 repeat the module ports of the RTL and the reset harness of the range proofs, as a miter
must. None of this was changed after the run.
