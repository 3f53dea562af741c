Tabby-PWU integration notes
===========================

Tabby-PWU is hardened flat as the block ``tabby_pwu``, 3,432.24 x 858.06 um,
with seven SRAM macros inside. It sits in the channel between the
detector-correction block to the north and the ramp-filter block to the south.
These notes are for you if you place the block at the top level or drive one of
its edges. The function and the port behaviour are in the Tabby-PWU
specification and the Tabby-PWU interface document.

Views
-----

You receive the views below. Every file is written from the final routed
layout of release 1.1 by ``make views`` into ``build/views``, and none of them
is kept in the repository except the pin order files. ``make views-1.0``
writes the views of release 1.0 into ``build/views_1_0`` in the same way, and
the targets of the section Rebuilding the views those of the later releases.
Release 1.4 adds the spare map ``tabby_pwu.spares`` (section Release 1.4,
spare cells).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``tabby_pwu.gds``
     - merged GDS of the final layout with the cells and SRAMs drawn in, top
       cell ``tabby_pwu``
   * - abstract
     - ``tabby_pwu.lef``
     - class ``BLOCK`` macro with 158 signal pins and antenna data, the supply
       pins ``VDD`` and ``VSS``, and Metal1 to Metal5 and TopMetal1 blocked over
       the whole block
   * - timing models
     - ``tabby_pwu_slow.lib``, ``tabby_pwu_typ.lib``, ``tabby_pwu_fast.lib``
     - one cell ``tabby_pwu`` each, in libraries ``tabby_pwu_slow`` (1.08 V,
       125 C), ``tabby_pwu_typ`` (1.20 V, 25 C) and ``tabby_pwu_fast`` (1.32 V,
       -40 C)
   * - netlist
     - ``tabby_pwu.v``
     - final netlist without fill cells and without supply connections
   * - parasitics
     - ``tabby_pwu_slow.spef``, ``tabby_pwu_typ.spef``, ``tabby_pwu_fast.spef``
     - extracted wires of the final layout, flat from ``tabby_pwu``
   * - constraints
     - ``tabby_pwu_func.sdc``, ``tabby_pwu_shift.sdc``
     - the functional mode (8.333 ns, ``scan_en`` held at 0) and the scan
       shift mode (40 ns, ``scan_en`` free), each as the top reads it, with
       the clock on the ``clk`` pin
   * - pin orders
     - ``north.order``, ``south.order``
     - the sample pins of each long edge from west to east with their centres
   * - scan chains
     - ``tabby_pwu.chains``
     - the eight scan chains in shift order, with their ports, shift clock
       and scan enable (generated text, section Scan chains)

Each timing model is written in a session that has only its own corner loaded.
The models are written from the block's constraints without their
``set_driving_cell`` lines, so no driver of the block's choosing is counted in
their arcs. Your own drivers and loads set the slews. ``scan_en`` is left free,
so each model holds the arcs of both modes. Select the mode as the constraint
views do, with ``scan_en`` held at 0 by case analysis in your functional mode
and left free in your shift mode, so that its arcs are timed at the shift
clock. The models' clock-to-output arcs carry no derate, and their setup and
hold arcs carry no clock uncertainty, so the derates and uncertainty that you
set at the top apply once.

