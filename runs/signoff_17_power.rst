Sign-off 17: all nine releases with the clock trees that meet the power goals
=============================================================================

A clean clone of commit 354c91e under the project's parent folder (so that sign-off's lock check had its
locked folder to compare; it passed in every run), with ``build/`` a link to an empty cache folder, ran
``make signoff`` with its defaults: 4 layout threads, four sign-off runs of 3 cores at a time.

- ``make signoff`` ended with exit 0 after 15,216 s: the builds of all nine releases, the sign-off pool
  (13,252 s) and the project's own checks of each release, which all passed (1.8: ``wide-compat`` 13 of
  13 streams equal).
- SIGNOFF PASS on all nine: ``tabby_pwu`` (30 checks passed), ``tabby_pwu_eco``, ``tabby_pwu_140``,
  ``tabby_pwu_lp``, ``tabby_pwu_spare``, ``tabby_pwu_fix``, ``tabby_pwu_compact``,
  ``tabby_pwu_compact_lp`` and ``tabby_pwu_wide`` (31 each). ``runs/signoff_report_power.txt`` holds the
  verdict lines and the power, goals and record lines of 1.3, 1.4 and 1.7.
- Runs took 3,795 to 5,641 s and peaked at 8.22 to 10.24 GiB each; the machine's memory in use peaked at
  35.62 GiB of 48 GiB, with at least 11.52 GiB available and no swap. Beside the pool ran the drawing of four
  layout pictures in its first minutes, a CI run on a clean clone of d90a507 during its last run and the
  own checks, and the rebuild of the clock tree stages of 1.6, 1.7 and 1.8 during the own checks.
- The routed DEFs of all ten builds (the nine releases and the 1.5 base without spares) equal those of
  the development build of record Repair 02 byte for byte, and those of 1.0, 1.1, 1.2, 1.5, 1.6 and
  1.8 equal those of record Sign-off 16. Every figure equals the ``--record`` rows in
  ``runs/signoff.csv`` (the record check passed in each run).

Figures of the changed releases (the same as record Repair 02): 1.3 67.147 mW, setup +0.810 ns, hold
+0.107 ns; 1.4 67.162 mW, +0.810 ns, +0.107 ns; 1.7 63.272 mW, 616,207 um2 of cells, +0.823 ns,
+0.054 ns. DRC, router and antenna 0, 0, 0 in every release.

Not run: ``--release``, the hand-off views of the layouts of 1.3, 1.4 and 1.7 (and of the repaired
layouts of 1.5 and 1.8), and the kit's density rules.
