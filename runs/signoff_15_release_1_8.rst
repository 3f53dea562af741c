Sign-off 15, the nine releases in one run, release 1.8
======================================================

This record is the clean ``make signoff`` of the nine releases at commit 282092e, the first run that
builds and signs off the wide derivative, release 1.8, beside releases 1.0 to 1.7. Release 1.8 is commit
282092e: its layout is that of record Wide 02, whose ``--record`` rows that commit holds.

Run
---

A clean clone of commit 282092e, with an empty build folder linked under /var/cache and no swap device
(``swapon --show`` listed none), ran ``make signoff`` with its defaults: 4 layout threads, then the nine
configurations four at a time with 3 cores each, the wide derivative's first. It started at 18:10:19 and
ended after 5,623 s (94 minutes) with exit 0:

- the builds of releases 1.0 to 1.8 to the GDS, with their pictures: 18:10:19 to 18:18:32 (493 s);
- the sign-off pool: 18:18:32 to 19:38:39 (4,807 s), three rounds;
- the own checks of the nine releases: 19:38:39 to 19:44:02 (323 s), all passed.

::

    make: tabby_pwu_wide: SIGNOFF PASS tabby_pwu_wide: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_lp: SIGNOFF PASS tabby_pwu_lp: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_spare: SIGNOFF PASS tabby_pwu_spare: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_fix: SIGNOFF PASS tabby_pwu_fix: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_compact: SIGNOFF PASS tabby_pwu_compact: 31 passed; not applicable: rebuilt, levels, faults
    make: tabby_pwu_compact_lp: SIGNOFF PASS tabby_pwu_compact_lp: 31 passed; not applicable: rebuilt, levels, faults

The routed DEFs of releases 1.0 to 1.7 equal, byte for byte, those of record Sign-off 14 (bb963ba), so
the changed stage scripts (the floorplan, clock tree, detailed placement and load scripts, the grade
settings and the synthesis script) build every earlier release as before. The DEF of 1.8 equals that of
record Wide 02, and every figure of its report equals that of the ``--record`` run of Wide 02 but the RTL
bench's wall time (6.1 s against 8.0 s); its record check passed 20 of 20 items and its goals 5 of 5.

In the same clone, ``signoff run signoff/tabby_pwu_wide.toml --release -j 8`` then gave SIGNOFF PASS with
31 checks in 570 s (``runs/signoff_report_1_8.txt``), ``make views-wide`` passed in 38 s (models within
2, 1 and 1 ps of flat timing at slow, typical and fast; 181 of 293 spare groups with a clock leaf in
reach), ``make wide-negatives`` saw every check fail on its broken input in 90 s, and ``make
endpoint-slacks`` on the wide layout found every endpoint class at least +0.042 ns over the flow's hold
target of 0.11 ns in sign-off's view at fast (SRAM inputs +0.091, data inputs +0.052, scan inputs
+0.042 ns).

The own checks of 1.8 in the run: the floorplan check, the scan shift through the eight chains (7 x 510
and 1 x 509) of the final and placed databases, the four-state check of the wide RTL and the final
netlist, the proofs of the synthesized and placed netlists against the wide RTL (EQUIVALENT), the spare
check (293 of 293 groups complete, farthest function cell 114.1 um) and the comparison with 1.5 (13 of 13
streams equal).

Memory
------

===================== ========== ============= ========
configuration         peak (GiB) at (s of run) run (s)
===================== ========== ============= ========
tabby_pwu_wide        9.65       1,304         2,001
tabby_pwu             8.27       1,106         1,716
tabby_pwu_eco         8.91       1,107         1,773
tabby_pwu_140         8.70       1,247         1,725
tabby_pwu_lp          9.09       1,393         1,732
tabby_pwu_spare       9.06       1,105         1,810
tabby_pwu_fix         9.45       1,107         1,812
tabby_pwu_compact     8.57       1,101         1,413
tabby_pwu_compact_lp  8.53       861           1,395
machine               38.69      1,333         4,807
===================== ========== ============= ========

