Sign-off 02: the frozen outline
===============================

The floorplan script stopped sizing the outline from the netlist and now builds the frozen one, 225 rows
of 7,132 sites. Before a whole run, the floorplan stage was rebuilt alone: its database, the final DEF
and the GDS came out byte-identical to those of record Sign-off 01 (same SHA-256 sums), so the later
stages did not rerun.

``make signoff THREADS=8`` at commit 3ce1595 then removed ``build/flow``, rebuilt every stage and ran the
whole sign-off command and the project's own checks::

    PASS  drc          3 of 3 items passed, 1915 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check compared 19 figures with ``runs/signoff.csv`` and found them within 2%. The two new
goals hold the die to 3,432.24 x 858.06 um. The floorplan and scan check, the shift through all eight
chains of the final database and the four-state check passed after it.

==============================  =============  =============
Figure                          Sign-off 01    Sign-off 02
==============================  =============  =============
setup slack, worst (ns)         +0.771         +0.771
hold slack, worst (ns)          +0.086         +0.086
synthesized cells               32,058         32,058
standard-cell area (um2)        588,758        588,758
power on the workload (mW)      72.1           72.1
line and branch coverage        99.76%         99.76%
mutants caught, all / control   93.3% / 100%   93.3% / 100%
==============================  =============  =============

The run took 38 minutes, 32 of them in the DRC deck with the kit's extra rules.
