Repair 01: the output handshake, status_busy and scan_en in every release
========================================================================

Three faults were mended together, in the RTL that every release builds from and in the constraints, and
every release was laid out again once on the development build with ``make`` and signed off with
``--record``. This record covers that build; record Sign-off 16 is the clean ``make signoff`` that
followed.

Faults and mends
----------------

The global enable ``advance`` was ``m_axis_tready`` registered once. A receiver that raises TREADY only
in a cycle in which TVALID is high, as AXI4-Stream allows, therefore hung the block: with TREADY low and
the output register empty, no clock gate, SRAM enable or input register moved, so no beat could reach the
output. ``advance_q`` in ``pwu_outbuf`` now loads ``~rst & (m_axis_tready | output register and skid
entry empty after the edge)`` (commit 250a338). Seen at the ports, the block holds exactly in a cycle in
which ``m_axis_tvalid`` is high and ``m_axis_tready`` was low in the cycle before. With TREADY held high
nothing changes cycle for cycle. A new assertion checks that the block holds after every cycle in which a
beat waited at the output with TREADY low.

``status_busy`` fell for one or two cycles when a packet or a Parker pass ended with the first beat of the
next packet or view still in the input register or the input skid entry. ``busy_next`` now counts such a
beat (a packet's, or a view's while a scan is armed) after the edge, so the flag rises at the edge that
takes a first beat and stays high until everything has drained.

Both sign-off modes held ``scan_en`` by case analysis, so no sign-off run timed its paths to the scan
enables and clock gate test enables. The shift mode now leaves it free (commit b4b6ca9). In every run
below, the worst setup path of the shift mode at every corner starts at ``scan_en``, and hold in that mode
passes over all paths, ``scan_en``'s included::

    setup/shift/slow_1p08V_125C  20.533 ns (at least 0), scan_en to u_lane3.u_rsqrt.u_segment.high_product[14]$_DFF_P_/SCE
    setup/shift/fast_1p32V_m40C  22.416 ns (at least 0), scan_en to u_lane3.u_rsqrt.u_segment.high_product[14]$_DFF_P_/SCE
    hold/shift/fast_1p32V_m40C   0.037893 ns (at least 0), u_lane3.weight_1[13]$_DFF_P_/Q to u_lane3.weight_1[6]$_DFF_P_/SCD

(``tabby_pwu``; the functional mode still holds ``scan_en`` at 0.)

Tests
-----

``tests/handshake/handshake_tb.sv`` (commit 112ca09) plays the waiting receiver after reset, between views
and while a packet and its pass run, and the four hand-overs of ``status_busy`` and one with TREADY low,
checking ``status_busy`` at every edge. All eight cases pass on the RTL of 1.0, 1.3, 1.5 and 1.8 (``make
handshake-bench``). On 1.5 copies with the old enable the three receiver cases end with no output beat
within 20,000 edges; with the old busy term the five hand-over cases see one or two low edges, and every
case sees the flag rise one edge late (``make handshake-bench-broken``). Sign-off runs the bench as an
extra bench of every configuration. On 1.5 the locked bench alone left two control mutants of the new busy
term alive (93: ``s_axis_tuser[0]`` stuck at 0 in ``in_config_after``; 100: ``in_valid_after``
inverted); with the bench only mutant 12 survives, and on 1.0 only mutants 12 and 18, as before.

The 1.5 directed bench (in the extra-row patch) and the wide bench counted the edges at which the block
holds by the old rule, and failed on the mended RTL until they took the new one (commit 250a338).

Layouts
-------

The change of the RTL renames the synthesized nets of every release. Release 1.5 was a metal-only fix of
the routed 1.4 that claimed spares and nets by those names, so it is now built afresh from synthesis with
the settings of 1.3 and given its own spare groups (commit ebde967: 167 groups, 3,841 cells, stage setup
+0.913 ns, hold +0.147 ns). The other releases rebuild with their own stage scripts. Two checks that name
synthesized cells or rest on the repairs' choices then failed and were mended:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - mend
   * - ``frozen`` of ``tabby_pwu_eco``
     - ``placement: 8 changes`` and ``listed: 8 frozen.except names that match no change``: the row-term
       gates that the 1.1 ECO removes or turns into inverters have new names
     - the except list names them again (``_49087_``, ``_49374_``, ``_49501_``, ``_49621_``,
       ``_46190_``, ``_46492_``, ``_46666_``, ``_46840_``, from ``build/eco/16_eco.log``)
   * - ``frozen`` of ``tabby_pwu_compact_lp``
     - ``logic: 507 changes``, for example ``u_lane0.u_combine.high_product[10] (its logic differs from
       remap10896.Y on)``: the repair after the clock tree rebuilt 95 cones of logic in 1.6 and 110 in
       1.7, on different trees, so 1.7 no longer had the logic of 1.6
     - releases 1.6 and 1.7 repair with ``FLOW_KEEP_LOGIC=1``, which skips pin swaps and so rebuilds no
       cone; both finals now hold no rebuilt cell, the flow keeps setup +0.781 ns (1.6) and +0.904 ns
       (1.7), and ``frozen`` passes 5 of 5

