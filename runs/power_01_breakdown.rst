Power 01: where release 1.1 draws its power
============================================

Release 1.3 must draw at most 67.5 mW on the sustained workload, so this run breaks down the 72.18 mW of
release 1.1 before any change is planned. Sign-off's power check ran on the routed 1.1 layout, built at
commit 28c9106, whose flow equals that of be82e0a (its DEF is byte-identical to that of record Sign-off 05
at 2799424), with the
workload of the locked testbench (``test=workload``, 55,890 cycles at 8.333 ns) at the typical corner::

  signoff run signoff/tabby_pwu_eco.toml --only power -j 8 --out build/power_11
  PASS  power        3 of 3 items passed, 103 s
  figures: power_mw=72.183

``scripts/power_breakdown.py`` then summed sign-off's per-instance power (``power/instances.tsv``) and
pin activity (``activity/activity.tcl``), and ``tests/power/sram_use.sv``, bound into the 1.1 RTL under the
same workload in the simulator, counted the SRAM accesses whose data are used (``make power-breakdown`` and
``make power-sram-use``; both were committed in 2eba1e4, and the monitor ran on the 1.1 RTL of that
commit). The tables below are that script's and that monitor's output, unedited.

Groups
------

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - kind
     - mW
   * - clock network
     - 14.573
     - internal
     - 55.946
   * - sequential
     - 23.736
     - switching
     - 16.228
   * - combinational
     - 8.500
     - leakage
     - 0.010
   * - macro
     - 25.375
     -
     -
   * - total
     - 72.183
     - total
     - 72.183

Units
-----

Unnamed logic cells of the flat netlist are counted with the unit of the registers, ring macros or output ports that their fan-out reaches, through logic and repair buffers (159 cells, 0.004 mW reach several units and go to the one reached most often). Cells that reach none of these, such as the inputs of the weight and geometry macros, are counted with the unit that drives them (29 cells). The clock tree row holds the buffers and inverters found on the clock network and the gate copies named ``*_tap<N>``.

=========================================================  =========  ========  =========  =======  ======
unit                                                       instances  internal  switching  leakage  total
=========================================================  =========  ========  =========  =======  ======
packet                                                     3369       4.609     0.457      0.0008   5.067
Parker                                                     3860       0.236     0.043      0.0007   0.280
ring logic                                                 246        1.019     0.271      0.0001   1.290
resampler                                                  2044       1.997     0.150      0.0005   2.148
lane 0                                                     5138       3.915     1.170      0.0010   5.085
lane 1                                                     5235       3.955     1.160      0.0010   5.116
lane 2                                                     5331       3.946     1.137      0.0010   5.084
lane 3                                                     5352       3.982     1.149      0.0010   5.132
output buffer                                              810        1.021     0.170      0.0002   1.191
reset pipe                                                 14         0.059     0.000      0.0000   0.059
top-level glue                                             8          0.000     0.002      0.0000   0.002
SRAM wrapper tie cells                                     1675       0.000     0.000      0.0001   0.000
clock tree (buffers, inverters and gate copies)            911        5.488     8.859      0.0009   14.348
hold buffers (hold*)                                       223        0.079     0.045      0.0000   0.124
repair buffers (rebuffer*, fanout*, load_slew*, max_cap*)  3296       0.274     1.474      0.0004   1.749
port buffers (input*, output*)                             157        0.036     0.099      0.0000   0.135
fill and decap cells                                       109588     0.000     0.000      0.0000   0.000
SRAM u_geometry.u_macro                                    1          1.529     0.000      0.0004   1.529
SRAM u_ring.u_ring_even_hi.u_macro                         1          4.598     0.006      0.0003   4.604
SRAM u_ring.u_ring_even_lo.u_macro                         1          4.599     0.005      0.0003   4.605
SRAM u_ring.u_ring_odd_hi.u_macro                          1          4.706     0.006      0.0003   4.713
SRAM u_ring.u_ring_odd_lo.u_macro                          1          4.708     0.007      0.0003   4.714
SRAM u_weight_hi.u_macro                                   1          2.595     0.008      0.0002   2.604
SRAM u_weight_lo.u_macro                                   1          2.595     0.010      0.0002   2.606
other (unclassified)                                       0          0.000     0.000      0.0000   0.000
total                                                      147264     55.946    16.228     0.0096   72.183
=========================================================  =========  ========  =========  =======  ======

The table sums to 72.183 mW, instances.tsv to 72.183 mW and report.json gives 72.183 mW (difference +0.0000 mW).

The clock tree row is 0.225 mW below sign-off's clock group, which also counts the 21 original clock gates
that stay in their units here. Of the 886 tree cells, 659 are ``sg13g2_inv_16`` (9.67 mW), 74
``sg13g2_buf_16`` (2.60 mW) and 122 ``sg13g2_buf_8`` (1.46 mW). The 36 delay buffers of tap balancing and
the SRAM lead draw 0.45 mW.

Clock gates and their registers
-------------------------------

Clocked and unchanged figures are bit-cycles per clock cycle. Unchanged is the clock edges less the output toggles of each flop. Copies of one gate (``*_tap<N>``) are grouped.

