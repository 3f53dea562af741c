Spare 02, the static IR drop of release 1.4
===========================================

Sign-off 08 gave release 1.4 a worst static VDD drop of 0.093% (1.115 mV at ``_35265_``, an
``sg13g2_inv_1`` at 2,353.07, 354.99 um), against 0.086% (1.030 mV) for release 1.3 at
``u_lane1.u_scale.low_product[9]$_DFF_P_`` (an ``sg13g2_sdfrbpq_1`` at 1,512.53, 143.15 um). The rise
comes from a single spare cell, ``spare_g132_nand2_0``, which draws 0.05 nW. Its VDD pin changes the
way the IR solver meshes the Metal1 rail, and the solver then puts a resistance of about 6 ohm in
series with that rail. The rail metal, the straps and the currents at both peaks are the same in both
releases.

Peaks and their rails
---------------------

``_35265_`` sits in ROW_92 (N) and takes VDD from the Metal1 followpin at y = 355.32 um, which it shares
with ROW_93 (FS). That rail segment is fed only at its ends, by the via stacks (Via1 to TopVia1) under the
TopMetal1 stripes at x = 2,323.72 and 2,399.32 um, 75.6 um apart. The instance is 29 um from the western
stripe. Spare group g132 fills the western part of the segment: ``spare_g132_nor2_0`` and
``spare_g132_nand2_0`` in ROW_92 and ``spare_g132_inv1_1`` in ROW_93, in the sites of four fill cells.

The 1.3 peak sits in ROW_36 (N) on the followpin at y = 143.64 um. This rail has no via stack at the
stripe at x = 1,492.12 um, so the whole rail west of x = 1,567.72 um is fed from that one stripe (52.5 uA
in both releases). Its drop falls smoothly from the west end, with no step of 30 uV or more between
neighbouring pins, and it is the same in both releases.

Cause
-----

Four reruns of the sign-off's VDD analysis on copies of the layouts separated layout from power. The
reruns of each release reproduced the sign-off voltage files byte for byte. The 1.4 layout with the 1.3
instance powers gave 1.115 mV, and the 1.3 layout with the 1.4 powers gave 1.030 mV, so the powers play
no part. Removing cells from copies then found the cell. Removing the 3,652 fill cells that 1.4 took
out of the 1.3 layout changed nothing, because the followpins carry the rails on their own. Removing all
4,002 spares from the 1.4 layout, the 23 cells of group g132, or only ``spare_g132_nand2_0`` brought the
worst drop back to 1.030 mV at the 1.3 peak. Removing ``spare_g132_nor2_0`` or ``spare_g132_inv1_1`` instead did
not.

The voltage files show the mechanism on the rail at y = 355.32 um. Between ``spare_g132_nand2_0``
(x = 2,339.52) and ``_35321_`` (x = 2,341.07) the drop steps by 177 uV in 1.4, against 6 uV in 1.3. That
stretch carries about 27 uA, so the step stands for about 6.6 ohm. The real 1.55 um of 0.44 um Metal1
followpin is 0.48 ohm. The solver's current file shows where the extra resistance is. In 1.3 the rail
current runs along nodes at y = 355.32. In 1.4 all 26.9 uA runs from (2,339.90, 355.32) through the
nodes (2,340.13, 354.58) and (2,340.16, 355.94) and back to the rail. The spare's right VDD finger
(x = 2,339.90 to 2,340.16, below the rail) and the left finger of ``_35286_`` (``sg13g2_o21ai_1``, FS,
x = 2,340.13 to 2,340.39, above the rail) overlap by 0.03 um across the rail. A Metal1 strip of 0.03 um
by 1.36 um is 0.135 x 1.36 / 0.03 = 6.1 ohm, which matches the step. With less current from the west,
the eastern stripe carries more of the load, and the peak of the segment moves to ``_35265_``.

The step is an effect of the solver's model, not a change in the metal. Adding a pin on top of a
continuous followpin can only add conductance. Steps of this kind exist throughout both layouts. With
a threshold of 50 uV within 2 um, there are 107 of them in 1.3 and 115 in 1.4. Of the ten found only in
1.4, four sit next to spare cells (groups g132, g78, g155 and g67, the largest 236 uV at g78), and the
rest lie between function cells. Finger overlaps under 0.1 um number 2,433 in 1.3 and 2,789 in
1.4, and most of them show no step. The exact condition that makes the solver cut the rail is
therefore not known.

=============================================  ===================  ===================  ====================
figure                                         1.3                  1.4                  1.4 without
                                                                                         spare_g132_nand2_0
=============================================  ===================  ===================  ====================
worst VDD drop (mV)                            1.030                1.115                1.030
at                                             low_product[9]       _35265_              low_product[9]
drop at low_product[9] (mV)                    1.030                1.030                1.030
drop at _35265_ (mV)                           1.019                1.115                1.017
power of low_product[9] / _35265_ (uW)         7.934 / 0.556        7.934 / 0.556        7.934 / 0.556
step at x = 2,339.52 .. 2,341.07 (uV)          6                    177                  5
rail current east of x = 2,323.72 (uA)         34.1                 28.2                 34.3
via stacks at x = 2,323.72 / 2,399.32 (uA)     49.0 / 50.0          46.4 / 53.6          49.2 / 49.9
power of the 4,002 spares, ties (uW)                                0.489, 0.060
instances with changed power, net change                            13,163, +14.1 uW
VDD solver resistors                           236,826              249,254              249,250
=============================================  ===================  ===================  ====================

The drops of the first two columns come from ``ir/VDD.voltage.csv`` of the sign-off folders
``tabby_pwu_lp`` and ``tabby_pwu_spare`` of Sign-off 08 (6f82ca9), which the reruns of the two layouts
reproduced. The third column is the rerun without ``spare_g132_nand2_0``. The reruns used OpenROAD's
static analysis (analyze_power_grid, 4 threads) on copies of the two final databases, with the grid
resistances, supply sources and instance powers read from the sign-off folders. The diagnostic scripts
stayed in a scratch folder and are not part of the repository, since they repeat the settings of
sign-off's own IR check; only this record is kept. The powers come from
``power/instances.tsv``, the rail and via currents from ``VDD.current.csv`` of each rerun, and the
resistor counts from the solver logs. The activity file of 1.4 holds every line of 1.3's unchanged, and
its 10,614 added lines are all spare nets. The 14.1 uW on common instances (largest +0.24 uW, at a clock
buffer) therefore comes from other inputs, presumably the parasitics of the 1,458 rerouted nets. It does
not reach either peak.

Not checked
-----------

The solver's source code was not read, so the rule by which it meshes overlapping pin shapes is inferred
from its outputs. No rerun moved a function cell or used another solver, so the drop without the
artifact rests on the removal of a single spare. VSS was not rerun. Its worst drop is 0.963 and 0.962 mV
in the two sign-off runs, at other instances. Nor was it checked whether the 1.3 figure is itself raised
by any of its 107 steps. The 1.3 peak rail shows none near the peak. The change in instance power was
not traced to the parasitics.
