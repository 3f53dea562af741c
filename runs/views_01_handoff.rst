Views 01: hand-off views of release 1.0
=======================================

Run
---

``make views THREADS=8`` ran in the clean clone of commit ebd4472 right after the sign-off of record
Sign-off 04, on that layout. It wrote every view into ``build/views``, each timing view and its
parasitics in a session that had only its corner loaded, and each mode's constraints in a session of its
own. It then read every view back in fresh sessions and compared the slow model with flat timing. None of
the built files is committed.

===================================  ==========================================================
View                                 Read back
===================================  ==========================================================
``tabby_pwu.gds``                    equal to the final merged GDS
``tabby_pwu.lef``                    3,432.24 x 858.06 um, 158 signal pins, supply pins on
                                     TopMetal1 (45 and 46 shapes), Metal1 to Metal5 and TopMetal1
                                     blocked, TopMetal2 free
``tabby_pwu.v``                      158 ports, 37,688 instances, 7 SRAMs, no fill cells
``tabby_pwu_{slow,typ,fast}.lib``    158 signal pins and 318 arc sets each, no port without an arc
``tabby_pwu_{slow,typ,fast}.spef``   no loaded net unannotated
``tabby_pwu_func.sdc``               one clock of 8.333 ns, ``scan_en`` at 0, 158 input and 156
                                     output budgets, none missing
``tabby_pwu_shift.sdc``              one clock of 40 ns, ``scan_en`` at 1, none missing
``north.order``, ``south.order``     69 and 68 pins, all on the abstract
===================================  ==========================================================

The smallest entry of the clock-to-output table of ``m_axis_tvalid`` is 3.428 ns in the slow model,
2.090 ns in the typical one and 1.346 ns in the fast one, so the fast model does not carry the slow
corner's delays.

The read-back of the constraints was first seen to fail on a copy of an earlier functional view with the
period set to 9 ns, ``scan_en`` held at 1 and the budget of ``s_axis_tvalid`` removed. It reported all
three faults and exited with 1.

Model against flat timing
-------------------------

``make views-compare`` timed 15 ports flat and through the slow model, with port delays of 0 against
``clk``, the clock propagated, derates of 0.95 and 1.05, uncertainty of 0.25 and 0.05 ns and 10 fF loads
on both sides. The largest difference over the 30 compared figures was 3 ps::

    views_compare: both sides ran with the same settings in force
    views_compare: largest difference 0.003 ns over 30 figures

The whole table is in the Tabby-PWU integration notes, section Model against flat timing. The comparison
script was seen to fail on a model file with one row deleted, on a figure that is not a number, on a
missing SPEF, on constraints naming a port that does not exist, on a false path that leaves a compared
port without a path, and on a report format that it cannot parse.

What was not checked: the comparison covers only the slow corner and 15 of the 158 ports, and it takes
the flat figures from the flow's nominal extraction scaled by 1.12, not from sign-off's own parasitics.