The machine's memory in use peaked at 38.69 GiB, with at least 8.51 GiB available. For the first 1,921 s
of the pool the equivalence tool ran beside it on the routed 1.8 netlist, 2 threads at the lowest
priority and up to 4.2 GB (the retry of the tool row, in the tool notes), which the machine's peak
includes. The wide derivative's run peaked at 9.65 GiB, below the plan's estimate of 13 to 18 GiB (design
review D3), so the pool keeps four runs at a time.

Releases 1.5 and 1.8 side by side
---------------------------------

Both columns come from this run. The SRAM leads and read slacks come from ``scripts/endpoint_slacks.tcl``
in sign-off's view at slow: for 1.8 by ``make endpoint-slacks``, for 1.5 by the same script on the timing
folder of ``tabby_pwu_fix``. A lead is the register mean less the SRAM's late clock arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.8
   * - setup, func, slow / typical / fast (ns)
     - +0.839 / +2.658 / +3.218
     - +0.583 / +2.570 / +3.176
   * - hold, func, slow / typical / fast (ns)
     - +0.387 / +0.244 / +0.120
     - +0.237 / +0.170 / +0.062
   * - setup, shift, slow / typical / fast (ns)
     - +18.14 / +18.79 / +19.15
     - +17.93 / +18.67 / +19.09
   * - hold, shift, slow / typical / fast (ns)
     - +0.387 / +0.244 / +0.120
     - +0.237 / +0.170 / +0.062
   * - register mean clock arrival at slow (ns)
     - 2.653
     - 3.174
   * - SRAM leads at slow: rings, geometry, weights (ns)
     - 0.25 to 0.35, 0.32, 0.23 to 0.29
     - 0.81 to 1.05, 0.86, 0.85 to 0.89
   * - read setup slack at slow: rings, geometry, weights (ns)
     - +0.839 to +1.004, +1.203, +1.960 to +1.982
     - +0.583 to +0.701, +0.725, +1.367 to +1.372
   * - SRAM input setup and hold at slow, least (ns)
     - +3.281, +0.387
     - +2.496, +0.237
   * - power, typical (mW)
     - 66.56: clock 11.93, registers 20.64, logic 8.61, macros 25.38
     - 74.44: clock 12.43, registers 20.55, logic 8.09, macros 33.38
   * - static drop
     - 0.093% (1.115 mV)
     - 0.088% (1.058 mV)
   * - clock latency, skew, port skew at slow (ns); clock slew (ps)
     - 2.526, 0.479, 0.092; 81
     - 3.023, 0.358, 0.139; 75
   * - cells synthesized, placed
     - 31,688, 42,424
     - 31,747, 44,457
   * - cell area (um2)
     - 638,892
     - 666,132
   * - spares
     - 174 groups of 1.4, 10 claimed
     - 293 groups, 6,739 cells, 76,553 um2
   * - utilization at the start of global placement
     - 51.82%
     - 51.87%
   * - wire length (um), vias
     - 1,672,869, 276,110
     - 1,819,757, 283,552
   * - DRC, router and antenna violations
     - 0, 0, 0
     - 0, 0, 0

The hi ring's reads keep +0.583 ns with a lead of 1.05 ns from the register mean, which its capture
registers on tap 5 need (design review D2); the lo ring keeps +0.658 to +0.701 ns with 0.81 to 0.82 ns.
The SRAM inputs keep at least +2.496 ns of setup at slow, at the hi ring, whose lead is the largest, and
the least input hold at slow, +0.237 ns, is that of the lo ring. The macros draw 8.00 mW more, the larger macros' access energy at the same
rate of accesses; the logic draws 0.52 mW less, with 238 hold buffers against 1,597.

Not run
-------

``make signoff`` does not run the negative targets. After it, ``make
wide-negatives`` ran in the clone at 282092e, and at commit d30af3b, where
the negatives became shared make procedures, the equivalence negatives of
the grade, 1.3, 1.5, 1.6 and 1.8, the floorplan and spare negatives of 1.6
and 1.7 and ``make wide-negatives`` ran again on this build and failed as
they must. The ``--release`` runs and views of releases 1.0 to 1.7 were not
run again, nor the density rules.
