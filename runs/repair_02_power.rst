Repair 02: the power goals of releases 1.3, 1.4 and 1.7 after the handshake repair
==================================================================================

Record Repair 01 left three power goals missed: release 1.3 at 67.977 mW and release 1.4 at 67.991 mW
against 67.5 mW, and release 1.7 at 67.048 mW against 67.0 mW. This record traces each miss to its cause
in the clock tree, mends it in the clock tree stage (commit e65ab5c), and signs the three releases off
again with ``--record`` on the development build (commit 354c91e). Record Sign-off 17 is the clean
``make signoff`` that followed. Layout stages ran with 4 threads; the ``--record`` runs used 3 cores
each, and the power-only runs (``signoff run --only power``) 3 or 4.

Releases 1.3 and 1.4
--------------------

The flow's clock tree log of the 1.3 layout of Repair 01 gives tap 3 a fanout distribution of ``1:130``:
the tree builder drove each of 130 free registers of that tap with a leaf inverter of its own (57 bits of
``u_packet.skid_data``, 31 of ``u_outbuf.m_axis_tdata``, 30 of ``u_outbuf.skid_data`` and 12 others). A
script that walks the tree below ``clock_tap_3_out`` found all 130 at depth 4 with one load each; in the
layout before the repair the same registers sat at depth 9 in clusters of 5 to 9. Tap 3 reached 1.23 to
1.60 ns below the tap, the register mean at slow rose from 2.625 to 3.137 ns, and every other tap and SRAM
branch took delay buffers to match (56 SRAM and 13 tap delay buffers).

Mend: with ``FLOW_FREE_TREES=1``, set in the 1.3 build only, each group of at least 16 free registers on
one tap and one side of the trunk hangs behind a ``sg13g2_buf_4`` at the centre of its span, and its net
is built with the gated nets. Three groups formed (tap 4 south, 75; tap 3 south, 62; tap 3 north, 68),
each built in 2 to 4 levels with fanouts of 3 to 8. The register mean at the clock tree stage fell to
2.923 ns (target of the tap balancing), and the tap 3 tree to 0.81 to 1.19 ns. The SRAM branches still
stop at eight delay buffers each: six SRAMs end 0.03 to 0.09 ns short of their target, the geometry table
0.04 ns beyond it (row ``open_lp_sram_lead``).

A trial of the clock tree stage alone, on the 1.3 placement, estimated the clock network at the slow
corner, with placement parasitics and the tool's default activities (``report_power``), at 10.6 mW against 11.2 mW without the change (9.4 mW in the layout before the repair). The
layout was then built through routing with ``make lp-gds`` and ``make spare-gds``; ``signoff run --only
power`` gave 67.147 mW on 1.3 and 67.162 mW on 1.4 before the ``--record`` runs below.

Release 1.7
-----------

Sign-off's per-instance power of 1.7 (Repair 01) put 11.30 mW in the tree builder's 1,025 cells, 818 of
them ``sg13g2_inv_16`` (10.14 mW), although the grade's ``-buf_list`` names ``sg13g2_inv_2``, ``_4`` and
``_8``. The same count stands in the database from the clock tree stage to the final one, so the builder
chose them, not a later repair: 603 drive one to eight registers and 215 drive other tree cells. Naming
``-sink_clustering_buffer`` did not change it (778 ``sg13g2_inv_16`` with ``sg13g2_inv_8`` named, 818
with ``_4`` and ``_8``). Hanging the free registers behind buffers, as in 1.3, raised the estimate
slightly (11.0 against 10.8 mW), so 1.7 does not take it.

Mend: with ``FLOW_TREE_CELLS=1``, set in the 1.7 build only, every tree cell outside the grade's list
takes ``sg13g2_inv_8`` once both tree calls have run, before the taps and SRAMs are balanced. At the clock
tree stage the register mean fell from 2.859 to 2.776 ns, the estimate of the clock network at slow (as
above) from 10.8 to 7.8 mW, ``signoff run --only power`` on the routed layout gave 63.272 mW, and the stage's repair ended at +0.767 ns of setup and +0.110 ns of hold (+0.858 and
+0.110 without the change).

Other releases
--------------

Both settings enter only the clock tree stage's stamp, and both scripts do as before without them. Every
other release was rebuilt from its first stage: the routed DEFs of 1.0, 1.1, 1.2, 1.5 (with its spares),
1.6 and 1.8 are equal byte for byte to those of Repair 01.

Sign-off with ``--record`` (354c91e)
------------------------------------

All checks but the DRC and LVS decks. Every check passed but ``goals``, which failed only because the
pending rows of the power goals were still listed; those rows then left ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (lp)
     - 1.4 (spare)
     - 1.7 (compact_lp)
   * - power (mW), Repair 01 in brackets
     - 67.147 (67.977)
     - 67.162 (67.991)
     - 63.272 (67.048)
   * - clock / sequential / combinational / macros (mW)
     - 12.37 / 20.69 / 8.70 / 25.38
     - 12.38 / 20.69 / 8.71 / 25.38
     - 8.75 / 20.56 / 8.56 / 25.40
   * - setup at slow / typical / fast (ns)
     - +0.810 / +2.591 / +3.208
     - +0.810 / +2.590 / +3.208
     - +0.823 / +2.433 / +3.107
   * - hold at slow / typical / fast (ns)
     - +0.403 / +0.230 / +0.107
     - +0.402 / +0.229 / +0.107
     - +0.261 / +0.153 / +0.054
   * - shift mode: setup at slow, hold at fast (ns)
     - +17.92, +0.107
     - +17.92, +0.107
     - +18.06, +0.054
   * - clock latency, skew, port skew at slow (ns); pin slew (ps)
     - 2.836, 0.614, 0.409; 75
     - 2.837, 0.614, 0.409; 75
     - 2.662, 0.315, 0.202; 78
   * - static drop
     - 0.094% (1.132 mV)
     - 0.094% (1.132 mV)
     - 0.100% (1.205 mV)
   * - cell area (um2), cells placed
     - 600,594, 39,183
     - 641,875, 42,817
     - 616,207 (goal 636,000), 41,056
   * - coverage, mutants
     - 99.42% lines, 99.52% branches; 29 of 30, 20 of 20
     - the same
     - 99.42% lines, 99.53% branches; 29 of 30, 20 of 20

Misses and weaknesses
---------------------

- The register skew of 1.3 and 1.4 at slow grew to 0.614 ns (0.587 in Repair 01), with a port skew of
  0.409 ns against the limit of 0.5 (row ``open_lp_register_skew``).
- Hold at fast of 1.7 is +0.054 ns, of 1.3 and 1.4 +0.107 ns (row ``open_hold_margin_fast``).
- Why the builder sizes cluster drivers beyond its ``-buf_list``, and why it gave the free registers of
  1.3 a leaf each, was read from its results, not from its inner working. Releases 1.3, 1.4 and 1.5 keep
  the builder's ``sg13g2_inv_16`` drivers.
- The clock insertion of 1.7 at typical and fast, and the hand-off views of the new layouts, were not
  read or rebuilt here.
- ``make lp-equiv-1-1`` was tried again and ended undecided (``tools/README.rst``).
