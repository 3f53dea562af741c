Sign-off 09 and release 1.5
===========================

Changes
-------

Release 1.5 flags the rows beyond the configured count with ``status_error``, in metal alone on the
routed release 1.4 (specification, section Release 1.5, extra rows; design review, findings X1 to X8;
record Fix 01). It adds the patch ``eco/extra_rows.patch`` with the claims ``eco/extra_rows.claims``, the
ECO stage ``flow/fix_eco.tcl`` with ``flow/fix_final.tcl`` in ``build/fix``, the sign-off configuration
``signoff/tabby_pwu_fix.toml`` with the locked limits of ``tabby_pwu_lp`` and the directed bench as an
extra bench, the release's own checks, and the spare map's clock gates. ``make signoff`` now rebuilds six
releases and runs the six configurations side by side, 3 threads each. The record rows of
``tabby_pwu_fix`` come from the ``--record`` runs of record Fix 01 on a layout equal to this one.

Runs
----

Three clean clones were needed. A clone of b5e555d failed the bench of ``tabby_pwu_fix``: ``make
signoff`` built release 1.5 without its vectors, which only ``make fix-rtl`` wrote, and eleven runs found
no case files. Commit 654d658 makes ``make fix-gds`` write them. A clone of 654d658 then gave SIGNOFF PASS
on five configurations, but the out-of-memory killer stopped the sign-off process of ``tabby_pwu_spare``
after 23 minutes, while a CI run and the six sign-off runs shared the 48 GB machine; ``make signoff``
failed on it. A 16 GB swap file was then added to the machine and nothing else ran beside the next clone.

A clean clone of commit 654d658, with an empty build folder, ran these steps in turn at 8 threads:

- ``make signoff THREADS=8 SIGNOFF_JOBS=3`` rebuilt releases 1.0 to 1.5 to the GDS, ran the six sign-off
  configurations side by side and then the own checks of all six releases. It ended with exit 0 after
  5,218 s (87 minutes); memory reached about 44 GB and 6 GB of swap during the DRC decks::

      make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
      make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_lp: SIGNOFF PASS tabby_pwu_lp: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_spare: SIGNOFF PASS tabby_pwu_spare: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_fix: SIGNOFF PASS tabby_pwu_fix: 31 passed; not applicable: rebuilt, levels, faults
      spare_check: 4002 of 4002 spares and ties in place, 3992 tied as planned, 10 claimed, 173 of 174 groups complete
      spare_check: after the claims, 335 function cells lie beyond 120 um, such as _27716_ at 154.1 um
      spare_check: PASS
      check_floorplan: PASS chains: 8 chains of 508 508 507 507 508 507 507 507 flops, 0 scan flops outside them, 0 in two
      SCAN CHECK PASS
      xcheck: PASS, no control output unknown after reset
      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
      6 cases, 0 failed, 0 errors, 3080 edges
      make: every new case passed

  The lines from the spare check on are release 1.5's: the spare check with the claims, the floorplan
  check and the scan shift of the final database, the four-state check of the 1.5 RTL and the final
  netlist, the proof of the synthesized patch against its RTL, and the directed bench with the four new
  cases of the locked bench on the RTL and again on the final netlist in four states. The other
  releases passed their own checks as in Sign-off 08.
- ``signoff run signoff/tabby_pwu_fix.toml --release -j 8 --out build/signoff_release_fix`` on the
  layout of release 1.5 gave SIGNOFF PASS with 31 checks in 848 s, the record among them (19 of 19), the
  frozen check (9 of 9) and the goals (11 of 11: 66.559 mW at most 67.5; cells added, removed, moved and
  resized 0; nets rerouted 30, at most 30). The excerpt is in ``runs/signoff_report_1_5.txt``. At a
  release the extra bench does not count and the DRC deck leaves out the kit's extra rules, which the
  whole run above had passed.
- The negative targets of release 1.5 each failed on their broken input, as they must: ``fix-eco-broken``
  (the stage stopped on a spare missing from the database, on the routed 1.5 database whose spares are
  claimed, and on a claim 1,655 um out of reach), ``fix-spare-check-broken`` (a claimed input moved to
  another net, an unclaimed spare input on a function net), ``fix-check-floorplan-broken`` (a moved
  macro), ``fix-scan-check-broken`` (the usual cut and unbalanced netlists, and the 1.5 layout against
  the 1.4 chain lengths: ``chain 4 length 507 FAILED``), ``fix-xcheck-broken``, ``fix-equiv-broken``
  (NOT-EQUIVALENT) and ``fix-bench-broken`` (the directed bench on the 1.4 RTL: 6 cases, 6 failed; and
  ``extra_rows``, ``extra_rows_cleared`` and ``discard_clear`` of the locked bench). ``make
  fix-spare-trial`` gave the table of record Fix 01 unchanged, and ``make fix-estimate`` the figures that
  the specification quotes.
