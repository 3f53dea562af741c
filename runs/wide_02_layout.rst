Wide 02: the first layout and sign-off of the wide derivative
=============================================================

The layout of record Wide 01 went on from the clock tree stage (commit
2ed1295) through global routing, detailed routing, the ECO stage and the
final views with ``make wide-gds``, in ``build/wide`` with 4 threads. Every
stage after placement took under 30 s. No stage script was copied: the
derivative runs the floorplan, pin, grid, placement, stitch, routing, ECO
and final scripts of releases 1.0 to 1.5 and the detailed placement and
clock tree scripts of 1.6 and 1.7, with the wide grade's settings.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at slow (ns)
     - hold (ns)
     - hold buffers
     - other
   * - clock tree
     - +0.576
     - +0.110
     - 115 (28 cells resized)
     - ring reads +0.589, ``advance`` +1.246
   * - global route
     - +0.604
     - +0.019 before repair, +0.110 after
     - 66
     - no overflow
   * - detailed route
     - +0.575
     - +0.063
     -
     - 0 router and 0 antenna violations
   * - ECO
     - +0.575
     - +0.111
     - 57 (88 nets rerouted)
     - 0 router and 0 antenna violations

The final layout holds 238 hold buffers (1.5: 1,597), since every repair
runs without padding as in 1.7. The flow's clock report of the final layout
gives a worst clock pin slew of 0.146 ns over the corners, at
``u_parker.u_parker_gate.u_cell_tap0`` (0.210 ns at the clock tree stage,
before routing).

First sign-off run
------------------

``signoff run signoff/tabby_pwu_wide.toml -j 4`` on that layout took
1,641 s, with a peak of 11.01 GiB for the run and its children
(``scripts/peak_memory.py``) while the own checks ran beside it, and at
least 35.57 GiB left free. It passed 27 checks and failed four:

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - frozen
     - Sign-off reads the start DEF with the configuration's macros, and
       the routed 1.5 DEF names the 1.5 masters, so it could not be read.
       A view of the die and pins alone then failed the ports item, which
       needs the start's cells.
     - ``scripts/def_ports.py`` writes the 1.5 DEF without its seven
       macros and its nets (ceddf8b, 8caa431). Frozen then passed 2 of 2.
   * - power, ir
     - ``[power] workload`` named plusargs that matched no run; the run's
       name is ``test=wide_workload,cases=cases``.
     - the configuration names the run (8caa431). Power passed at
       74.445 mW and IR at 0.088%.
   * - record
     - no rows for ``tabby_pwu_wide`` in ``runs/signoff.csv``
     - ``--record``, below

Then ``signoff run signoff/tabby_pwu_wide.toml --record -j 4`` at 8caa431
on the same layout gave SIGNOFF PASS with 30 checks (rebuilt, levels and
faults not applicable) and wrote the 18 rows, committed at 282092e. It ran
beside a CI run on a clean clone and took about 38 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (record Sign-off 14, whose DEF equals Sign-off 09's)
     - release 1.8
   * - setup at slow / typical / fast, func (ns)
     - +0.839 / +2.658 / +3.218
     - +0.583 / +2.570 / +3.176
   * - hold at slow / typical / fast, func (ns)
     - +0.387 / +0.244 / +0.120
     - +0.237 / +0.170 / +0.062
   * - shift mode, setup at slow and hold at fast (ns)
     - +18.14, +0.120
     - +17.93, +0.062
   * - power, typical (mW)
     - 66.56: clock 11.93, registers 20.64, logic 8.61, macros 25.38
     - 74.445: clock 12.43, registers 20.55, logic 8.09, macros 33.38
   * - static drop
     - 0.093% (1.115 mV)
     - 0.088% (1.058 mV)
   * - clock latency, skew, port skew at slow (ns)
     - 2.526, 0.479, 0.092
     - 3.023, 0.358, 0.139
   * - cells synthesized, placed; cell area (um2)
     - 31,688, 42,424; 638,892
     - 31,747, 44,457; 666,132
   * - spares
     - 174 groups of 1.4
     - 293 groups, 6,739 cells, 76,553 um2
   * - utilization at the start of global placement
     - 51.82%
     - 51.87%
   * - wire length (um), vias
     - 1,672,869, 276,110
     - 1,819,757, 283,552
   * - DRC, router, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - bench: samples a cycle, view cycles
     - 3.9677, 16,784 (512 x 128)
     - 3.9684, 33,552 (1,024 x 128)
   * - coverage, mutants
     - 99.77% lines, 99.76% branches; 29 of 30, 20 of 20
     - 99.77% lines, 99.76% branches; 29 of 30, 20 of 20

The one surviving mutant is the geometry table's ``A_REN`` stuck at 1, the
same change as mutant 12 of every release, which no port can show
(testbench guide, Known survivors). Hold at fast, +0.062 ns, lies inside
the plan's estimate of +0.02 to +0.07 ns.

Own checks and views
--------------------

``make wide-checks`` passed on the layout: the floorplan check (51.87%,
the outline, the seven macros flush and facing the band, keep-outs, pin
sides and order, eight chains of 510 and 509 flip-flops, TopMetal2 free),
the shift through every chain of the final and the placed database, the
four-state check of the RTL and the final netlist, the proofs of the
synthesized and placed netlists against the wide RTL, the spare check (293
complete groups, farthest function cell 114.1 um) and the comparison with
1.5 (13 streams equal). ``make wide-negatives`` saw every check fail on its
broken input, and ``wide-ports-broken`` the ports view fail on a DEF
without pins. ``make views-wide`` built and read back every view and found
the timing models within 2, 1 and 1 ps of flat timing at slow, typical and
fast. The spare map names a clock leaf with room within reach for 181 of
the 293 groups; the rest stand in the free rows of the east zone and the
bands, where no leaf runs.

Not run
-------

The density rules, as in every release. ``make endpoint-slacks`` on this
layout and the side-by-side table of 1.5 and 1.8 come from record Sign-off
15, whose build gave the same DEF. The equivalence tool's retry on the
routed netlist is in the tool notes and ended undecided.
