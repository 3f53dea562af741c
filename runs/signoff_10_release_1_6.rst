Sign-off 10 and release 1.6
===========================

Changes
-------

Release 1.6 is the compact derivative of release 1.5 for a second chip: the RTL of 1.5 built afresh in
an outline of 2,745.60 x 858.06 um (2,355,890 um2, 80% of the strip) with the geometry table and both
weight buffers stacked in a west column (specification, section Release 1.6, compact derivative; design
review, findings C1 to C12; records Compact 01 and Compact 02). It adds the floorplan, pin, detailed
placement and clock tree scripts of the derivative, the spare plan that places groups with the logic,
the trial target, the configuration ``signoff/tabby_pwu_compact.toml`` with the locked limits of the
derivative, the own checks and their negative targets, and the views with the model compared at every
corner. ``make signoff`` now rebuilds seven releases and runs the seven configurations four at a time,
3 cores each, through ``scripts/signoff_pool.sh``, which records the peak memory of each run and of the
machine (``scripts/peak_memory.py``).

Memory
------

Before this run, two configurations of the 1.5 clean build of record Sign-off 09 were signed off side by
side with 3 cores each, each watched by ``scripts/peak_memory.py`` (the proportional set size of the
run's process tree, sampled every second). ``tabby_pwu`` peaked at 8.55 GiB after 2,031 s of a 2,609 s
run, and ``tabby_pwu_fix`` at 9.49 GiB after 2,233 s of 2,824 s, both in the kit's DRC decks (both runs
failed only their lock check, since that checkout predates the derivative's locked limits). Four runs of
about 9.5 GiB keep within about 40 GiB of the 48 GiB machine, so ``SIGNOFF_JOBS`` is 4 and
``SIGNOFF_THREADS`` 3. The 16 GB swap file that Sign-off 09 needed was switched off before this run.

Run
---

A clean clone of commit a82ca39, with an empty build folder and the swap file switched off, ran ``make
signoff`` with its defaults (4 layout threads, four sign-off runs of 3 cores at a time). It rebuilt
releases 1.0 to 1.6 to the GDS, ran the seven configurations and then the own checks of all seven
releases, and ended after 7,684 s (128 minutes) with exit 2, on the verdict of ``tabby_pwu_compact``::

    make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_lp: SIGNOFF PASS tabby_pwu_lp: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_spare: SIGNOFF PASS tabby_pwu_spare: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_fix: SIGNOFF PASS tabby_pwu_fix: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_compact: SIGNOFF FAIL tabby_pwu_compact (not signed off): 29 passed; failed: goals, record; ...
            fail power_mw: 67.799 (at most 67.5)
            error run: runs/signoff.csv has no row for tabby_pwu_compact: run once with --record, and commit it

The own checks of every release passed, those of 1.6 among them: the floorplan check with the new
outline (64.78% at the start of global placement), the scan shift through 3 x 508 and 5 x 507 flip-flops
of the final and placed databases, the four-state check of the 1.5 RTL and the final netlist, the proofs
of the synthesized and placed netlists (EQUIVALENT, exit 0), and the spare check (165 of 165 groups
complete, farthest function cell 112.9 um from every cell of its nearest group). The DEFs of releases 1.0
to 1.5 equal those of Sign-off 09 byte for byte, and their figures are unchanged (setup at slow +0.999,
+0.999, +0.429, +0.837, +0.839, +0.839 ns; power 72.232, 72.183, 83.944, 66.538, 66.552, 66.559 mW).

Two faults of 1.6 stopped its sign-off. Its layout drew 67.799 mW, 1.01 mW more clock power than 1.5,
because the spare flip-flops were sinks while the leaf trees were built (record Compact 02). And the
configuration had no record row: the row comes from a run with ``--record`` on the layout, which had not
been made. Commit e387911 builds the tree without the spare sinks, and record Sign-off 11 signs off 1.6
from a clean clone of it.

Peak memory of each run, as ``scripts/signoff_pool.sh`` recorded it (``build/memory``):

===================  ==========  =============  ========
configuration        peak (GiB)  at (s of run)  run (s)
===================  ==========  =============  ========
tabby_pwu            9.51        1,001          3,207
tabby_pwu_eco        9.37        2,519          3,281
tabby_pwu_140        9.30        2,608          3,274
tabby_pwu_lp         9.48        2,604          3,230
tabby_pwu_spare      9.90        2,620          3,250
tabby_pwu_fix        10.32       644            3,327
tabby_pwu_compact    8.50        2,100          2,639
the machine          36.21       2,575          6,557
===================  ==========  =============  ========

The machine's memory in use peaked at 36.21 GiB, during the first four runs, with at least 10.98 GiB
available and no swap in use at any time. Beside the pool, a development sign-off of 1.6 and a proof of
the equivalence tool ran until about three minutes after the pool had started, and two builds of 1.6 with
a power check ran during the last five minutes of the second round; the machine's peak came after the
first and before the second. ``open_signoff_memory`` is closed by this run.

After the run, in the same clone: ``make views-compact`` and ``make views-chains-broken-compact``
passed, and ``make compact-negatives`` passed, each broken input failing as it must (a macro moved 10 um
and ``u_weight_hi`` turned to R0 in the floorplan check; the cut and unbalanced chains; the reset removed
in the four-state check; a NAND made a NOR in the proof; a missing, connected, driving and far spare in
the spare check). ``signoff run --release --record`` refused to run (exit 2): the two options do not go
together, and a release compares with a record made before it.
