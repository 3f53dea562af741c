ECO 01, release 1.1
===================

Change
------

Finding F1 of the design review left bit 19 of ``vsq_plus_one`` and of its delayed copy
``vsq_plus_one_q`` in every lane as flip-flops that are always 0 once loaded. Release 1.1 removes them
after the freeze. ``eco/lane_row_term.patch`` narrows both registers to 19 bits in a copy of the RTL, and
synthesis of that copy gives 4,048 registers where 1.0 has 4,056 (32,000 cells against 32,058 by
sign-off's count). ``scripts/eco_registers.py`` compares the register names of the two synthesized
netlists: the patch adds none and removes exactly the eight. The range that makes the patch safe is proved
by ``make formal-range`` (Tabby-PWU design review, section Range of the row term).

The ECO stage ``flow/eco_release.tcl`` starts from the routed 1.0 database ``build/flow/final/tabby_pwu.odb``
and runs in about 6 seconds at 8 threads:

1. It traces the eight chains from ``scan_in`` to ``scan_out`` through buffers and inverters.
2. It drops the eight registers from their chains. Chains 4 to 7 lose 1, 3, 2 and 2 of them.
3. It moves 17 flip-flops between neighbouring chains to leave eight chains of 506. The first and last
   flip-flop of every chain stay, so no scan port changes its flip-flop.
4. It restitches the 58 links whose predecessor changed, removes the registers, and drives their readers
   with the constant 0 that the patch gives. Each exclusive-NOR gate that read ``vsq_plus_one_q[19]``
   becomes an inverter in its place. The NOR gate that formed bit 19 then has no load and is removed.
5. It fills the vacated sites with filler cells, routes the changed nets with incremental global routing
   and detailed routing, and checks the router rules and antennas.

``flow/eco_final.tcl`` then writes the final database, DEF and netlist of 1.1 into ``build/eco/final``,
and ``make eco-gds`` merges its GDS.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - change
     - cells or nets
   * - registers removed
     - ``vsq_plus_one[19]`` and ``vsq_plus_one_q[19]`` of ``u_lane0`` to ``u_lane3``
   * - gates removed
     - ``_48529_``, ``_48816_``, ``_48947_``, ``_49067_`` (``sg13g2_nor2b_1``, bit 19 of the sum)
   * - gates replaced in place
     - ``_45570_``, ``_45934_``, ``_46113_``, ``_46302_`` (``sg13g2_xnor2_1``) by the inverters
       ``eco__45570_`` and so on (``sg13g2_inv_1``)
   * - nets routed again
     - 89: 7 clock leaves that lost a sink, 5 ``scan_en`` branches and 5 reset tie-offs that lost a
       load, and 72 data nets whose scan or gate pins changed. 12 more nets are removed
   * - router violations, antenna violations
     - 0 and 0

The flip-flops that changed chain, with the change of scan wire that each move made:

=====================================================  ===========  =============
flip-flop                                              chains       scan wire um
=====================================================  ===========  =============
``u_lane0.row0[2]``                                    0 to 1       -19.8
``u_lane1.u_scale.high_product[21]``                   1 to 2       -15.1
``u_lane0.row0_7[7]``                                  1 to 2       -15.1
``u_lane2.row0[7]``                                    2 to 3       -19.0
``u_lane3.u_combine.high_product[12]``                 2 to 3       -17.0
``u_lane1.row0_7[10]``                                 2 to 3       -15.1
``u_lane3.vsq_plus_one[1]``                            3 to 4       -15.1
``u_lane3.u_rsqrt.addend[1]``                          3 to 4       -8.5
``u_packet.packet_v[14]``                              3 to 4       -4.7
``u_packet.cfg_scan_end[15]``                          3 to 4       +0.0
``u_lane1.u_combine.high_product[9]``                  4 to 5       -13.2
``u_packet.tilt_product[14]``                          4 to 5       -7.6
``u_packet.packet_v[42]``                              4 to 5       -5.6
``u_packet.write_data[15]``                            4 to 5       -4.8
``u_packet.in_data[11]``                               5 to 6       +2.9
``u_lane3.weight_2[12]``                               5 to 6       +5.9
``u_ring.even_hi_q[3]``                                6 to 7       -30.2
=====================================================  ===========  =============

Rebalancing the chains
----------------------

A first trial moved flip-flops at the chain ends: chain i gave its last flip-flops to the head of chain
i+1. Sign-off's timing of that layout lost 0.164 ns of setup and 0.028 ns of hold:

- Setup at slow fell to +0.835 ns on ``u_parker.rise_reciprocal[4]`` to ``u_parker.u_rise.low_product[23]``.
  The start point, the last flip-flop of chain 0, had become the head of chain 1. Its output now drove a
  44 fF scan wire to the old head of chain 1, and its clock-to-output rose to 0.50 ns.
- Hold at fast fell to +0.038 ns on ``scan_in[7]`` to ``u_parker.sine_base_q[0]``. The last flip-flop of
  chain 6 had become the head of chain 7, on an earlier clock branch than the old head.

The stage now moves a flip-flop from the inside of one chain to the place in its neighbour where the two
run side by side. It takes the move that adds the least scan wire, counts 50 um more for every new link
between different clock leaves, and takes only flip-flops whose outputs have 1.5 ns of setup slack at the
slow corner to carry a new scan load. Every move kept the scan wire within 6 um of what it replaced, and
most shortened it.

Results
-------

``signoff run signoff/tabby_pwu_eco.toml -j 8 --record`` ran in the project folder at commit fc4e5a1,
before the clean run of record Sign-off 05, on a 1.1 layout whose DEF equals the one that the clean run
rebuilt. It gave SIGNOFF PASS with 30 passed and wrote the record rows of ``tabby_pwu_eco`` in 31
minutes. The clean run then gave the same figures with the record check passing. The 1.0 figures are
those of record Sign-off 04.

============================================  ===============  ===============
figure                                        1.0              1.1
============================================  ===============  ===============
setup slack, func, slow (ns)                  +0.999           +0.999
setup slack, func, typical (ns)               +2.769           +2.769
setup slack, func, fast (ns)                  +3.310           +3.310
hold slack, func, slow (ns)                   +0.154           +0.154
hold slack, func, typical (ns)                +0.122           +0.122
hold slack, func, fast (ns)                   +0.066           +0.066
setup slack, shift, slow (ns)                 +22.411          +22.411
hold slack, shift, fast (ns)                  +0.066           +0.066
registers                                     4,056            4,048
scan chains                                   8 x 507          8 x 506
standard-cell area (um2)                      585,599          585,019
power on the workload (mW)                    72.23            72.18
static drop, worst rail                       0.103%           0.103%
============================================  ===============  ===============

The worst paths are the same as in 1.0 at every corner. Hold at the fast corner, the thinnest margin of
1.0, stays at +0.066 ns on ``u_lane0.weight_2[0]`` to ``u_lane0.weight_3[3]`` (the ``SCD`` pin), in both
modes. The flow's own judge after routing gave setup +0.987 ns and hold +0.072 ns, the same as the 1.0
database gives it.

The frozen check compares the 1.1 layout with the 1.0 final DEF. Outline, pins, pin order, ports,
placement and clock tree pass. The 16 removed cells are named in ``frozen.except``, and the 8 registers
among them are the clock tree's only lost sinks.

=================  ======  ================================================
figure             value   goal of ``signoff/tabby_pwu_eco.toml``
=================  ======  ================================================
cells_removed      16      at most 16
cells_added        4       at most 4
cells_resized      0       at most 0
cells_moved        0       at most 0
nets_rerouted      101     at most 101
=================  ======  ================================================

The added cells are the four inverters; the frozen check does not count filler cells. The count of
rerouted nets is the 89 nets that the stage routed again and the 12 that it removed.

Not checked
-----------

- The layout is timed with the same extraction and corners as 1.0, so the before-and-after figures
  share its caveats (record Sign-off 04).
- The stage chose its moves with the flow's timing of the 1.0 database before the edit. The
  sign-off run above is the check of the result.
