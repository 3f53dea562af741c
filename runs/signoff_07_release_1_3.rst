Sign-off 07 and release 1.3
===========================

Changes
-------

Release 1.3 adds the low-power build (records Power 01 and LP 01 to LP 06): the RTL patch
``eco/low_power.patch`` after the 1.1 patch, the settings of grade lp in ``flow/grades.tcl``, the build in
``build/lp``, the sign-off configuration ``signoff/tabby_pwu_lp.toml`` with the locked limits of
``tabby_pwu_lp`` (power at most 67.5 mW), and the release's own checks. ``make signoff`` now rebuilds the
four releases and runs the four configurations side by side, 4 threads each, then the own checks of
each. The stage scripts changed again, but the settings of grades 120 and 140 give DEFs of 1.0, 1.1 and
1.2 equal byte for byte to those of Sign-off 06. The record rows of ``tabby_pwu_lp`` were written by a
``--record`` run on the layout of record LP 06 (SIGNOFF PASS, 30 checks, 28 minutes), which equals this
one byte for byte.

Runs
----

A clean clone of commit 09a2a0e, with an empty build folder, ran these steps in turn at 8 threads:

- ``make signoff THREADS=8 SIGNOFF_JOBS=4`` rebuilt releases 1.0, 1.1, 1.2 and 1.3 from synthesis to the
  GDS, ran the four sign-off configurations side by side and then the own checks of all four releases.
  It ended with exit 0 after 2,461 s (41 minutes), most of it in the DRC deck's extra rules, which run
  once for each release. A CI run of the same commit ran beside it for its first 14 minutes::

      make: tabby_pwu: SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
      make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 31 passed; not applicable: rebuilt, levels, faults
      make: tabby_pwu_lp: SIGNOFF PASS tabby_pwu_lp: 31 passed; not applicable: rebuilt, levels, faults
      check_floorplan: PASS chains: 8 chains of 508 508 507 507 507 507 507 507 flops, 0 scan flops outside them, 0 in two
      check_floorplan: PASS scan_enable: scan_en reaches 4117 of 4117 SCE pins through buffers, uninverted
      SCAN CHECK PASS
      xcheck: PASS, no control output unknown after reset
      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

  The floorplan and scan lines above are release 1.3's; the other releases passed theirs as in
  Sign-off 06. The last line stands for six proofs: the synthesized netlists of 1.0, 1.1, 1.2 and 1.3
  and the netlists of global placement of 1.2 and 1.3, each against its own RTL.
- ``signoff run signoff/tabby_pwu_lp.toml --release -j 8 --out build/signoff_release_lp`` on the layout
  of release 1.3 gave SIGNOFF PASS with 31 checks in 528 s, the record among them (19 of 19) and the power
  goal (66.538 mW, at most 67.5). The excerpt is in ``runs/signoff_report_1_3.txt``. At a release of over
  10,000 cells the DRC deck leaves out the kit's extra rules, which the whole run above had passed.
- The negative targets of release 1.3's own checks each failed on their broken input, as they must
  (``lp-check-floorplan-broken``, ``lp-scan-check-broken``, ``lp-xcheck-broken``, ``lp-equiv-broken``).
  ``make lp-netlist-bench`` passed the ``small`` and ``tilt`` tests on the 1.3 netlist in four states,
  ``make lp-trace-compare`` found the traces of 1.1 and 1.3 equal on all twelve tests (50,483 output beats
  in the workload test), and ``make lp-trace-compare-broken`` found a broken copy different, as it must.
- ``make views-lp``, ``make views``, ``make views-lef-compare-lp`` and ``make views-chains-broken-lp``
  followed, with the results of record views_04 (model within 2 ps on 30 figures, abstracts equal but
  for the antenna figures of 62 pins).

The DEFs of 1.0, 1.1 and 1.2 equal those of Sign-off 06, the DEF of 1.3 equals that of record LP 06 and of
the ``--record`` run, and the routed pictures that the run drew equal the committed ones byte for byte.

============================================  ==========  ==========  ==========  ==========
figure                                        1.0         1.1         1.2         1.3
============================================  ==========  ==========  ==========  ==========
functional period (ns)                        8.333       8.333       7.142       8.333
setup slack, func, slow (ns)                  +0.999      +0.999      +0.429      +0.837
hold slack, func, slow (ns)                   +0.154      +0.154      +0.204      +0.387
hold slack, func, fast (ns)                   +0.066      +0.066      +0.064      +0.120
setup slack, shift, slow (ns)                 +18.21      +18.21      +18.37      +18.14
power on the workload (mW)                    72.23       72.18       83.94       66.54
static IR drop                                0.103%      0.103%      0.157%      0.086%
synthesized cells                             32,058      32,000      32,085      31,328
placed cells                                  37,681      37,669      37,923      38,422
cell area (um2)                               585,599     585,019     587,938     593,430
signal wire length (um)                       1,701,986   1,701,506   1,761,295   1,643,329
scan chains                                   8 x 507     8 x 506     8 x 506     2 x 508, 6 x 507
============================================  ==========  ==========  ==========  ==========

Power of release 1.3 against 1.1 by group, in mW: clock network 11.92 (14.57), sequential 20.63
(23.74), combinational 8.60 (8.50), macros 25.38 (25.38). Record LP 06 gives it by unit.

Not run here: the negative targets of releases 1.0 to 1.2 (run in Sign-off 06 on unchanged checks), and
the kit's density rules, which no configuration asks for.
