Fix 01, the first layout of release 1.5
=======================================

The plan of the specification's section Release 1.5, extra rows, reviewed before any layout (findings X1
to X8), was built on the routed release 1.4 at commit f728a2b::

  make fix-gds THREADS=8

The ECO stage ``flow/fix_eco.tcl`` read the routed 1.4 database, found the ten claimed spares of group g72
free and in place in the spare map, checked the reach of every claimed pin between cell centres, released
the inputs from their ties and connected the 34 claimed pins and the two rewired pins. It then rerouted the
28 changed nets and no cell was added, moved or resized::

  fix: 34 spare pins of 10 spares, 2 function pins, 10 new nets
  fix: reach spare_g72_o21ai/Y on fix_status_error_d: nearest pin 103.9 um, driver none
  fix: reach spare_g72_nor2_1/A on u_packet.in_first: nearest pin 56.8 um, driver 315.7 um
  fix: 28 nets to route: ...
  fix: setup 0.828 ns, hold 0.147 ns, 0 router violations, 0 antenna violations
  fix: slow setup at u_packet.status_error$_DFF_P_/D, slack 3.338 ns
  fix: fast hold at spare_g72_sdfrbpq/SCD, slack 0.193 ns

The first run of the stage was also the layout of record: the routing found no violation and no antenna
fault, so none of the plan's remedies was needed. The flow's figures use the flow constraints, with
``scan_en`` free.

Loads of the changed nets
-------------------------

``16_fix_loads.rpt`` gives the slack at every input on the tapped nets before the change (61 pins) and on
the 28 changed nets after it (98 pins), with the clock arrival at each clock pin. Setup moved by -0.691 to
-0.002 ns and hold by 0.000 to +0.180 ns at the 61 pins that both lists hold. The largest setup loss is at
``u_packet.status_error`` ``D``, which now passes two spares (+4.029 to +3.338 ns). The six old sinks of the
claimed clock leaf ``clknet_leaf_2__00464_`` kept their arrival within 1 ps (2.605 to 2.606 ns at slow,
1.020 to 1.021 ns at fast) and their hold slack within 2 ps (worst +0.193 ns). The new register's clock pin
arrives at 2.606 and 1.020 ns, so its chain hops need no hold buffer.

Sign-off on the first layout
----------------------------

Two subsets ran first, each with an output folder of its own::

  signoff run signoff/tabby_pwu_fix.toml --only frozen --out build/so_fix_frozen
  signoff run signoff/tabby_pwu_fix.toml --only equiv,rtl --out build/so_fix_equiv

The first frozen run failed all nine layer items, Metal1 to Metal5 and Via1 to Via4, each with the new
wires and vias. Sign-off's ``layers`` list names the layers that must not change, not the ones that may.
The configuration now freezes the supply layers above Metal5 (TopVia1, TopMetal1, TopVia2 and TopMetal2)
next to ``base_layers``, so that only Metal1 to Metal5 and Via1 to Via4 can change, and the check passed
with 0 changes in every kept item. It counted 30 rerouted nets: the 28 changed nets and two neighbours,
``_27369_`` and ``_27379_``, that the router moved. The goal caps ``nets_rerouted`` at 30 (finding X1).

The equiv check passed in 115 s (6 of 6 items), comparing the routed netlist with the resynthesized patch
with ``scan_en`` at 0, although the new register is named ``spare_g72_sdfrbpq`` in the layout and
``u_packet.after_view`` in the synthesized netlist (finding X7).

==============================  ======================  ======================
figure, flow, extracted         1.4 (16_spare)          1.5, first layout
==============================  ======================  ======================
setup, slow                     +0.828 ns               +0.828 ns
hold, fast                      +0.147 ns               +0.147 ns
cells added, moved, resized                             0, 0, 0
nets rerouted (frozen check)                            30
router, antenna violations      0, 0                    0, 0
==============================  ======================  ======================

Whole sign-off with --record
----------------------------

The whole configuration then ran on the same layout, with ``--record`` to write the figures of
``tabby_pwu_fix`` into ``runs/signoff.csv``::

  signoff run signoff/tabby_pwu_fix.toml -j 8 --record