The parasitics are extracted with the routing flow's nominal rules. The slow
file scales every capacitance by 1.12 and the fast file by 0.88 through its
``C_UNIT`` line, to match the maximum and minimum RC at which the block is
signed off. To time the chip flat, read ``tabby_pwu.v`` with your netlist and
read each corner's file with ``read_spef -path`` and the block's instance name.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` also times a few ports of each interface twice at the slow
corner: once flat, on the block's netlist with the slow parasitics, and once
through the slow model inside a wrapper. Both runs read the same constraints
with every compared port's delay set to 0 against ``clk``, with the clock
propagated, 5% derates and the block's uncertainty. For an input, setup is the
time that the pin needs before the edge at the ``clk`` pin, and hold the time
that it must stay stable after that edge. For an output, the figures are the
latest and earliest arrival after the edge at the ``clk`` pin. A negative setup
means that the pin may change after the ``clk`` edge, because the block's own
clock tree delays the capturing register. The flat side's breakdown of each
figure, from input to register, clock latency and setup time, stays in
``build/views/compare/flat.tsv``.

The table below is the output of ``make views-compare``
(``build/views/compare/compare.rst``) on the layout of release 1.1, from record
views_02.

====================  ===================  =======  ========  ===============
port                  figure               flat ns  model ns  model - flat ns
====================  ===================  =======  ========  ===============
``s_axis_tvalid``     setup                  0.203     0.205           +0.002
``s_axis_tvalid``     hold                   1.805     1.805           +0.000
``s_axis_tdata[0]``   setup                 -1.134    -1.134           +0.000
``s_axis_tdata[0]``   hold                   2.091     2.091           +0.000
``s_axis_tdata[63]``  setup                 -0.968    -0.968           +0.000
``s_axis_tdata[63]``  hold                   2.018     2.018           +0.000
``s_axis_tuser[1]``   setup                 -1.006    -1.006           +0.000
``s_axis_tuser[1]``   hold                   1.998     1.998           +0.000
``m_axis_tready``     setup                  0.042     0.042           +0.000
``m_axis_tready``     hold                   2.146     2.146           +0.000
``rst_n``             setup                 -1.315    -1.315           +0.000
``rst_n``             hold                   2.061     2.061           +0.000
``scan_en``           setup                  1.040     1.040           +0.000
``scan_en``           hold                   1.996     1.996           +0.000
``scan_in[0]``        setup                 -1.433    -1.433           +0.000
``scan_in[0]``        hold                   2.141     2.141           +0.000
``s_axis_tready``     clock_to_output        3.830     3.830           +0.000
``s_axis_tready``     clock_to_output_min    3.388     3.388           +0.000
``m_axis_tvalid``     clock_to_output        3.651     3.651           +0.000
``m_axis_tvalid``     clock_to_output_min    3.246     3.246           +0.000
``m_axis_tdata[0]``   clock_to_output        3.386     3.388           +0.002
``m_axis_tdata[0]``   clock_to_output_min    3.043     3.043           +0.000
``m_axis_tdata[63]``  clock_to_output        3.444     3.446           +0.002
``m_axis_tdata[63]``  clock_to_output_min    3.095     3.094           -0.001
``status_busy``       clock_to_output        4.115     4.117           +0.002
``status_busy``       clock_to_output_min    3.633     3.633           +0.000
``status_error``      clock_to_output        4.216     4.219           +0.002
``status_error``      clock_to_output_min    3.715     3.715           +0.000
``scan_out[0]``       clock_to_output        3.390     3.392           +0.002
``scan_out[0]``       clock_to_output_min    3.043     3.042           -0.001
====================  ===================  =======  ========  ===============

The model agrees with flat timing within 2 ps on each of the 30 compared
figures. Release 1.0 agreed within 3 ps (record views_01).

Outline, pins and layers
------------------------

The block's outline is 3,432.24 x 858.06 um (2,945,068 um2). Its rows stop
4.44 um inside the east and west edges and 3.78 um inside the north and south
edges. The outline is frozen with the RTL.

The sample streams cross the two long edges in the centre channel between the
SRAM stacks. Each edge carries its bits in rising order from west to east,
about 3.84 um apart on Metal4. The order files give the exact centres, so the
neighbour can place its own pins opposite them.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, west to east
     - order file
   * - north
     - Metal4
     - ``s_axis_tdata[0]`` to ``[63]``, ``s_axis_tuser[0]`` and ``[1]``,
       ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready`` (69 pins, x from
       1,580.16 to 1,851.84 um)
     - ``north.order``
   * - south
     - Metal4
     - ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tuser[0]``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready`` (68 pins, x from 1,582.08 to
       1,849.92 um)
     - ``south.order``
   * - west
     - Metal3
     - from the south, ``scan_in[i]`` and ``scan_out[i]`` for chains 0 to 3,
       ``status_busy``, ``status_error``, ``scan_en``, ``rst_n``, ``clk``, then
       chains 4 to 7 (21 pins, y from 242.76 to 615.30 um)
     - none

The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use inside the block
     - left to the top
   * - Metal1
     - cell pins and supply rails
     - nothing over the block
   * - Metal2 to Metal5
     - signal routing, with Metal5 supply straps over the SRAMs
     - nothing over the block
   * - TopMetal1
     - supply straps, which are the supply pins
     - vias onto the straps only
   * - TopMetal2
     - nothing
     - all of it, including your supply grid over the block

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline, so
your router reaches the signal pins only from outside the block, and your
placement must keep out of the outline. Leave a routing channel along the
north and south edges opposite the sample pins, which span about 272 um of
each edge at a pitch of 3.84 um.

Supply
------

The block's supply pins are its TopMetal1 straps. They run north to south over
the whole height, 2.2 um wide, with ``VDD`` and ``VSS`` alternating every
37.8 um (45 ``VDD`` and 46 ``VSS`` straps). Connect them from TopMetal2 with
vias down to TopMetal1. The SRAMs' array supply is joined to ``VDD`` inside the
block.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power on the sustained workload, typical corner
     - 72.2 mW (60.2 mA at 1.20 V), of which 25.4 mW in the SRAMs and
       14.6 mW in the clock network
     - records Sign-off 04 (1.0) and Sign-off 05 (1.1)
   * - static drop, ``VDD``
     - 1.24 mV (0.103% of the supply)
     - records Sign-off 04 and Sign-off 05
   * - static drop, ``VSS``
     - 1.08 mV (0.090%)
     - records Sign-off 04 and Sign-off 05

The drop is measured from the TopMetal1 pins with every strap fed as an ideal
source. It uses about 3.4% of the chip's 3% limit (0.103 of 3 points), which
leaves 2.90% of the supply, or about 34.8 mV, to your grid from the pads to
the block's pins. The drop in your grid adds to the block's own.

Metal fill and density
----------------------

The block carries filler cells in every free row site, but no metal fill on
any layer. The kit's density rules were not run on the block, because they
are judged on the whole chip. You fill the chip, over the block too, and run
the kit's density deck on the merged GDS. That covers Activ and GatPoly
(``AFil.g`` to ``AFil.g3``, ``GFil.g``), Metal1 to Metal5 (``M1.j``, ``M1.k``
and their equivalents on each layer) and TopMetal1 and TopMetal2 (``TM1.c``,
``TM1.d``, ``TM2.c``, ``TM2.d``). Inside the block, fill shapes must keep the
kit's spacing to the block's wires, which the merged GDS shows. The
south-east corner of the block, east of ``u_ring_odd_hi``, holds few cells
(see the Tabby-PWU specification, section Floorplan), so expect it to need
the most fill.

Clock
-----

There is one clock, ``clk``, at 8.333 ns (120 MHz) in the functional mode and
40 ns in the shift mode. The block builds its own tree from the ``clk`` pin to
4,048 flip-flops (4,056 in release 1.0), 46 clock gates and the SRAMs' clock
pins.

.. list-table::
   :header-rows: 1

   * - corner
     - mean register arrival after the ``clk`` pin
     - skew at the 292 port registers
   * - slow
     - 2.627 ns
     - 0.123 ns (earliest ``u_lane0.weight_2[3]`` at 2.504 ns)
   * - typical
     - 1.652 ns
     - 0.097 ns
   * - fast
     - 1.104 ns
     - 0.083 ns

These figures come from records Sign-off 04 (1.0) and Sign-off 05 (1.1), which
agree to 1 ps. Over all registers, the flow's clock report of the final
layout (``make final`` and ``make eco-final``) gives a skew of 0.185 ns at the
slow corner in both releases, and the SRAMs are clocked about 0.33 ns before
the registers' mean.

Balance your tree so that the ``clk`` pin receives its edge earlier than your
own registers by the block's mean register latency of the corner. The port
budgets below assume that balance. The timing models already contain the
block's tree in their arcs, so a top that is timed with the models sees any
imbalance directly.

Port timing budgets
-------------------

Each budget below is the part of the cycle that lies outside the block, and it
is counted from the mean clock arrival at the block's registers. With your tree
balanced as described under Clock, a budget is the time that your path may
take from your register's clock edge to the pin, or from the pin to your
register's setup.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - functional mode
     - shift mode
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 3.3 ns
     - 3.3 ns
   * - ``s_axis_tready``
     - out
     - 3.3 ns
     - 3.3 ns
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 3.3 ns
     - 3.3 ns
   * - ``m_axis_tready``
     - in
     - 3.75 ns, registered at the port
     - 3.75 ns
   * - ``rst_n``
     - in
     - 4.2 ns
     - 4.2 ns
   * - ``scan_en``
     - in
     - none, held low
     - 16 ns (40% of the period)
   * - ``scan_in``
     - in
     - none, not read
     - 16 ns
   * - ``scan_out``
     - out
     - 3.33 ns (40% of the period)
     - 16 ns
   * - ``status_busy``, ``status_error``
     - out
     - 4.17 ns (half the period)
     - 20 ns

In ``tabby_pwu_func.sdc`` and ``tabby_pwu_shift.sdc`` these budgets refer to
the clock at the ``clk`` pin, because the top cannot name the block's
registers. The minimum delay is 0 ns on every port in both modes.

Reset
-----

``rst_n`` is synchronous and active low. Hold it low for at least 4 cycles of
``clk``. From the third edge after ``rst_n`` is first sampled low until the end
of the reset, ``s_axis_tready``, ``m_axis_tvalid``, ``status_busy`` and
``status_error`` are low. After ``rst_n`` rises, ``s_axis_tready`` stays low
for at least 3 cycles. A reset ends any view and packet in flight, no scan is
armed afterwards and every configuration register is zero, but the contents of
the SRAMs are not cleared. The full outcome is in the Tabby-PWU interface
document, section Reset.

Scan
----

The block has eight scan chains of 506 flip-flops each in release 1.1 (507 in
release 1.0, and 507 or 508 in release 1.3). Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and both pins of a chain sit next to each
other on the west edge, chains 0 to 3 south of ``clk`` and 4 to 7 north of it.
``scan_en`` high selects every chain and opens every clock gate. Shift at
25 MHz with ``scan_en`` high. The shift mode of the constraints leaves
``scan_en`` free, so sign-off times it to every scan enable and clock gate
test input at 40 ns against 16 ns outside the block (section Port timing
budgets), for setup and hold at every corner, and times the capture cycle at
40 ns too. The functional mode has no ``scan_en`` path, so you must hold
``scan_en`` low in functional operation. Each chain input and output passes
through one buffer at the pin. The
chain structure is described in the Tabby-PWU design for test document,
section Scan architecture.

Scan chains
~~~~~~~~~~~

You make the block's test patterns from ``tabby_pwu.chains``. The file is
generated by ``scripts/chain_view.py`` from the netlist view, after the chain
file of the release's stitch stage (its ECO stage for release 1.1) has been
matched against it, and ``make views-check`` traces every chain through the
netlist view again and compares it with the file. Each chain is a section
from ``chain N`` to ``end``. The instance names are those of ``tabby_pwu.v``
without Verilog escapes. Shift runs in the ``shift`` mode of the constraints.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``chain N``
     - chain index, 0 to 7
   * - ``scan_in scan_in[N]``, ``scan_out scan_out[N]``
     - serial input and output port of the chain
   * - ``length L``
     - scan flip-flops on the chain
   * - ``clock clk rising``
     - shift clock port and the edge that shifts
   * - ``scan_enable scan_en 1``
     - scan enable port and the value that selects shift
   * - ``inversion 0``
     - the chain passes its data without inversion
   * - ``cells``
     - followed by the chain's L flip-flops, from ``scan_in`` to ``scan_out``

Every release stitches its chains in its own order, so make patterns from the
file of the release that you integrate. Read against the netlist of release
1.1, the file of release 1.0 fails on every chain.

.. list-table::
   :header-rows: 1

   * - release
     - views target
     - chains
     - length of each
     - scan flip-flops
   * - 1.0
     - ``make views-1.0``
     - 8
     - 507
     - 4,056
   * - 1.1
     - ``make views``
     - 8
     - 506
     - 4,048
   * - 1.2
     - ``make views-140``
     - 8
     - 506
     - 4,048
   * - 1.3
     - ``make views-lp``
     - 8
     - two of 508, six of 507
     - 4,058
   * - 1.4
     - ``make views-spare``
     - 8
     - two of 508, six of 507, as 1.3
     - 4,058, and 174 spares outside the chains

The figures of 1.1, 1.3 and 1.4 come from ``make views``, ``make views-lp``
and ``make views-spare`` (records views_04, views_05 and Sign-off 07); those
of 1.0 and 1.2 from the chain view written and read back on the netlists of
their builds.

Status outputs
--------------

``status_busy`` and ``status_error`` are driven straight from registers. Read
each with a register of your own. ``status_busy`` is given in the table of
the Tabby-PWU interface document, section Ports, and ``status_error`` in its
sections Packet outcomes and Views ending early.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 removes eight redundant flip-flops from the lanes by an ECO on the
routed 1.0 layout (record ECO 01). For the top and both neighbours, only the
scan chain length and a few picoseconds of the timing models change.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - outline, pins, pin order, layers
     - as above
     - unchanged: the abstracts of both releases are equal byte for byte
       (``make views-lef-compare``), and sign-off's frozen check passes on
       outline, pins, pin order and ports
   * - supply pins, power, static drop
     - TopMetal1 straps, 72.2 mW, 0.103% (record Sign-off 04)
     - unchanged pins, 72.2 mW, 0.103% (record Sign-off 05)
   * - scan chains
     - 8 x 507 flip-flops
     - 8 x 506 flip-flops, with the same first and last flip-flop on every
       chain
   * - timing models
     - record views_01
     - every arc within 6 ps of 1.0 at slow, 3 ps at typical and 2 ps at
       fast (record views_02). The largest change is the setup of
       ``s_axis_tdata[11]``.
   * - clock latency and port skew
     - 2.627, 1.652 and 1.104 ns; 0.123, 0.097 and 0.083 ns (record
       Sign-off 04)
     - the same to 1 ps (record Sign-off 05)
   * - flat hold inside the block at fast
     - +0.066 ns (record Sign-off 04)
     - +0.066 ns, on the same path (record Sign-off 05)

A top that was timed with the 1.0 views needs the 1.1 models and parasitics,
and a tester needs the chain length of 506. Nothing else changes at the
block's edges.

Release 1.2, the 140 MHz grade
------------------------------

Release 1.2 is the same function as release 1.1, built afresh at a
functional period of 7.142 ns (140 MHz) for scanners that need a shorter view
time. It replaces release 1.1 in the same place: the outline, the 160 pins,
their shapes, layers and order, the ports and the supply pins are unchanged.
Sign-off's frozen check holds the grade's outline, pins, pin order and ports
to the 1.1 layout, and ``make views-lef-compare-140`` finds the two abstracts
equal in size, pin shapes, directions and obstructions. Only the antenna
figures of 30 output pins differ, since different wires and drivers sit
behind them. ``make views-140`` writes the grade's views into
``build/views_140`` and reads each one back, as ``make views`` does for 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - functional clock
     - 8.333 ns
     - 7.142 ns; the shift clock stays at 40 ns
   * - port budgets outside the block
     - as in the section Port timing budgets
     - the same in ns, so your share of the shorter cycle shrinks by
       1.191 ns
   * - mean register arrival after the ``clk`` pin, slow, typical, fast
     - 2.627, 1.652, 1.104 ns
     - 2.583, 1.624, 1.086 ns
   * - skew at the port registers, sign-off's count, slow
     - 0.123 ns
     - 0.080 ns
   * - skew over all 276 port registers, the flow's clock report, slow and
       fast
     - 0.078 and 0.044 ns
     - 0.139 and 0.058 ns
   * - SRAMs clocked ahead of the register mean, slow and fast
     - 0.29 to 0.33 ns and 0.13 to 0.15 ns
     - 0.86 to 0.91 ns and 0.38 to 0.40 ns
   * - input setup at the model's pins, slow (``s_axis_tvalid``,
       ``m_axis_tready``)
     - +0.203 and +0.042 ns
     - +0.169 and -0.261 ns
   * - clock-to-output at the model's pins, slow (``s_axis_tready``,
       ``m_axis_tdata[63]``, ``status_error``)
     - 3.830, 3.444, 4.216 ns
     - 3.646, 3.420, 4.008 ns
   * - timing model against flat timing, slow
     - within 2 ps on 30 figures (record views_02)
     - within 2 ps on 30 figures (record views_03)
   * - power on the workload, supply current at 1.2 V
     - 72.2 mW, 60.2 mA
     - 83.9 mW, 70.0 mA
   * - static drop, share of the 3% limit
     - 0.103% (1.24 mV), 3.4%
     - 0.157% (1.88 mV), 5.2%
   * - scan chains
     - 8 x 506 flip-flops
     - 8 x 506 flip-flops in another order
   * - flat hold inside the block at fast
     - +0.066 ns
     - +0.064 ns

The figures of release 1.2 come from record Sign-off 06 and, for the flow's
clock report and the models, from records Grade 06 and views_03.

A top that uses release 1.2 needs its own models, parasitics and constraints
(``tabby_pwu_func.sdc`` gives the 7.142 ns clock), and a tree balanced to the
grade's register latency. The grade clocks its SRAMs earlier than 1.1 does,
but only inside the block, so you see it only in the models' arcs. A tester
needs the grade's chain order: the chains are stitched by location in the
grade's own placement, so the patterns of release 1.1 do not apply. Its
chain view ``tabby_pwu.chains`` from ``make views-140`` gives that order
(section Scan chains). The neighbours see the same pins, the same budgets in
nanoseconds and the same pin order files.

Release 1.3, low power
-----------------------

Release 1.3 is the function of release 1.1 built afresh at 8.333 ns with
less power. It replaces release 1.1 in the same place: the outline, the 160
pins, their shapes, layers and order, the ports and the supply pins are
unchanged. Sign-off's frozen check holds its outline, pins, pin order and
ports to the 1.1 layout, and ``make views-lef-compare-lp`` finds the two
abstracts equal in size, pin shapes, directions and obstructions, with only
the antenna figures of 62 output pins different. ``make views-lp`` writes its
views into ``build/views_lp`` and reads each one back.

Inside, 12 new clock gates stop the registers that load only on a
configuration packet or once a detector row, and the clock tree is built
from inverters with a slew aim of 0.15 ns at the slow corner. For your power
plan, budget the figures below.

.. list-table::
   :header-rows: 1

   * - group, on the workload at the typical corner
     - release 1.1
     - release 1.3
   * - clock network
     - 14.57 mW
     - 11.92 mW
   * - sequential
     - 23.74 mW
     - 20.63 mW
   * - combinational
     - 8.50 mW
     - 8.60 mW
   * - SRAM macros
     - 25.38 mW
     - 25.38 mW
   * - total, supply current at 1.20 V
     - 72.2 mW, 60.2 mA
     - 66.5 mW, 55.4 mA
   * - static drop, share of the 3% limit
     - 0.103% (1.24 mV), 3.4%
     - 0.086% (1.03 mV), 2.9%

The timing at your side of the pins changes as below.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.3
   * - mean register arrival after the ``clk`` pin, slow, typical, fast
     - 2.627, 1.652, 1.104 ns
     - 2.526, 1.589, 1.062 ns
   * - skew at the port registers, sign-off's count, slow
     - 0.123 ns
     - 0.092 ns
   * - skew over all 276 port registers, the flow's clock report, slow and
       fast
     - 0.078 and 0.044 ns
     - 0.201 and 0.104 ns
   * - clock pin slew, typical, sign-off's figure
     - 40 ps
     - 81 ps
   * - SRAMs clocked ahead of the register mean, slow and fast
     - 0.29 to 0.33 ns and 0.13 to 0.15 ns
     - 0.21 to 0.32 ns and 0.10 to 0.15 ns
   * - input setup at the model's pins, slow (``s_axis_tvalid``,
       ``m_axis_tready``)
     - +0.203 and +0.042 ns
     - +0.962 and +0.332 ns
   * - clock-to-output at the model's pins, slow (``s_axis_tready``,
       ``m_axis_tdata[63]``, ``status_error``)
     - 3.830, 3.444, 4.216 ns
     - 3.592, 3.483, 3.915 ns
   * - timing model against flat timing, slow
     - within 2 ps on 30 figures (record views_02)
     - within 2 ps on 30 figures (record views_04)
   * - scan chains
     - 8 x 506 flip-flops
     - 2 x 508 and 6 x 507 flip-flops, in another order
   * - flat hold inside the block at fast
     - +0.066 ns
     - +0.120 ns

The setup at the model's pins of ``s_axis_tvalid`` and ``m_axis_tready``
grew by 0.76 and 0.29 ns, with the same endpoints as in 1.1: the input skid
register and the output register, both flip-flops, and no clock gate. Three
layout changes add up to the growth (record LP 07). The load enable of the
input skid register is buffered as a chain of eight levels instead of a tree
of four (+0.67 ns). The routed hold repair of 1.3, which works to a margin of
0.09 ns, added two hold buffers at the skid register and a delay cell at the
``m_axis_tready`` pin (+0.21 and +0.20 ns). The clock tree reaches the
registers 0.10 ns sooner, which the models count from the ``clk`` pin. Your
budgets of 3.3 and 3.75 ns do not change and still hold, with 1.51 and
1.69 ns to spare against 2.16 and 1.87 ns with 1.1. With your tree balanced
to the block's mean register arrival, your path may take up to 4.81 ns to
``s_axis_tvalid`` and 5.44 ns to ``m_axis_tready``. If you time the top with
the models, use those of the release that you place.
The register skew inside the block is wider than in 1.1, since the tree's
smaller inverters give slower edges, but the port registers stay within
sign-off's limit. A tester needs the release's own chain view: ten new
flip-flops, which count the first cycles after reset for the row-term gates,
make chains of 507 and 508 in the release's own order. The figures of
release 1.3 come from record Sign-off 07 and, for the flow's clock report and
the models, from records LP 06 and views_04.

Release 1.4, spare cells
------------------------

Release 1.4 is release 1.3 with 174 groups of spare cells added to its
routed layout, so that a later functional fix can be made in metal alone.
It replaces release 1.3 in the same place, and nothing changes for the top:
the outline, the 160 pins, their shapes, layers, order and antenna figures,
the supply pins, the function, the clock tree and the scan chains are those
of 1.3. ``make views-lef-compare-spare`` finds the two abstracts equal,
antenna figures included, and the slow model stays within 3 ps of the 1.3
model at every compared pin (record views_05). Release 1.4 adds no
measurable power (66.55 against 66.54 mW), since every spare input is tied
and the spare flip-flops' clocks are tied low. ``make views-spare`` writes
its views into ``build/views_spare`` and reads each one back.

A tester uses the chain view of 1.3: the 174 spare flip-flops have
``scan_en`` tied low at their ``SCE`` pins and join no chain. In the netlist
view each spare and each of its tie cells is named ``spare_`` with its group
(``spare_g07_nand2_0``, ``spare_g07_tie_1``); their outputs are open. If
your tools count scan flip-flops, leave out those whose ``SCE`` is tied low.

Claiming a spare
~~~~~~~~~~~~~~~~

The spare map ``tabby_pwu.spares`` is a hand-off view of release 1.4. It is
a tab-separated text file with two kinds of line:

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``group``
     - group, unit, centre x and y in um, the nearest clock leaf net with
       fewer than eight sinks, its sinks, its distance in um
   * - ``cell``
     - group, instance, cell, x and y in DEF units of 1/1000 um,
       orientation, and each tied input with the tie cell that drives it

Every function cell lies within 120 um of every cell of some group, which
keeps the wires of a fix within the setup margin of the block (+0.837 ns at
the slow corner) when its cells are of ``sg13g2_o21ai_1`` strength or
stronger. To make a fix, follow the specification's section Spare cells,
Claiming a spare:

#. Take the nearest group to the function cells of the fix, and in it an
   unclaimed spare of the kind that the fix needs.
#. Cut its inputs from the tie net and wire them and its output to the
   function nets. Hand one load of a net that already drives eight to the
   spare, or feed the spare through the group's ``sg13g2_buf_2``.
#. For a flip-flop, wire ``CLK`` to a leaf net with room that carries the
   clock it needs, keep ``RESET_B`` on its tie high, bring any reset in
   through ``D``, and stitch it into a chain of 507.
#. Route the changed nets in metal alone, time the changed paths at both
   corners, and mark the spare claimed in the map.

The figures of release 1.4 come from record Sign-off 08 and, for the models
and the abstract, from record views_05.

Release 1.5, extra rows
-----------------------

Release 1.5 is the RTL of release 1.4 with one change of function, built
afresh with its own spare groups. A view that carries more rows than its
packet configured still loses the extra rows, and ``status_error`` now rises
for them. Release 1.4 stays valid for a top that does not want the change.

For software, ``status_error`` now also means that a sample beat without
``tuser[1]`` arrived after the last configured row of a view and before the
next beat with ``tuser[1]``. The beat is still dropped. The edge at which
the flag rises is given in the Tabby-PWU specification, section Release 1.5,
extra rows. The flag is cleared by reset or by an arming packet that passes
its tilt check, as in release 1.4. Configuration beats without ``tuser[1]``
after a view still set nothing. If your correction block can send more rows
than the packet's row count, either send the matching count or expect the
flag.

For the top and the neighbours nothing else changes: the outline, the 160
pins, their order, layers and shapes, the supply pins and the timing
budgets are those of 1.4, and sign-off's frozen check holds the outline,
pins, pin order and ports against the routed 1.4 DEF. The chains are three
of 508 and five of 507, stitched in the layout of 1.5, so make your test
patterns from the 1.5 chain view. The spare map of 1.5 lists its own 167
groups, none claimed; 141 of them have a clock leaf with room within reach
(``make views-fix-map`` on the layout of record Sign-off 16).

Release 1.6, compact derivative
-------------------------------

Release 1.6 is the block for the second reconstruction chip, whose channel
keeps the height of 858.06 um but gives the block at most 80% of the
strip's area. Its function, ports, pin edges, pin order, timing budgets,
scan interface (eight balanced chains) and supply pins by layer are those
of release 1.5, and its layout is new. The first chip keeps release 1.5,
and the second took release 1.6 (commit 9d3b7ff, record Sign-off 12)
until release 1.7, below.
The figures of 1.6 below come from the layout of record Sign-off 11 (built
from commit e387911), whose DEF that of Sign-off 12 equals, and its pin
order files, and those of 1.5 from record Sign-off 09.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - outline (um)
     - 3,432.24 x 858.06
     - 2,745.60 x 858.06
   * - area (um2)
     - 2,945,068
     - 2,355,890
   * - north pins, Metal4, x of the first and last centre (um)
     - 1,580.16 to 1,851.84
     - 1,638.72 to 1,910.88
   * - south pins, Metal4, x of the first and last centre (um)
     - 1,582.08 to 1,849.92
     - 1,640.64 to 1,908.96
   * - west pins, Metal3, y of the first and last centre (um)
     - 242.76 to 615.30
     - 658.27 to 849.47, at a pitch of 9.56 um
   * - TopMetal1 supply straps
     - 45 VDD and 46 VSS at 75.6 um
     - 36 VDD (x 55.72 to 2,701.72 um) and 37 VSS (x 17.92 to
       2,739.52 um), 2.2 um wide at 75.6 um

The pins keep their edges and their order. On the north and south edges
they move 58.56 um east with the narrower west column and the wider centre
channel, still about 4 um apart, so the correction block and the ramp
filter of the second chip place their pins from the order files of 1.6
(``views/compact/north.order`` and ``south.order``). The west pins move up
into the north-west corner, between y = 658 and 849 um, because the
geometry table and both weight buffers now stand in a column along the
lower two thirds of the west edge. The east edge has no pins. The layers
are used as before: TopMetal2 is left to the top, and the abstract blocks
Metal1 to Metal5 and TopMetal1 over the whole outline.

The block draws 67.38 mW on the workload at the typical corner (1.5:
66.56 mW), about 56 mA from the supply pins, and its static drop with
ideal supplies at the TopMetal1 straps is 1.119 mV, 0.093% of 1.20 V (1.5:
1.115 mV), so nearly the whole drop budget of the supply stays with the
top. The clock insertion grows with the new trunk, which runs from the
``clk`` pin in the north-west corner down a strip beside the weight
buffers into the band: sign-off's mean clock arrival at the registers is
2.734 ns at slow, 1.716 ns at typical and 1.150 ns at fast (1.5: 2.526,
1.589 and 1.062 ns), with a
skew of 0.288 ns at slow, so balance the top's clock to these figures or
to the timing models. Records Sign-off 11 and 12 give these figures, and record
views_07 the models; the spare map of 1.6 lists 165 groups placed with the
logic, 157 of them with a clock leaf with room within reach. ``make compact-gds`` builds the layout
in ``build/compact`` and ``make views-compact`` writes its views into
``build/views_compact``, with the timing models compared with flat timing
at the slow, typical and fast corners.

Release 1.7, power recovery
---------------------------

Release 1.7 is release 1.6 for the same second chip with less power and
cell area. It keeps the placement of 1.6 and builds the clock tree and the
routing again, so its outline, pin shapes, pin order, ports, supply straps
and abstract equal those of 1.6 (``make views-lef-compare-compact-lp``
compares the two abstracts), and the order files of 1.6 serve it. Take
1.7 for the second chip (record Sign-off 13, commit 1b1811c); the figures
below come from that record, and record Sign-off 14 (bb963ba) gave the
same figures in one run of all eight releases.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - power on the workload, typical (mW)
     - 67.38
     - 66.83
   * - mean clock arrival at the registers, slow / typical / fast (ns)
     - 2.734 / 1.716 / 1.150
     - 2.655 / 1.666 / 1.114
   * - register skew at slow (ns)
     - 0.288
     - 0.290
   * - port skew at slow (ns)
     - 0.125
     - 0.132
   * - hold at fast, func / shift (ns)
     - +0.116 / +0.116
     - +0.072 / +0.072
   * - static drop at the TopMetal1 straps
     - 1.119 mV, 0.093%
     - 1.105 mV, 0.092%

The clock arrives about 0.08 ns earlier at slow, since each tap stands on
the last buffer of its trunk run, so balance the top's clock to the new
figures or to the 1.7 timing models. The block's own hold repair no longer
pads paths that already meet its target, so its internal hold at fast is
+0.072 ns instead of +0.116 ns. The ports' budgets are those of 1.6, and
``make views-compact-lp`` writes the 1.7 views into
``build/views_compact_lp``, with the timing models compared with flat
timing at the slow, typical and fast corners.

Release 1.8, wide derivative
----------------------------

Release 1.8 is the block for a third reconstruction chip, whose flat panel
has up to 1,024 columns. Its ports, pin edges, pin order, timing budgets,
scan interface (eight balanced chains) and supply pins by layer are those
of release 1.5. Its macros are the kit's larger ones, and its outline is a
new 4:1 strip. Take release 1.8 (commit 282092e, record Sign-off 15) for
the third chip. The figures of 1.8 below come from that record, whose
layout is that of records Wide 01 and Wide 02, and those of 1.5 from
record Sign-off 09.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.8
   * - outline (um)
     - 3,432.24 x 858.06
     - 4,006.80 x 1,001.70
   * - area (um2)
     - 2,945,068
     - 4,013,612
   * - north pins, Metal4, x of the first and last centre (um)
     - 1,580.16 to 1,851.84
     - 1,867.20 to 2,139.36
   * - south pins, Metal4, x of the first and last centre (um)
     - 1,582.08 to 1,849.92
     - 1,869.12 to 2,137.44
   * - west pins, Metal3, y of the first and last centre (um)
     - 242.76 to 615.30
     - 404.04 to 597.66
   * - TopMetal1 supply straps, 2.2 um wide at 75.6 um
     - 45 VDD and 46 VSS
     - 53 VDD (x 55.72 to 3,986.92 um) and 53 VSS (x 17.92 to 3,949.12
       um)

The pins keep their edges and their order, about 4 um apart in the centre
channel, so the correction block and the ramp filter of the third chip
place their pins from the order files of 1.8 (``views/wide/north.order``
and ``south.order``). The west pins stand in the band between the ring
rows. The east edge has no pins. The layers are used as before: TopMetal2
is left to the top, and the abstract blocks Metal1 to Metal5 and TopMetal1
over the whole outline.

The block draws 74.44 mW on the sustained workload of 1,024 x 128 views at
the typical corner, about 62 mA from the supply pins. Its static drop with
ideal supplies at the TopMetal1 straps is 1.058 mV, 0.088% of 1.20 V
(1.5: 1.115 mV), so nearly the whole drop budget of the supply stays with
the top.

.. list-table::
   :header-rows: 1

   * - power at typical (mW)
     - release 1.5
     - release 1.8
     - cause of the difference
   * - macros
     - 25.38
     - 33.38
     - the larger macros draw more on each access, at the same rate of
       accesses
   * - clock
     - 11.93
     - 12.43
     - the trunk and its eight taps span 4 mm instead of 3.4 mm
   * - registers
     - 20.64
     - 20.55
     - the same registers and rate, 20 more of them in the counts
   * - combinational logic
     - 8.61
     - 8.09
     - 238 hold buffers, repaired without padding as in 1.7, against 1,597
       in 1.5, less the longer wires of the strip
   * - total
     - 66.56
     - 74.44
     -

Sign-off's mean clock arrival at the registers is 3.023 ns at slow, 1.892
ns at typical and 1.263 ns at fast (1.5: 2.526, 1.589 and 1.062 ns), with
a skew of 0.358 ns at slow and a port skew of 0.139 ns, so balance the
top's clock to these figures or to the timing models. The hold at fast is
+0.062 ns in both modes.

For software, only the configuration packet changes. ``groups_m1`` takes
bits 15:8 of beat 0, for 1 to 256 groups of four columns, a packet with the
table flag carries up to 1,029 beats, and bits 63:32 of a geometry word are
ignored. A packet that sends bit 15 as zero configures 1.8 exactly as 1.5,
and the block then behaves as 1.5 cycle for cycle (Tabby-PWU interface,
section Wide derivative, release 1.8). ``make wide-gds`` builds the layout
in ``build/wide`` and ``make views-wide`` writes its views into
``build/views_wide``, with the timing models compared with flat timing at
the slow, typical and fast corners (within 2 ps).

Releases with the handshake repair
----------------------------------

Every release now holds the block only in a cycle in which ``m_axis_tvalid``
is high and ``m_axis_tready`` was low in the cycle before, so a receiver that
waits for ``m_axis_tvalid`` before it raises ``m_axis_tready`` is served,
although it then takes at most one beat every two cycles. ``status_busy`` is
high as the interface's Ports table gives it. Hold ``scan_en`` low in
functional operation, and time it at the shift clock against 16 ns (section
Port timing budgets). Outlines, pins, pin orders, ports and the other budgets
are unchanged. Each release is laid out again, so the figures of the three
chips' releases change as below (record Sign-off 16; release 1.7 from record
Sign-off 17, whose clock tree keeps to the grade's inverters). The figures in the
release sections above, and the model comparisons, belong to the layouts as
first released; the hand-off views of the new layouts were not rebuilt in
that run (``make views-fix``, ``make views-compact-lp`` and ``make views-wide``
rebuild them).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5, first chip
     - 1.7, compact chip
     - 1.8, wide chip
   * - power on the workload, typical (mW)
     - 66.60
     - 63.27 (goal 67.0)
     - 73.73
   * - static drop
     - 1.061 mV, 0.088%
     - 1.205 mV, 0.100%
     - 0.994 mV, 0.083%
   * - clock insertion, slow / typical / fast (ns)
     - 2.592 / 1.626 / 1.083
     - 2.662 at slow (typical and fast not read)
     - 2.891 / 1.814 / 1.216
   * - least hold at fast (ns)
     - +0.119
     - +0.054
     - +0.070

What rests on estimates
-----------------------

- The bench's throughput and view-time figures come from simulation with the
  kit's zero-delay SRAM models.
- The SRAMs are the kit's black boxes in DRC and LVS. Their pins, spacing and
  shorts to their metal are checked, their insides are not.
- The SRAM timing comes from the kit's Liberty views at each corner.
- The parasitics come from the flow's nominal extraction rules, scaled by 1.12
  and 0.88 for the slow and fast corners.
- Power comes from a simulation without cell delays, so glitch power is left
  out.
- The block's static drop assumes ideal supplies at its TopMetal1 pins.

Rebuilding the views
--------------------

Run ``make views`` (release 1.1), ``make views-1.0``, ``make views-140``
(release 1.2), ``make views-lp`` (release 1.3), ``make views-spare``
(release 1.4, with the spare map) or ``make views-fix`` (release 1.5, with
the spare map that marks the claims) from the repository's root. It rebuilds the final layout if
its inputs have changed, writes every view, reads each one back in a fresh
session, and then compares the slow model with flat timing (``make
views-check`` and ``make views-compare`` alone repeat those steps). The check
fails if the abstract's pins, a model's pins or the netlist's ports disagree,
if a port has no timing arc, if a supply pin leaves TopMetal1, if a loaded net
has no parasitics, if the fast model's clock-to-output is not clearly below
the slow one, or if a mode's constraints give another period, another
``scan_en`` value or a port without a budget. The comparison fails if a
compared port has no path on either side or if the two sides ran under
different settings. The pin order files are copied from the repository's
``views`` folder, and ``make views`` stops if they differ from the ones that
pin placement wrote (``make pin-orders`` refreshes them).
