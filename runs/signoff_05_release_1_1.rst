Sign-off 05 and release 1.1
===========================

Changes
-------

Release 1.1 adds the patch ``eco/lane_row_term.patch``, the synthesis of the patched RTL, the ECO stage on
the routed 1.0 database and the sign-off configuration ``signoff/tabby_pwu_eco.toml`` (record ECO 01).
``make signoff`` now rebuilds both releases and runs ``signoff run`` on both configurations, then the
project's own checks of both. The RTL in ``rtl/``, the 1.0 flow stages and ``signoff/tabby_pwu.toml`` did
not change. The record rows of ``tabby_pwu_eco`` were written by the ``--record`` run of record ECO 01.

Runs
----

A clean clone of commit 2799424, with an empty build folder, ran these steps in turn at 8 threads:

- ``make signoff THREADS=8`` rebuilt release 1.0 from synthesis to the GDS, then the patched RTL, its
  synthesis, the ECO stage and the 1.1 GDS, all in under two minutes. ``signoff run
  signoff/tabby_pwu.toml`` gave SIGNOFF PASS (30 passed, the lock and the record among them; not
  applicable: frozen, rebuilt, levels, faults), and ``signoff run signoff/tabby_pwu_eco.toml`` gave
  SIGNOFF PASS (31 passed, the lock, the frozen check and the record among them; not applicable:
  rebuilt, levels, faults). The DRC deck with the kit's extra rules took 34 and 36 minutes of them.
  The own checks of both releases passed after them, and the whole target took 75 minutes::

      SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults
      formal: all 7 tasks gave the expected result
      check_floorplan: PASS chain_length: 0 chains not of 506 flops
      scan: chain 0 length 506 passed, 64 bits out after exactly 506 cycles
      Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

- The negative targets of the own checks of 1.1 each failed on their broken input, as they must: the
  floorplan check on a copy with ``u_ring.u_ring_even_lo.u_macro`` moved 10 um east (stacks and keep-outs
  fail), the scan check on a cut chain 3 and on two flip-flops moved from chain 5 to chain 6, the
  four-state check on a patched RTL copy without the reset of ``status_error``, and the proof on a netlist
  copy with one NAND made a NOR (``Verdict: NOT-EQUIVALENT (exit 1)``). The range proof ran its own three
  failing cases inside ``make signoff``.
- ``signoff run signoff/tabby_pwu_eco.toml --release -j 8 --out build/signoff_release_eco`` on the 1.1
  layout gave SIGNOFF PASS with the same 31 checks in 12 minutes. At a release of over 10,000 cells the
  DRC deck leaves out the kit's extra rules, which the whole run above had passed. No bar failed, so none
  is listed in ``signoff/pending``. The excerpt of its report is in ``runs/signoff_report_1_1.txt``::

      PASS  frozen       7 of 7 items passed, 186 s
              note: placement: frozen.except allows 16 changes
              note: clock_tree: frozen.except allows 8 changes
      PASS  drc          3 of 3 items passed, 690 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  goals        10 of 10 items passed, 0 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS tabby_pwu_eco: 31 passed; not applicable: rebuilt, levels, faults

- ``make views``, ``make views-1.0`` and ``make views-lef-compare`` wrote and read back the views of both
  releases (record views_02).

The routed pictures that the run drew equal the committed ones byte for byte, and the 1.1 DEF equals the
one of the ``--record`` run of record ECO 01. The 1.0 layout and every 1.0 figure equal those of record
Sign-off 04.

============================================  ===============  ===============
figure                                        1.0              1.1
============================================  ===============  ===============
setup slack, func, slow (ns)                  +0.999           +0.999
hold slack, func, slow (ns)                   +0.154           +0.154
hold slack, func, fast (ns)                   +0.066           +0.066
output setup slack, shift, slow (ns)          +18.21           +18.21
hold slack, shift, fast (ns)                  +0.066           +0.066
registers, scan chains                        4,056, 8 x 507   4,048, 8 x 506
synthesized cells                             32,058           32,000
standard-cell area (um2)                      585,599          585,019
power on the workload (mW)                    72.23            72.18
static drop, worst rail                       0.103%           0.103%
coverage, lines and branches                  99.76%, 99.76%   99.76%, 99.76%
mutants caught                                28/30, 20/20     29/30, 20/20
survivors                                     12, 18           12
``rtl`` points left to random cycles          647 of 14,386    650 of 14,362
frozen check                                  not applicable   7 of 7 items
============================================  ===============  ===============

Sign-off's ``rtl`` check proves every output, every clock, reset and macro input of both releases, but
leaves the next states of 647 registers of 1.0 and 650 of 1.1 to 64 random runs of 20,000 cycles, which
found no difference. Those are the lane multiplier products. In the same run, ``make equiv-synth`` and
``make eco-equiv`` proved the synthesized netlist of each release equal to its RTL, and sign-off's
``equiv`` check proved every register's next state of each routed netlist equal to its synthesized
netlist, so the two proofs together cover those registers.

Release 1.1 is commit 2799424. The later commits change only documents, run records and the install
step of CI.