Every check passed but ``power``, ``ir`` and, through them, ``goals``. Those two stopped at once: the
bench's runs of 1.5 carried ``+cases=build/fix/tests/cases``, so the workload run was named
``test=workload,cases=cases``, and ``power.workload = "test=workload"`` of 1.4's table matched no run.
The workload vectors of the patched model are byte-equal to the committed ones, so the workload run now
reads ``tests/cases`` as in 1.4, and the 1.5 vector rule fails unless both workload files are equal. The
``[power]`` table stays that of 1.4. A second run renewed the figures of the checks that had not run::

  signoff run signoff/tabby_pwu_fix.toml -j 8 --only bench,power,ir,goals --record --out build/so_fix_power

It passed ``bench``, ``power`` (66.56 mW) and ``ir`` (0.093%, 1.115 mV); ``goals`` failed only on the
figures that such a subset does not measure. The whole run of record Sign-off 09 repeats every check.

========================================  ======================  ======================
figure, sign-off                          1.4 (Sign-off 08)       1.5, these two runs
========================================  ======================  ======================
setup, func, worst corner                 +0.839 ns               +0.839 ns
hold, func, worst corner                  +0.120 ns               +0.120 ns
power on the workload                     66.55 mW                66.56 mW
static IR drop                            0.093%                  0.093%
synthesized cells                         31,328                  31,688 (resynthesized)
timed endpoints                           17,394                  17,398
signal wire length                        1,672,032 um            1,672,869 um
DRC violations                            0                       0
========================================  ======================  ======================

The claims tried
----------------

``make fix-spare-trial`` (added at commit e759502, run on this layout) measures every claimed spare on the
routed layout: the growth of its input and
output nets against 1.4, and the slow delay of the spare with its wires on its slowest path. The figure
next to it comes from the reach calculation's model of the spare arc and the two legs, with the same
capacitance scale and derate.

=====================  =================  ==============  ===========  ============
spare                  input leg          output leg      measured     predicted
=====================  =================  ==============  ===========  ============
``a21oi``              55.9 um            15.3 um         0.190 ns     0.232 ns
``a22oi``              24.0 um            32.2 um         0.170 ns     0.219 ns
``inv1_0``             92.2 um            23.2 um         0.150 ns     0.165 ns
``inv1_1``             81.2 um            24.0 um         0.131 ns     0.120 ns
``nand2_0``            4.3 um             10.8 um         0.125 ns     0.141 ns
``nand2_1``            7.1 um             13.2 um         0.173 ns     0.117 ns
``nor2_0``             36.8 um            4.3 um          0.186 ns     0.148 ns
``nor2_1``             69.0 um            7.4 um          0.191 ns     0.150 ns
``o21ai``              23.2 um            110.7 um        0.168 ns     0.412 ns
``sdfrbpq``            2.0 um (clock)     29.8 um         0.385 ns     0.345 ns
=====================  =================  ==============  ===========  ============

The longest leg, 110.7 um from the o21ai to ``status_error``, costs 0.17 ns where the model gives 0.41 ns:
the model takes the worst arc at every step and a slow input slope, so it is conservative for long legs.
For short legs it can read up to 0.056 ns low, since the measured figure also holds the input wire and the
arc of the actual, not the worst, input. The 120 um reach therefore holds on this fix, which used no
weak driver; a fix driven by ``sg13g2_nor3_1``, ``sg13g2_nor4_1`` or ``sg13g2_a221oi_1`` was not tried.

After the claims, group g72 is no longer complete, and 335 function cells lie beyond 120 um of every
complete group (the farthest 175.5 um), as ``make fix-spare-check`` reports. The spare map now names each
group's leaf clock gate and whether a leaf with room lies within reach of it: that holds for 141 of the 174
groups, so a fix that needs a flip-flop in the other 33 must take a spare from a nearer group or share a
leaf.

Not checked here: the whole sign-off (record Sign-off 09), shift timing beyond sign-off's shift mode, and
the weak drivers above.
