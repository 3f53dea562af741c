Compact 02: the derivative through clock tree and routing
=========================================================

The trial of record (record Compact 01, commit 650cdd9) was taken through
the clock tree, global and detailed routing, the ECO stage and the final
stage with ``make compact-gds`` (8 threads, 62 s from synthesis to GDS), in
a clone of commit 5616455, whose build inputs equal those of 650cdd9.
Figures are the flow's, with extracted wires in the final stage, unless a
section names another run; sign-off's own figures of this layout are in
record Sign-off 10 and those of the released layout in record Sign-off 11.

Clock tree
----------

The derivative's trunk (``flow/compact_clock_tree.tcl``) ran at y = 429.0
um, with eight taps 242.8 um apart from x = 798.8 um, the strip at x =
758.0 um, and the two taps of the west column at (396.6, 271.4) um in the
Parker channel and (396.6, 753.9) um in the north-west zone. The 146 spare
flip-flops of the first layout, and the 165 of the layout below, were
sinks while the leaf trees were built and were tied low again afterwards
(see the last section).
Legalization after the tree moved no cell more than 12.3 um, and 26.5 um
after the repair.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - release 1.3 (final)
     - release 1.6 (final)
   * - register latency, mean (ns)
     - 2.530
     - 2.749
   * - register skew (ns)
     - 0.483
     - 0.296
   * - ring SRAMs ahead of the register mean (ns)
     - 0.21 to 0.32
     - 0.27 to 0.29
   * - weight and geometry SRAMs ahead of the register mean (ns)
     - 0.21 to 0.32
     - 0.68 to 0.91

The west column's SRAMs are clocked 0.68 to 0.91 ns before the register
mean, against the plan's lead of 0.30 ns. Their buffers join the west taps
ahead of the tap buffer, as every SRAM's does, and those taps have fewer
trunk buffers than the band's, so their registers took five delay buffers
each in the tap balancing, behind the tap buffer. The SRAM padding then
stopped at its limit of eight buffers (``u_weight_lo`` 2.006 ns,
``u_weight_hi`` 1.950 ns and ``u_geometry`` 2.128 ns against a target of
2.536 ns). The early clock gives the reads of these SRAMs more setup and
their inputs more hold, and costs setup at their inputs, which keep more
than 2 ns (margins below).

Routing and final figures
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (final, flow)
     - release 1.6 (final, flow)
   * - setup, slow / fast (ns)
     - +0.825 / +3.217
     - +0.862 / +3.136
   * - hold, slow / fast (ns)
     - +0.372 / +0.147
     - +0.320 / +0.138
   * - worst setup path
     - ring read, ``u_ring.even_hi_q``
     - ring read, ``u_ring.odd_hi_q``
   * - global route overflow after repair
     - 0
     - 2 gcell edges (Metal4), 0 after detailed routing
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - standard cells, area (with spares)
     - 38,422, 593,430 um2
     - 42,592, 640,198 um2

After the clock tree the worst slack was +0.860 ns with placement wires
(-0.311 ns before repair), and +0.859 ns after repair on the global
routes. The ECO stage added 984 hold buffers on extracted wires at 150
endpoints, with the low-power grade's hold margin of 0.09 ns, and rerouted
87 nets. The geometry reads, which set the worst slack of the trial, are no
longer among the 20 worst endpoints.

The first routed layout (146 spare groups, a working copy of commit
f7aa439 with the scoring fix of the spare plan but not yet its cover of
free rows) reached +0.793 ns and failed the spare check on one repair
buffer 147.1 um from every group, which led to the cover of free rows
(record Compact 01). At the routed margin of +0.862 ns, ``make spare-reach
SPARE_MARGIN=0.862`` gives a reach of 130 um for the slowest common fix, so
the plan's 120 um holds.

Power and the spare sinks
-------------------------

The clean run of record Sign-off 10 (commit a82ca39) measured this layout
at 67.799 mW on the workload, above the goal of 67.5 mW: clock network
12.94 mW against 11.93 mW in release 1.5, sequential 20.59, combinational
8.88 and macros 25.40 mW. The tree had 701 leaf drivers and 435 other tree
cells against 637 and 304 in 1.5, since the 165 spare flip-flops, spread
over the whole core, were sinks while the leaf trees were built. Two
builds of the final stages were then measured with sign-off's power check
alone (``--only power``): without the spare sinks, 67.375 mW, with +0.886
ns of setup at slow and +0.137 ns of hold at fast in the flow; without them
and without the delay buffers of the west column's SRAMs as well, 67.290
mW, but with those SRAMs clocked 1.74 ns ahead of the registers. The first
was taken (commit e387911), and the tree is built for the function's
registers alone, as in 1.4 and 1.5.

Scan port nets
--------------

Design review C8 asked for the length of the scan port nets. On the final
DEF of the released layout (record Sign-off 11, commit e387911), the
Manhattan distance from each ``scan_in`` pin to the first flip-flop of its
chain and from the last flip-flop to its ``scan_out`` pin is 196 to 2,071
um (chain 0 starts 2,071 um from ``scan_in[0]``, at
``u_outbuf.ready_q``). Each port has a buffer at its pin, and sign-off's
slack check, which times the scan ports in both modes, passed. The
figures come from a script run by hand on the DEF and the chain file, not
from a make target.

Open: the SRAM lead of the west column, as above, the power margin of
about 0.12 mW, and the hold buffers, which were not traced beyond their
count.