Sign-off with ``--record``
--------------------------

Releases 1.0, 1.1, 1.2 and 1.8 ran every check (``signoff run ... -j 3 --record``, four at a time, 83 to
96 minutes each beside the own checks and the equivalence retries). Releases 1.3 to 1.7 ran every check
but ``drc`` and ``lvs`` with ``--record``, to write their rows sooner; record Sign-off 16 runs them whole.
The rows of ``runs/signoff.csv`` come from these runs. Sign-off 15 (282092e) for comparison:

.. list-table::
   :header-rows: 1

   * - release
     - setup slow (ns)
     - hold, least (ns)
     - power (mW)
     - cells synthesized
     - cell area (um2)
   * - 1.0
     - +0.985 (+0.999)
     - +0.038 (+0.066)
     - 72.28 (72.23)
     - 32,383 (32,058)
     - 586,842 (585,599)
   * - 1.1
     - +0.976 (+0.999)
     - +0.038 (+0.066)
     - 72.23 (72.18)
     - 32,160 (32,000)
     - 586,262 (585,019)
   * - 1.2, 7.142 ns
     - +0.256 (+0.429)
     - +0.042 (+0.064)
     - 84.27 (83.94)
     - 32,273 (32,085)
     - 591,587 (587,938)
   * - 1.3
     - +0.998 (+0.837)
     - +0.116 (+0.120)
     - 67.98 (66.54), goal 67.5
     - 31,619 (31,328)
     - 602,751 (593,430)
   * - 1.4
     - +0.998 (+0.839)
     - +0.116 (+0.120)
     - 67.99 (66.55), goal 67.5
     - 31,619 (31,328)
     - 645,077 (638,892)
   * - 1.5
     - +0.940 (+0.839)
     - +0.119 (+0.120)
     - 66.60 (66.56)
     - 31,307 (31,688)
     - 637,125 (638,892)
   * - 1.6
     - +0.757 (+0.907)
     - +0.106 (+0.116)
     - 67.44 (67.37)
     - 31,307 (31,688)
     - 639,217 (641,844)
   * - 1.7
     - +0.778 (+0.934)
     - +0.049 (+0.072)
     - 67.05 (66.83), goal 67.0
     - 31,307 (31,688)
     - 629,575 (630,651)
   * - 1.8
     - +0.564 (+0.583)
     - +0.070 (+0.062)
     - 73.73 (74.44)
     - 31,626 (31,747)
     - 659,908 (666,132)

Releases 1.6 and 1.7 are those of the layouts with the logic kept (table above). The least hold of 1.0
and 1.1 is a scan hop at the fast corner, in both modes. Setup of the 140 MHz grade fell to +0.256 ns at the ring read
(``u_ring.u_ring_even_lo.u_macro/A_DOUT`` into its capture register).

Misses
------

Releases 1.3 and 1.4 miss their power goal of 67.5 mW by 0.48 and 0.49 mW (pending rows
``tabby_pwu_lp:goals:power_mw`` and ``tabby_pwu_spare:goals:power_mw``). The clock network draws 13.27 mW
against 11.93. The flow's clock tree log of 1.3 shows the cause. Tap 3 holds 130 ungated registers, 118
of them the input skid, the output register and its skid entry, and the tree builder gave each its own
leaf (fanout distribution ``1:130``) to balance them against the gated branches. That lifted tap 3 to
1.23 to 1.60 ns and the register mean from 2.63 to 3.13 ns at slow, so the other taps and the seven SRAM
branches took delay buffers to match (56 SRAM and 13 tap delay buffers against 40 and 4 in the layout of
commit d9368b5, rebuilt for the comparison). Release 1.5, built by the same stages from almost the same
netlist, clusters those registers and keeps 66.60 mW. The cure, clustering the port registers of a tap
before its tree is built, changes the clock tree script of releases 1.0 to 1.5 and was not made; neither
1.3 nor 1.4 goes into a chip.

Release 1.7 misses its power goal of 67.0 mW by 0.048 mW (pending row
``tabby_pwu_compact_lp:goals:power_mw``). Its clock network draws 12.57 mW against 12.11 in record Sign-off
14, and its combinational cells 8.50 against 8.73. Of the clock network, 11.30 mW is the tree builder's
cells under the taps (1,025 cells) and the register mean sits at 2.73 ns at slow against 2.66. The cause
was not traced further in this run, and no change of the tree's slew aim or of the SRAM leads was tried,
since each needs its own layout and sign-off run.

Not run
-------

The DRC and LVS decks of 1.3 to 1.7 in these runs (record Sign-off 16 runs them), ``--release``, the
hand-off views, and the density rules.
