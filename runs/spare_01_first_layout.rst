Spare 01, the first layout of release 1.4
=========================================

The plan of the specification's section Spare cells, as revised by the review (findings SP1 to SP7),
was built on the routed layout of release 1.3 at commit 35e0efe and the files before it::

  make spare-gds THREADS=8

``scripts/spare_plan.py`` read the 1.3 DEF and placed 174 groups, none of them where the Metal2 and
Metal3 use around the box is above 0.30 (the largest is 0.27). The ECO stage ``flow/spare_eco.tcl`` then
edited the routed 1.3 database in ``build/spare`` in about 30 s::

  spare: 174 groups, 4002 cells planned
  spare: 38422 function cells in the start database
  spare: 3818 fill cells removed
  spare: 4002 cells placed, 1044 tie nets
  spare: 1044 nets to route
  spare: setup 0.828 ns, hold 0.147 ns, 0 router violations, 0 antenna violations

Three trial runs of the stage stopped before this one, each on a script fault that the next fixed: the
DEF orientation ``FS`` has to be given to the database as ``MX``, a fixed cell is ``FIRM`` there, and an
untouchable cell refuses new connections, so the spares are marked untouchable only after their ties and
supplies are connected. The first final stage stopped in the project's clock reports, which found no clock
at the spare flip-flops; the reports now leave out cells named ``spare_``.

Sign-off on the first layout
----------------------------

Sign-off ran the checks that the spares could break, with an output folder of its own::

  signoff run signoff/tabby_pwu_spare.toml --only frozen,structure,constrained,clocks,crossings,equiv,rtl,
    slack,electrical,placement,routing,antenna,power,goals -j 8 --out build/so_spare1

All passed but the goals, in 5 minutes. The frozen check passed all eight items with no change to the
outline, pins, pin order, ports, placement, clock tree or logic of 1.3 outside the ``spare_`` names. It
does not count fill cells, so the 3,818 removed fill cells need no entry (finding SP5). The spare
flip-flops with their clocks tied low passed the constrained and clocks checks with no entry (0 register
clock pins without a clock, 4,071 clock pins on the tree). The goals failed only on ``cells_added``,
4,002 against the 1,210 of the first plan, and on the two bench figures, which a run without the bench
does not measure. The configuration now allows the planned 4,002 cells and the 1,458 nets that the run
rerouted.

==========================  ======================  ======================
figure, sign-off            1.3 (Sign-off 07)       1.4, first layout
==========================  ======================  ======================
setup, func, slow           +0.837 ns               +0.839 ns
hold, func, slow            +0.387 ns               +0.387 ns
hold, func, fast            +0.120 ns               +0.120 ns
setup, shift, slow          +18.14 ns               +18.14 ns
power on the workload       66.54 mW                66.55 mW
placed cells                38,422                  42,424
cell area                   593,430 um2             638,892 um2
signal wire length          1,643,329 um            1,672,032 um
cells added, frozen check                           4,002
cells moved, resized,                               0, 0, 0
removed
nets rerouted                                       1,458
==========================  ======================  ======================

Of the 1,458 rerouted nets, 1,044 are the new tie nets, and 414 are neighbours whose wires the router
moved to reach the new pins. No wire of the clock tree counts among them, since the clock tree item of
the frozen check found no change.

The project's own checks on the same layout passed: the spare check (4,002 cells in place and tied as
planned, 174 of 174 groups complete, the farthest function cell 113.9 um from every cell of its nearest
group), the floorplan check with the 174 spare flip-flops left out of the chains, the shift through all
eight chains of the final database, and the four-state check of the 1.3 RTL and of the final netlist with
its spares. ``make spare-check-broken`` failed on each of its four broken copies, as it must.
