Sign-off 06 and release 1.2
===========================

Changes
-------

Release 1.2 adds the 140 MHz grade (records Grade 01 to Grade 07): the functional period from
``FUNC_PERIOD`` in the constraints, the grade's stage settings in ``flow/grades.tcl``, the build in
``build/grade140``, the sign-off configuration ``signoff/tabby_pwu_140.toml`` and the grade's own checks.
``make signoff`` now rebuilds the three releases and runs the three configurations side by side, 4
threads each, then the own checks of each. The stage scripts of 1.0 changed, but their 120 MHz settings
give netlists and DEFs of 1.0 and 1.1 equal byte for byte to those of Sign-off 05. The record rows of
``tabby_pwu_140`` were written by the ``--record`` run on the layout of record Grade 06 (commit 9a3a1c5),
which equals this one.

Runs
----

A clean clone of commit 08c75e1, with an empty build folder, ran these steps in turn at 8 threads:

- ``make signoff THREADS=8 SIGNOFF_JOBS=4`` rebuilt release 1.0, release 1.1 and the grade from
  synthesis to the GDS in under five minutes, then ran the three sign-off configurations side by side
  and the own checks of all three releases. It ended with exit 0 after 2,335 s (39 minutes), 32 of them
  in the sign-off runs, most of those in the DRC deck's extra rules::

      make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
      make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
      check_floorplan: PASS chains: 8 chains of 506 506 506 506 506 506 506 506 flops, 0 scan flops outside them, 0 in two
      check_floorplan: PASS scan_enable: scan_en reaches 4093 of 4093 SCE pins through buffers, uninverted
      SCAN CHECK PASS
      xcheck: PASS, no control output unknown after reset
      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

  The last line stands for five proofs: the synthesized netlists of 1.0, 1.1 and the grade, and the
  grade's netlist of global placement, each against its RTL.
- The negative targets of the grade's own checks each failed on their broken input, as they must: the
  floorplan check on a copy with ``u_ring.u_ring_even_lo.u_macro`` moved 10 um east, the scan check on a
  cut chain 3 (253 flip-flops on no chain) and on two flip-flops moved from chain 5 to chain 6 (504 and
  508), the four-state check on a patched RTL copy without the reset of ``status_error`` (22 unknown
  cycles), and the proof on a netlist copy with one NAND made a NOR (``Verdict: NOT-EQUIVALENT (exit
  1)``).
- ``signoff run signoff/tabby_pwu_140.toml --release -j 8 --out build/signoff_release_140`` on the grade's
  layout gave SIGNOFF PASS with the same 31 checks in 560 s, the record among them (19 of 19). At a
  release of over 10,000 cells the DRC deck leaves out the kit's extra rules, which the whole run above
  had passed. No bar failed, so ``signoff/pending`` stays empty. The excerpt is in
  ``runs/signoff_report_1_2.txt``.
- ``make views-140``, ``make views``, ``make views-lef-compare-140``, ``make margins-1.1-at-140`` and
  ``make grade-margins`` followed (record views_03).

The grade's DEF equals that of the trial of record Grade 06 and of the ``--record`` run, and the routed
pictures of 1.0 and 1.1 that the run drew equal the committed ones byte for byte.

============================================  ===============  ===============  ===============
figure                                        1.0              1.1              1.2
============================================  ===============  ===============  ===============
functional period (ns)                        8.333            8.333            7.142
setup slack, func, slow (ns)                  +0.999           +0.999           +0.429
hold slack, func, slow (ns)                   +0.154           +0.154           +0.204
hold slack, func, fast (ns)                   +0.066           +0.066           +0.064
output setup slack, shift, slow (ns)          +18.21           +18.21           +18.37
hold slack, shift, fast (ns)                  +0.066           +0.066           +0.064
registers, scan chains                        4,056, 8 x 507   4,048, 8 x 506   4,048, 8 x 506
synthesized cells                             32,058           32,000           32,085
placed cells                                  37,681           37,669           37,923
standard-cell area (um2)                      585,599          585,019          587,938
power on the workload (mW)                    72.23            72.18            83.94
static drop, worst rail                       0.103%           0.103%           0.157%
clock latency at slow, sign-off (ns)          2.627            2.627            2.583
port register skew at slow, sign-off (ns)     0.123            0.123            0.080
clock pin slew at typical, sign-off (ps)      38.5             38.5             40.1
coverage, lines and branches                  99.76%, 99.76%   99.76%, 99.76%   99.76%, 99.76%
mutants caught                                28/30, 20/20     29/30, 20/20     29/30, 20/20
``rtl`` points left to random cycles          647 of 14,386    650 of 14,362    641 of 14,362
frozen check                                  not applicable   7 of 7 items     4 of 4 items
============================================  ===============  ===============  ===============

The grade's worst paths at sign-off::

  func setup slow  +0.4294  u_lane1.fraction_7[1] -> u_lane1.interpolated[15]
  func hold fast   +0.0638  u_lane3.weight_1[13] -> u_lane2.weight_1[15]     (scan hop)
  func hold fast   +0.0673  u_reset_pipe.rst_n_port -> u_lane0.row0[6]
  func hold fast   +0.0673  u_lane3.weight_2[6] -> u_lane3.weight_2[10]     (scan hop)

The flow's own clock report of the grade's final layout (``build/grade140/reports/15_final_clock.rpt``)
gives the SRAM clocks 0.86 to 0.91 ns ahead of the register mean of 2.591 ns at slow, and 0.38 to 0.40 ns
ahead of 1.115 ns at fast. Over all 276 registers on port paths it gives a skew of 0.139 ns at slow and
0.058 ns at fast, and the worst clock pin slew over both corners is 0.206 ns, at the slow corner on a
copy of lane 3's weight clock gate. The constraints set no clock slew limit, so that figure is read, not
checked. Sign-off's own clocks check holds the clock pin slew at typical to 150 ps.

Sign-off's ``rtl`` check leaves 641 compare points of the grade to random cycles (the lane multiplier
products). ``make grade-equiv`` proved the grade's synthesized netlist equal to the patched RTL, and
sign-off's ``equiv`` check proved the routed netlist equal to it register by register, so the two proofs
together cover those points. The equivalence tool ends undecided on the routed netlist itself (the tools'
README).

After the release, the open items of the README were also written into ``signoff/pending`` as rows of the
project's own (keys ``open:NAME``, which name no check of any configuration). ``signoff run
signoff/tabby_pwu_140.toml --release -j 8`` on the same layout in the same clone, with that file in
place, again gave ``SIGNOFF PASS tabby_pwu_140: 31 passed`` in 10 minutes, and ``--only lock`` on each of
the three configurations read the file without complaint.

Release 1.2 is commit 08c75e1. The later commits change only documents, run records, the open rows of
``signoff/pending`` and the ``views-140`` target (record views_03).
