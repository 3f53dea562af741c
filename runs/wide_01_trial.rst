Wide 01: trial of the wide derivative at global placement
=========================================================

The arrangement of release 1.8 (specification, section Release 1.8, wide
derivative) was judged at global placement with ``make wide-trial`` at
commit e3677ac, after the design review of the plan (design review, Review
of the wide derivative): synthesis, scan replacement, the floorplan, pins
and grid, global placement, scan stitching, the spare groups and
legalization, then a global route of the placed cells
(``flow/compact_trial.tcl`` with ``TRIAL_LEADS=1``, which times each SRAM
with its lead of 0.80 ns as a negative ideal latency), the congestion map
(``scripts/congestion_map.py``) and the picture. The derates, the
uncertainty, the scan flip-flops and the clock gates are in. Every stage ran
with 4 threads, and the whole trial took 41 s.

Placement
---------

The die, rows and macros came out as planned, at 51.87% utilization by the
releases' measure (563,518 um2 of cells and 1,498,152 um2 of macros in a
core of 3,974,492 um2). The spare plan placed 293 groups of 6,739 cells and
76,553 um2 (cap 320), with the farthest function cell 113.7 um from its
group. Legalization moved the function cells 2.14 um on average and 255 of
36,066 by more than 10 um, at most 49.7 um for a cell that started on a
free site.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - criterion
   * - worst setup at slow, ideal clocks without leads (place_summary)
     - -0.047 ns
     - within 5% of the period (-0.42 ns)
   * - worst setup at slow, global routes, leads of 0.80 ns
     - +0.620 ns (``u_packet.tilt_ok_q``, the tilt check)
     -
   * - ring reads, global routes, leads of 0.80 ns
     - +0.753 ns or more
     - judged at the clock tree stage instead (design review D2)
   * - lane rsqrt products, Parker reciprocal products
     - +0.691, +0.754 ns
     -
   * - global route overflow
     - 0 after three extra passes, tightest tile 88% at (2,405, 576) um
     - none
   * - congestion map, share of guides over the tile capacity
     - Metal2 p99 0.754, Metal3 p99 0.816, Metal4 p99 0.555, Metal5 p99
       0.647
     -

The worst path without leads is a ring read, since the SRAMs then share the
registers' ideal clock; with the leads the tilt check's product leads the
list. No overflow remains, and the busiest tiles lie in the centre channel
beside the ring rows, where the resampler's ring read addresses and the
lanes' operands cross the band. The layout went on to the clock tree.

Clock tree stage
----------------

At e3677ac the clock tree stage stopped: the layout tool has no
``all_fanout``, which the new search for each SRAM's capture registers
called. Commit 2ed1295 follows the read data through buffers and inverters
in the layout database instead, and the stage then ran in 28 s. Counted
from the earliest capture register, the hi ring macros joined their tap
output and the others one to two delay buffers later.

.. list-table::
   :header-rows: 1

   * - figure, placement wires, slow
     - clock tree stage
   * - register arrival, mean (range)
     - 3.069 ns (2.832 to 3.159), skew 0.327 ns
   * - SRAM clocks against the register mean
     - 0.81 to 0.85 ns (lo ring, weight buffers, geometry table), 1.065 ns
       (hi ring)
   * - worst ring read (``10_clock_tree_ring_read.rpt``)
     - +0.589 ns, against the plan's +0.44 ns or more
   * - ``advance`` to the 74 clock gate and SRAM enables
     - +1.246 ns or more
   * - worst setup, hold after repair
     - +0.576 ns, +0.110 ns (115 hold buffers, 28 cells resized)

The hi ring stands 1.065 ns ahead of the register mean because its capture
registers clock 0.24 to 0.33 ns early on tap 5, so its reads keep the same
lead from their own registers as the others (design review D2). Record Wide
02 takes the layout on through routing.

Not run
-------

The trial and the clock tree stage time the layout on placement wires with
the flow's corners, so their slacks are estimates for the routed layout.
The zone densities of the plan's table were not measured, and no
placement region or trial of another arrangement was tried.
