Sign-off 16, the nine releases with the handshake repair
========================================================

This record is the clean ``make signoff`` of the nine releases at commit 3032df9, the first after the
repair of the output handshake, of ``status_busy`` and of the timing of ``scan_en`` (record Repair 01).
Every release is built from the repaired RTL, release 1.5 afresh with its own spares.

Run
---

A clean clone of commit 3032df9 in ``/var/cache``, with an empty build folder and no swap device
(``swapon --show`` listed none), ran ``make signoff`` with its defaults: 4 layout threads, then the nine
configurations four at a time with 3 cores each. It started at 04:33:13 and ended at 08:13:15, after 13,202 s, with
exit 0:

- the builds of releases 1.0 to 1.8 to the GDS, with their pictures: about 24 minutes;
- the sign-off pool: 11,165 s, in which each run took 3,077 to 4,777 s;
- the own checks of the nine releases, all passed; builds and own checks took 2,037 s together.

From 06:58 to 07:22 the project's CI ran beside the pool on another clean clone (section CI). ::

    make: tabby_pwu_wide: SIGNOFF PASS tabby_pwu_wide: 30 passed; not applicable: lock, rebuilt, levels, faults
    make: tabby_pwu: SIGNOFF PASS tabby_pwu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    make: tabby_pwu_eco: SIGNOFF PASS tabby_pwu_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    make: tabby_pwu_140: SIGNOFF PASS tabby_pwu_140: 30 passed; not applicable: lock, rebuilt, levels, faults
    make: tabby_pwu_lp: SIGNOFF OPEN tabby_pwu_lp (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    make: tabby_pwu_spare: SIGNOFF OPEN tabby_pwu_spare (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    make: tabby_pwu_fix: SIGNOFF PASS tabby_pwu_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
    make: tabby_pwu_compact: SIGNOFF PASS tabby_pwu_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    make: tabby_pwu_compact_lp: SIGNOFF OPEN tabby_pwu_compact_lp (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

The ``lock`` check had nothing to compare in the clone, which has no locked folder beside it; ``signoff
lock`` in the working tree at that commit passed (7 locked files equal, no pending row off the list).
The open items are the three power goals of record Repair 01, listed in ``signoff/pending``:
``tabby_pwu_lp`` 67.977 mW and ``tabby_pwu_spare`` 67.991 mW against 67.5 mW, and ``tabby_pwu_compact_lp``
67.048 mW against 67.0 mW.

The routed DEFs of all nine releases equal, byte for byte, those of the development build of record
Repair 01, and every figure of the nine reports equals the ``--record`` rows that 3032df9 holds, but two:
with the handshake bench as an extra bench, the control mutants of 1.0, 1.1, 1.2 and 1.8 are now all
caught (20 of 20; 18 of 20 in the record runs of 1.0 to 1.2 and 1.8, which started before the bench was
added), and the DRC and LVS decks of 1.3 to 1.7, which the record runs left out, passed (0 violations).

Scan enable
-----------

In every configuration the worst setup path of the shift mode, at every corner, starts at ``scan_en``, and
hold in that mode passes over all paths at every corner, ``scan_en``'s included
(``runs/signoff_report_repair.txt`` holds the lines of the three chips' releases)::

    tabby_pwu_fix  setup/shift/slow_1p08V_125C  20.057 ns (at least 0), scan_en to u_lane1.token_vsq_q[8]$_DFF_P_/SCE
    tabby_pwu_fix  setup/shift/fast_1p32V_m40C  22.185 ns (at least 0), scan_en to u_lane3.cross_product[0]$_DFF_P_/SCE
    tabby_pwu_fix  hold/shift/fast_1p32V_m40C   0.119 ns (at least 0)

Figures
-------

.. list-table::
   :header-rows: 1

   * - release
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
     - power (mW)
     - IR drop
     - cells synthesized, placed
   * - 1.0
     - +0.985 / +2.719 / +3.273
     - +0.151 / +0.102 / +0.038
     - 72.28
     - 0.099%
     - 32,383, 37,848
   * - 1.1
     - +0.976 / +2.719 / +3.273
     - +0.151 / +0.102 / +0.038
     - 72.23
     - 0.099%
     - 32,160, 37,836
   * - 1.2 (7.142 ns)
     - +0.256 / +1.645 / +2.163
     - +0.185 / +0.143 / +0.042
     - 84.27
     - 0.146%
     - 32,273, 38,304
   * - 1.3
     - +0.998 / +2.546 / +3.168
     - +0.428 / +0.233 / +0.116
     - 67.98 (goal 67.5)
     - 0.098%
     - 31,619, 39,337
   * - 1.4
     - +0.998 / +2.546 / +3.168
     - +0.428 / +0.233 / +0.116
     - 67.99 (goal 67.5)
     - 0.098%
     - 31,619, 43,063
   * - 1.5
     - +0.940 / +2.418 / +3.061
     - +0.352 / +0.228 / +0.119
     - 66.60
     - 0.088%
     - 31,307, 42,149
   * - 1.6
     - +0.757 / +2.517 / +3.127
     - +0.341 / +0.231 / +0.106
     - 67.44
     - 0.133%
     - 31,307, 42,476
   * - 1.7
     - +0.778 / +2.648 / +3.218
     - +0.238 / +0.162 / +0.049
     - 67.05 (goal 67.0)
     - 0.140%
     - 31,307, 41,178
   * - 1.8
     - +0.564 / +2.546 / +3.147
     - +0.303 / +0.179 / +0.070
     - 73.73
     - 0.083%
     - 31,626, 43,865

Every configuration has 0 DRC, router and antenna violations. The bench figures are unchanged:
3.9677 samples a cycle and 16,784 cycles a view for releases 1.0 to 1.7, 3.9684 and 33,552 for 1.8. The floorplan check of 1.8 found 51.88% at the start of global placement.

Memory
------

Each run peaked at 8.18 to 10.31 GiB (``tabby_pwu_spare`` the highest), and the machine at 35.20 GiB of
48 GiB with at least 12.00 GiB available and no swap.

CI
--

A clean clone of commit ee8a109 with an empty HOME ran ``.ci/run`` beside the sign-off pool of this run
and passed 33 of 33 steps in 1,436 s (the two handshake steps new).

Not run
-------

``--release`` on any configuration, the hand-off views of the new layouts, the density rules, and the
views' model comparison.