===================================  =====  =====  ===========  =======  =========  =======
gate                                 cells  flops  enable duty  clocked  unchanged  flop mW
===================================  =====  =====  ===========  =======  =========  =======
u_lane0.u_sample_gate.u_cell         2      189    0.9999       189.0    120.9      1.417
u_lane0.u_weight_gate.u_cell         6      359    0.9999       359.0    296.7      2.174
u_lane1.u_sample_gate.u_cell         2      189    0.9999       189.0    120.8      1.415
u_lane1.u_weight_gate.u_cell         5      367    0.9999       367.0    306.1      2.198
u_lane2.u_sample_gate.u_cell         1      189    0.9999       189.0    120.8      1.420
u_lane2.u_weight_gate.u_cell         3      367    0.9999       367.0    305.9      2.166
u_lane3.u_sample_gate.u_cell         2      189    0.9999       189.0    120.7      1.417
u_lane3.u_weight_gate.u_cell         3      367    0.9999       367.0    304.8      2.208
u_outbuf.u_delay_gate.u_cell         1      32     0.9999       32.0     31.8       0.162
u_packet.u_config_gate.u_cell        2      295    0.9999       295.0    295.0      1.522
u_packet.u_control_gate.u_cell       2      360    0.9999       360.0    315.9      2.204
u_packet.u_write_gate.u_cell         1      85     0.9999       85.0     54.1       0.643
u_parker.u_parker_gate.u_cell        3      303    0.0963       29.2     24.6       0.211
u_resampler.u_candidate_gate.u_cell  2      124    0.9999       124.0    116.5      0.599
u_resampler.u_delay_gate.u_cell      3      109    0.9999       109.0    92.5       0.620
u_resampler.u_token_gate.u_cell      3      166    0.9999       166.0    154.7      0.838
u_ring.u_account_gate.u_cell         1      12     0.9999       12.0     12.0       0.060
u_ring.u_even_hi_gate.u_cell         1      32     0.9999       32.0     17.8       0.307
u_ring.u_even_lo_gate.u_cell         1      32     0.9999       32.0     17.8       0.301
u_ring.u_odd_hi_gate.u_cell          1      32     0.9999       32.0     17.6       0.283
u_ring.u_odd_lo_gate.u_cell          1      32     0.9999       32.0     17.6       0.280
free tree (no gate)                  -      218    1 (free)     218.0    196.5      1.291
total                                46     4048                3773.9   3061.2     23.736
===================================  =====  =====  ===========  =======  =========  =======

Only the Parker gate closes on the workload. Every other gate opens on ``advance`` or reset, so with the
output ready held high its registers are clocked in every cycle. Of 3,774 register bits clocked per cycle,
3,061 keep their value. The registers that load only on a configuration packet or once a detector row are
clocked all the same:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - unchanged bit-cycles per cycle
     - mW
   * - packet unit: configuration (``cfg_*``), fields (``packet_angle``, ``packet_u``, ``packet_v``,
       ``packet_rows_m1``, ``packet_groups_m1``) and ``tilt_product``
     - 496
     - 496.0
     - 2.57
   * - packet unit: input skid ``skid_data``
     - 64
     - 64.0
     - 0.34
   * - output buffer: skid ``skid_data``
     - 64
     - 64.0
     - 0.35
   * - lanes 0 to 3: row terms ``token_vsq_q``, ``vsq_plus_one``, ``vsq_plus_one_q``
     - 228
     - 228.0
     - 1.08
   * - resampler: ``token_vsq``, ``v``, ``v_magnitude``
     - 59
     - 58.9
     - 0.26
   * - lanes 0 to 3: Parker weight delay ``weight_2`` to ``weight_5``
     - 256
     - 196.6
     - 1.61

The weight delay line changes in about a quarter of its bit-cycles, so it is not among the registers that
load rarely.

SRAM accesses
-------------

Sign-off's activity gives each port's enable duty, which the monitor's totals match exactly: ring reads 0.887
(even) and 0.901 (odd) per cycle, ring writes 0.452 per bank, weight reads 0.903 and weight writes 0.047, and
geometry 0.112 (0.093 reads, 0.019 writes). The monitor's counts over the workload:

================================  ========  ========  ========  ========  ========  ===========
port                              reads     used      fresh     writes    used      overwritten
================================  ========  ========  ========  ========  ========  ===========
ring even (u_ring_even_lo/hi)     49545     49539     25191     25241     25191     50
ring odd (u_ring_odd_lo/hi)       50330     49684     25240     25242     25240     2
weight lo (u_weight_lo)           50483     50483     1039      2602      2078      268
weight hi (u_weight_hi)           50483     50483     1039      2602      2078      268
geometry (u_geometry)             5204      5204      1048      1048      1048      0
================================  ========  ========  ========  ========  ========  ===========

Counts over 55890 clock cycles. Fresh reads return a word not read since its last write.

============  =============================================================================
access        used when
============  =============================================================================
ring read     the group is a valid sample and the bank holds row 0, or row 1 with a fraction
              other than zero
ring write    a used ring read reads the word before it is written again
weight read   the token is valid (every weight read feeds a valid output group)
weight write  a weight read reads the 16-bit half before it is written again
table read    the Parker pass writes the column's weight (counted as Parker weight writes)
table write   the Parker unit reads the entry before it is written again
============  =============================================================================

All but 0.7% of the ring reads are used (646 of the odd bank's, where the fraction is 0), and every weight
read feeds a valid output group. A weight word is read once a row, so only 2% of weight reads are the first
since the word was written, but holding a view's 512 weights in registers would cost far more than the
reads. The SRAM accesses therefore stay as they are.

What follows
------------

The specification's section "Low-power release" takes these figures into its plan: clock gates for the
registers that load rarely, and a clock tree of smaller cells.