- ``make views-fix``, ``make views-spare``, ``make views-lef-compare-fix`` and ``make
  views-chains-broken-fix`` followed, with the results of record views_06 (model within 2 ps of flat
  timing on 30 figures, the abstract equal to 1.4's in every section, the spare map read back with PASS,
  nine GDS layers changed: Metal1 to Metal5 and Via1 to Via4).
- ``make lp-equiv-1-1``, one of the two tries of the equivalence tool that stand as 'tool:' rows, ended
  undecided again (INCONCLUSIVE, exit 2), as did the routed 1.5 netlist against its patch at 1fdea45
  (``tools/README.rst``).

The DEFs of 1.4 and 1.5 equal those of the ``--record`` runs of records Spare 01 and Fix 01 byte for
byte, and the pictures that the run drew for the earlier releases equal the committed ones.

Release 1.4 and release 1.5 side by side, sign-off's figures of this run:

========================================  ==========================  ==========================
figure                                    1.4                         1.5
========================================  ==========================  ==========================
setup, func, slow / typical / fast (ns)   +0.839 / +2.658 / +3.218    +0.839 / +2.658 / +3.218
hold, func, slow / typical / fast (ns)    +0.387 / +0.244 / +0.120    +0.387 / +0.244 / +0.120
setup, shift, slow (ns)                   +18.144                     +18.143
hold, shift, fast (ns)                    +0.120                      +0.120
power on the workload (mW)                66.552                      66.559
power, clock network (mW)                 11.927                      11.928
power, sequential (mW)                    20.636                      20.642
power, combinational (mW)                 8.609                       8.610
power, macros (mW)                        25.379                      25.379
power, leakage (mW)                       0.0102                      0.0102
static IR drop                            0.093% (1.115 mV)           0.093% (1.115 mV)
synthesized cells                         31,328                      31,688 (the patch resynthesized)
placed cells                              42,424                      42,424
timed endpoints                           17,394                      17,398
cell area (um2)                           638,892                     638,892
signal wire length (um)                   1,672,032                   1,672,869
DRC, router and antenna violations        0, 0, 0                     0, 0, 0
frozen check against                      the 1.3 layout              the 1.4 layout
cells added, removed, moved, resized      4,002, 0, 0, 0              0, 0, 0, 0
nets rerouted                             1,458                       30
scan chains                               2 x 508, 6 x 507            3 x 508, 5 x 507
claimed spares                            0                           10 of group g72
port skew, slow (ns)                      0.092                       0.092
clock pin slew, typical (ps)              81                          81
bench: samples a cycle, view cycles       3.9677, 16,784              3.9677, 16,784
coverage, lines and branches              99.77%, 99.76%              99.77%, 99.76%
mutants, all and control                  29 of 30, 20 of 20          29 of 30, 20 of 20
========================================  ==========================  ==========================

The frozen figures of 1.4 are counted against the routed 1.3 layout, those of 1.5 against the routed 1.4
layout, which 1.5 keeps in every cell and in every layer above Metal5. The 30 rerouted nets are the 28
changed nets (the claimed spares' own nets, the tapped nets, the two rewired pins' nets and the five tie
nets of group g72) and two neighbours, ``_27369_`` and ``_27379_``. The synthesized cell count of 1.5 is
that of the resynthesized patch, against which sign-off's equiv check compares the routed netlist; the
layout itself has the cells of 1.4. Every timing figure moved by less than 1 ps, the power by 0.007 mW.

Not run here: the negative targets of releases 1.0 to 1.4 (their checks are unchanged since Sign-off 08),
the module proofs ``make formal-lp-equiv`` (record LP 08, 28 minutes), and the kit's density rules,
which no configuration asks for.

Some files of this release repeat blocks of earlier ones. ``flow/fix_final.tcl`` is
``flow/spare_final.tcl`` with another start stage, and so shares its view writing and summary with
``flow/eco_final.tcl`` and ``flow/final.tcl``. ``flow/fix_eco.tcl`` repeats the net snapshot of
``flow/spare_eco.tcl``, ``flow/eco_release.tcl`` and ``flow/eco.tcl``. The 1.5 rules of the Makefile repeat
the shape of the 1.1 and 1.4 ones (patched copy, synthesis, ECO stage, final stage, GDS merge, checks and
their negative targets), and ``scripts/spare_trial.py`` has the argument and error handling of the other
spare scripts. They were copied rather than shared, because a shared stage script would change the stamps
of releases 1.1 to 1.4 and rebuild them; nothing of this was changed after the run.
