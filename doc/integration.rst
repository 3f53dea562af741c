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
layout by ``make views`` into ``build/views``.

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
     - ``tabby_pwu.sdc``
     - the functional mode as the top reads it, with the clock on the ``clk``
       pin
   * - pin orders
     - ``north.order``, ``south.order``
     - the sample pins of each long edge from west to east with their centres

Each timing model is written in a session that has only its own corner loaded.
The models are written from the block's constraints without their
``set_driving_cell`` lines, so no driver of the block's choosing is counted in
their arcs. Your own drivers and loads set the slews. ``scan_en`` is left free,
so each model holds the functional and the shift arcs. The block's 5% derates
were in force when the models were written. They show in the models' setup
checks at the input pins but not in the clock-to-output arcs, which take the
derates that you set at the top.

The parasitics are extracted with the routing flow's nominal rules. The slow
file scales every capacitance by 1.12 and the fast file by 0.88 through its
``C_UNIT`` line, to match the maximum and minimum RC at which the block is
signed off. To time the chip flat, read ``tabby_pwu.v`` with your netlist and
read each corner's file with ``read_spef -path`` and the block's instance name.

Pins
----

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

Supply
------

The block's supply pins are its TopMetal1 straps. They run north to south over
the whole height, 2.2 um wide, with ``VDD`` and ``VSS`` alternating every
37.8 um (45 ``VDD`` and 46 ``VSS`` straps). Connect them from TopMetal2, which
the block leaves empty for you, with vias down to TopMetal1. The SRAMs' array
supply is joined to ``VDD`` inside the block.

The block holds its own static drop within 3% of the supply on each rail,
measured from its TopMetal1 pins. This is the block's share of the chip's
limit. The drop in your grid up to those pins adds to it, so your grid must
stay within the rest of the limit.

Clock
-----

There is one clock, ``clk``, at 8.333 ns (120 MHz) in the functional mode and
40 ns in the shift mode. The block builds its own tree from the ``clk`` pin to
4,056 flip-flops, 46 clock gates and the SRAMs' clock pins.

.. note::

   The latencies in this paragraph are read from the clock tree report of the
   final stage, which ``make final`` writes with extracted parasitics. Read
   them again from that report after every rebuild of the layout.
   The mean clock arrival at the registers is 2.637 ns after the ``clk`` pin at
   the slow corner (2.520 to 2.705 ns) and 1.135 ns at the fast corner (1.075
   to 1.169 ns). The SRAMs are clocked 0.29 to 0.33 ns before that mean at the
   slow corner. These figures are those of the layout of commit ffc5df7.

Balance your tree so that the ``clk`` pin receives its edge earlier than your
own registers by the block's mean register latency. The timing models already
contain the block's tree in their arcs.

Reset
-----

``rst_n`` is synchronous and active low. Hold it low for at least 4 cycles of
``clk``. The outcome of a reset at the ports is in the Tabby-PWU interface
document, section Reset.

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
     - budget outside the block
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 3.3 ns
   * - ``s_axis_tready``
     - out
     - 3.3 ns
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 3.3 ns
   * - ``m_axis_tready``
     - in
     - 3.75 ns, registered at the port
   * - ``rst_n``
     - in
     - 4.2 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 40% of the period (3.3 ns functional, 16 ns shift)
   * - ``status_busy``, ``status_error``
     - out
     - half the period (4.17 ns)

In ``tabby_pwu.sdc`` these budgets refer to the clock at the ``clk`` pin,
because the top cannot name the block's registers. The minimum delay is 0 ns on
every port.

Scan
----

The block has eight scan chains of 507 flip-flops each. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and both pins of a chain sit next to each
other on the west edge. ``scan_en`` high selects every chain and opens every
clock gate. Shift at 25 MHz with ``scan_en`` held high. Hold ``scan_en`` low in
the functional mode. The chain structure is described in the Tabby-PWU design
for test document, section Scan architecture.

Rebuilding the views
--------------------

Run ``make views`` from the repository's root. It rebuilds the final layout if
its inputs have changed, writes every view, and then reads each one back in a
fresh session (``make views-check`` alone repeats that check). The check fails
if the abstract's pins, a model's pins or the netlist's ports disagree, if a
port has no timing arc, if a supply pin leaves TopMetal1, if a loaded net has no
parasitics, or if the fast model's clock-to-output is not clearly below the slow
one. The pin order files are copied from the repository's ``views`` folder, and
``make views`` stops if they differ from the ones that pin placement wrote
(``make pin-orders`` refreshes them).
