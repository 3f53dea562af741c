Views 02: hand-off views of release 1.1
=======================================

Run
---

``make views THREADS=8`` ran in the clean clone of commit 2799424 right after the sign-off of record
Sign-off 05, on the 1.1 layout in ``build/eco/final``. It wrote every view into ``build/views``, each
timing view and its parasitics in a session that had only its corner loaded, and each mode's constraints
in a session of its own, then read every view back and compared the slow model with flat timing.
``make views-1.0`` then wrote the views of the 1.0 layout into ``build/views_1_0`` in the same way, and
``make views-lef-compare`` compared the two abstracts. None of the built files is committed.

===================================  ==========================================================
View                                 Read back
===================================  ==========================================================
``tabby_pwu.gds``                    equal to the final merged GDS of 1.1
``tabby_pwu.lef``                    3,432.24 x 858.06 um, 158 signal pins, supply pins on
                                     TopMetal1 (45 and 46 shapes), Metal1 to Metal5 and TopMetal1
                                     blocked, TopMetal2 free; equal byte for byte to the 1.0
                                     abstract
``tabby_pwu.v``                      158 ports, 37,676 instances, 7 SRAMs, no fill cells
``tabby_pwu_{slow,typ,fast}.lib``    158 signal pins and 318 arc sets each, no port without an arc
``tabby_pwu_{slow,typ,fast}.spef``   no loaded net unannotated
``tabby_pwu_func.sdc``               one clock of 8.333 ns, ``scan_en`` at 0, no budget missing
``tabby_pwu_shift.sdc``              one clock of 40 ns, ``scan_en`` at 1, no budget missing
``north.order``, ``south.order``     69 and 68 pins, all on the abstract
===================================  ==========================================================

The netlist has 12 instances fewer than that of 1.0 (37,688): 8 registers and 4 gates are gone, and the
4 inverters replace 4 gates in place. The smallest entry of the clock-to-output table of
``m_axis_tvalid`` is 3.428 ns in the slow model, 2.090 ns in the typical one and 1.346 ns in the fast
one, as in 1.0.

Models of 1.0 and 1.1
---------------------

Every number of the three timing models was compared between the releases, line by line, with a short
Python comparison run once on the clean clone's ``build/views`` and ``build/views_1_0``. It is not part
of ``make views`` and is not committed. The files have the same lines, and every arc of 1.1 lies within 6.0 ps of 1.0 at the slow corner, 3.2 ps at the
typical corner and 1.7 ps at the fast corner. The largest change at each corner is in the setup arc of
``s_axis_tdata[11]``. Its input register ``u_packet.in_data[11]`` is one of the 17 flip-flops that the
ECO moved to another chain, so its output net was routed again.

Model against flat timing
-------------------------

``make views-compare`` timed the same 15 ports as record views_01, flat and through the slow model,
under the same settings. The largest difference over the 30 compared figures was 2 ps::

    views_compare: both sides ran with the same settings in force
    views_compare: largest difference 0.002 ns over 30 figures

The table, now one row for each port and figure, is in the Tabby-PWU integration notes, section Model
against flat timing. Against views_01, three rows changed by 1 ps: the model's setup of
``s_axis_tvalid``, and both sides of the setup of ``scan_en`` and of the clock to output of
``s_axis_tready``.

What was not checked: as in views_01, the comparison covers only the slow corner and 15 of the 158
ports, and it takes the flat figures from the flow's nominal extraction scaled by 1.12, not from
sign-off's own parasitics.
