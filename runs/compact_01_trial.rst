Compact 01: trials of the derivative at global placement
========================================================

The arrangement of release 1.6 (specification, section Release 1.6, compact
derivative) was judged at global placement with ``make compact-trial``:
global placement, scan stitching, the spare groups and legalization, then a
global route of the placed cells (``flow/compact_trial.tcl``), the path
classes with ideal clocks and placement wires (``flow/margins.tcl`` with
``MARGINS_IDEAL_CLOCK=1``), the congestion map (``scripts/congestion_map.py``),
the density of each zone (``scripts/compact_zones.py``) and the picture. The
derates, the uncertainty, the scan flip-flops and the clock gates are in.
For reference, the same trial script on the placed layout of release 1.3
(record Sign-off 09) gives a worst slack of +0.658 ns on the global routes
and no overflow.

Trial 1, the plan as reviewed (commit f7aa439)
----------------------------------------------

The die, rows and macros came out as planned, at 64.78% utilization. The
global route left one track of overflow on one Metal4 gcell edge. The worst
slack was +0.212 ns at placement and +0.278 ns on the global routes, on the
geometry table's reads into ``u_parker.fall_reciprocal`` and
``rise_reciprocal``; every other path kept +0.74 ns or more. The cause was
plain in the placement: only 9.2% of the area of the Parker unit's 355
named cells stood in its channel, and their median lay at (417, 722) um in
the north-west zone, above ``u_weight_hi``. The geometry read class fell
from +0.877 ns in 1.3 to +0.212 ns.

Trials 2 to 5, a placement region for the Parker unit
-----------------------------------------------------

A region of the floorplan held the Parker unit in its channel. Trial 2 put
the unit's registers and the first weight registers of lanes 0 and 1 into
the Parker channel and those of lanes 2 and 3 into the north-west zone.
Global placement keeps every other cell out of a region, so the logic
between the registers was pushed out, the north-west zone fell to 2.8%
density, and the global route overflowed on 18,896 gcell edges with a worst
slack of -1.154 ns. Trials 3 and 4 gave the region the logic whose outputs
reach only the unit's registers (3,984 cells) and then also the 429 tie
cells of the two macros that face the channel. The unit stayed in its
channel (100%), but the buffers that timing-driven placement adds are not
members and were moved up to 580 um at legalization, the scan enable tree
lost 2.2 ns, and the route overflowed on 492 edges (worst -3.474 ns).
Trial 5 made the region a suggestion instead of a fence, with the same
result. These trials ran on working copies of the floorplan script, and the
region was dropped.

Trial 3 also showed two faults of the spare plan, both fixed before the
layout of record: a box that reached one last cell scored below the plan's
threshold once its density was subtracted, and the plan held a box to the
free sites of an unlegalized placement. The first routed layout then showed
a third: a repair buffer placed after the plan stood 147.1 um from every
group, so the plan now covers every bin of free rows, not only those that
held cells (commit 650cdd9).

Trial of record (commit 650cdd9)
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 layout
     - release 1.6 trial
   * - utilization at the start of global placement
     - 51.70%
     - 64.78%
   * - worst setup slack, placement, ideal clock (ns)
     -
     - +0.212 (geometry read)
   * - worst setup slack on the global routes (ns)
     - +0.658
     - +0.271
   * - global route overflow
     - 0
     - 0 (tightest gcell 90% full)
   * - ring read, weight read, geometry read at placement (ns)
     - +0.821, +1.750, +0.877
     - +0.743, +0.673, +0.212
   * - advance to enables, input ports, scan enable at placement (ns)
     - +2.264, +1.258, +1.008
     - +2.302, +1.474, +0.610
   * - spare groups, cells, area
     -
     - 165, 3,795, 43,110 um2
   * - largest move at legalization (cells that started on free sites)
     -
     - 11.9 um (mean 2.18 um)

The trial of record ran in a clone of commit 5616455, whose build inputs
equal those of 650cdd9. The zones held 44.0% (Parker channel), 40.4% (north-west zone), 46.6%
(centre band), 45.7% and 49.3% (centre channel south and north) of their
free rows. The congestion map (``doc/images/tabby_pwu_trial_1_6_congestion.png``,
wire use over usable tracks in tiles of 10 um, fullest layer) shows a 99th
percentile of 0.85 on Metal2 and 0.91 on Metal3, against 0.78 and 0.86 on
the routed 1.3 layout. The east end of the Parker channel, which finding
C2 asked to watch, was judged by the router's overflow there (none) and by
the map; its track use was not written out as a figure of its own. The
zone script fails when a zone passes its limit, as it did with the limit
set to 30% on this placement. The placed picture is
``doc/images/tabby_pwu_trial_1_6_placed.png``.

The trial missed the plan's bar of +0.5 ns at placement on one class, the
geometry reads, whose cause (the Parker unit placed above the weight
buffers) the regions could not remove without breaking the rest. The
layout was therefore taken through the clock tree, whose timing repair
sizes these paths, and record Compact 02 gives the result. Not tried: a
compact-specific global placement with a higher timing weight, and a
register stage on the geometry read, which would change the RTL.
