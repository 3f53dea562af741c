Tabby-PWU release notes
=======================

Tabby-PWU is the short-scan (Parker) and cosine preweighting unit of a
cone-beam CT reconstruction ASIC, hardened flat as ``tabby_pwu`` in IHP SG13G2
at 120 MHz. The first chip takes release 1.5, the compact chip takes release
1.7, and the third, wide chip takes release 1.8.

Handshake repair of every release
---------------------------------

Every release now carries three mends, made in the RTL that all of them build
from and in the constraints, and is laid out again once:

- The block holds only in a cycle in which ``m_axis_tvalid`` is high and
  ``m_axis_tready`` was low in the cycle before, so a receiver that waits for
  ``m_axis_tvalid`` before it raises ``m_axis_tready`` is served (commit
  250a338; specification, Flow control).
- ``status_busy`` stays high while the first beat of a packet, or of a view
  while a scan is armed, waits in the input register or the input skid entry
  (commit 250a338; interface, Ports).
- The shift mode of the constraints leaves ``scan_en`` free, so sign-off times
  its paths to every scan enable and clock gate test input for setup and hold
  at every corner (commit b4b6ca9).

The directed bench ``tests/handshake/handshake_tb.sv`` fails on the old RTL
and passes on the RTL of 1.0, 1.3, 1.5 and 1.8 (``make handshake-bench``,
``make handshake-bench-broken``), and every sign-off configuration runs it.
Release 1.5 was a metal-only fix of the routed 1.4 whose claims name nets of
the old 1.4 netlist, so it is now built afresh from synthesis with the
settings of 1.3 and given its own spare groups (commit ebde967). The
metal-only form, ``flow/fix_eco.tcl``, ``flow/fix_final.tcl``,
``flow/fix_trial.tcl``, ``eco/extra_rows.claims`` and
``scripts/spare_trial.py``, stays in the tree outside the build and CI, and
runs at commit d9368b5 (``make fix-gds``). Releases 1.6 and 1.7 repair
without rebuilding logic, so that 1.7 keeps the logic of 1.6 (commit
8d04c35). Record Repair 01 follows the repair. With it releases 1.3 and 1.4
missed their power goal of 67.5 mW and release 1.7 its goal of 67.0 mW, so
their clock trees changed at the causes (commit e65ab5c; specification,
Release 1.3, Outcome, and Release 1.7, Outcome): 1.3 and 1.4 hang large groups
of free registers behind buffers of their own (67.147 and 67.162 mW), and 1.7
keeps its tree in the grade's inverters (63.272 mW). Record Repair 02 follows
that change, and record Sign-off 17 signs off all nine releases in one clean
``make signoff``. The sections below give each release as first signed off,
with the figures of its own records.

Release 1.8, wide derivative
----------------------------

Release 1.8 is commit 282092e, signed off in record Sign-off 15. It is
release 1.5 for a third chip, whose flat panel has up to 1,024 columns by
128 rows. It keeps the function of 1.5 with the clock
gating of 1.3, the ports, the sample format, the pin edges and order, the
four lanes, the 120 MHz clock, the modes, the port budgets, the stall rule,
the eight scan chains and the IR limit, widened to 1,024 columns. A packet
whose beat 0 clears bit 15 configures it exactly as 1.5, and on every 1.5
stream its outputs and status equal those of 1.5 cycle for cycle (``make
wide-compat``, 13 streams). Its seven macros are the kit's larger ones:
four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` in the row ring, two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` in the weight buffer and one
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` for the geometry table, which keeps
only the 32 bits that the Parker unit reads. The limits are
``signoff/tabby_pwu_wide.limits.toml``.

The RTL is a patch (``eco/wide.patch``) applied after those of 1.1, 1.3 and
1.5 to a copy in ``build/wide``, and the model and vector generator take the
column count from ``eco/wide_model.patch``. The pipeline of 1.5 stays
register for register, so the latency from the ring read address to the
output register stays 7 cycles, and every SRAM read closes by a clock lead
of 0.80 ns, counted from the earliest register that captures it. The
derivative has its own testbench (``tb/tabby_pwu_wide_tb.sv``), which runs
every case of the locked bench and the cases at 1,024 columns (testbench
guide, Testbench of release 1.8).

The outline is a new 4:1 strip of 263 rows, 4,006.80 x 1,001.70 um, at
51.87% at the start of global placement. The macros keep the arrangement
of 1.0 to 1.5, with a west zone as wide as a weight buffer. The plan in the
specification (section Release 1.8, wide derivative) was reviewed before
the first layout (design review, findings D1 to D7 and W1 to W6). ``make
wide-gds`` builds it from the stage scripts of 1.0 to 1.5 and the detailed
placement and clock tree scripts of 1.6 and 1.7, with the wide grade's
settings in ``flow/grades.tcl``; records Wide 01 and Wide 02 follow the
trial and the first layout.

.. image:: images/tabby_pwu_routed_1_8.png
   :alt: Routed layout of release 1.8

The picture is the routed layout of release 1.8 (record Wide 02, 2ed1295):
the ring macros above and below the band, ``u_weight_lo`` and the geometry
table in the west zone, ``u_weight_hi`` at the north-east corner, the sample
input and output in the centre channel, and the empty south-east zone.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.8 measured
     - run, commit
   * - die area, aspect
     - at most 4,045,000 um2; 3.96 to 4.04
     - 4,013,612 um2, 4.000
     - Sign-off 15, 282092e
   * - utilization at the start of global placement
     - 52% within half a point
     - 51.87%
     - Wide 01, e3677ac; ``make wide-check-floorplan``, Sign-off 15
   * - pin order and ports
     - those of 1.5
     - kept (frozen check 2 of 2)
     - Sign-off 15, 282092e
   * - outputs on 1.5 streams
     - equal to 1.5, cycle for cycle
     - 13 of 13 streams equal
     - ``make wide-compat``, Sign-off 15, 282092e
   * - setup at slow / typical / fast
     - no negative slack
     - +0.583 / +2.570 / +3.176 ns
     - Sign-off 15, 282092e
   * - hold at slow / typical / fast
     - no negative slack
     - +0.237 / +0.170 / +0.062 ns
     - Sign-off 15, 282092e
   * - shift mode, 40 ns
     - no negative slack
     - setup +17.93 ns, hold +0.062 ns
     - Sign-off 15, 282092e
   * - throughput, 1,024 x 128 views
     - at least 3.9 samples a cycle, at most 33,568 cycles
     - 3.9684, 33,552
     - Sign-off 15 bench ``test=wide_workload``, 282092e
   * - power, sustained workload, typical
     - none set
     - 74.445 mW: clock 12.43, sequential 20.55, combinational 8.09,
       macros 33.38
     - Sign-off 15, 282092e
   * - static IR drop per rail
     - at most 3%
     - 0.088% (1.058 mV)
     - Sign-off 15, 282092e
   * - cells
     - at most 62,000
     - 31,747 synthesized, 44,457 placed with 6,739 spares
     - Sign-off 15, 282092e
   * - DRC, router and antenna
     - none
     - 0, 0, 0
     - Sign-off 15, 282092e
   * - coverage, mutants
     - 90%; 85% of 30, 70% of 20
     - 99.77% lines, 99.76% branches; 29 of 30, 20 of 20
     - Sign-off 15, 282092e

The figures come from record Sign-off 15, the clean ``make signoff`` of all
nine releases at commit 282092e, which gave SIGNOFF PASS on all nine with
the DEFs of 1.0 to 1.7 unchanged and the DEF of 1.8 equal to that of record
Wide 02, whose ``--record`` run gave the same figures. ``--release`` passed
on ``tabby_pwu_wide`` on that build. Its own checks (``make wide-checks``)
and their negatives pass, and ``make views-wide`` writes the views with
timing models within 2, 1 and 1 ps of flat timing at slow, typical and
fast.

Release 1.7, power and area recovery of the compact derivative
--------------------------------------------------------------

Release 1.7 is release 1.6 for the same second chip, with 0.547 mW and 11,193
um2 of cells less. It keeps the placement of 1.6, with its outline, pins,
macros and spare groups, and builds the clock tree and the routing again with
the settings of the grade ``lp2`` (``flow/grades.tcl``). The limits are those
of 1.6 with a power goal of 67.0 mW and a goal of at most 636,000 um2 of cell
area (``signoff/tabby_pwu_compact_lp.limits.toml``). Record Power 02 broke the
power of 1.5 and 1.6 down by cause, and the specification's section Release
1.7, power and area recovery plans three changes from it, reviewed before the
first layout (design review, findings P1 to P7):

- The three hold repairs no longer pad paths that already meet their target,
  and the repairs before routing take the ECO's target of 0.11 ns. The hold
  buffers fall from 1,562 to 333.
- Each SRAM's clock branch joins its tap's chain at the net that brings it
  nearest below its target, driven by an ``sg13g2_buf_8``, and the taps are
  balanced again after the joins. The geometry table and the weight buffers
  keep a lead of about 0.8 ns, which the read and input slacks of 1.6 favour
  over 0.30 ns, with one delay buffer each instead of eight. The SRAM delay
  buffers fall from 49 to 21.
- Each tap stands on the last buffer of its trunk run instead of behind it, and
  the taps and SRAM branch buffers are ``sg13g2_buf_4``, while the delay buffer
  before each tap's tree roots is at least ``sg13g2_buf_4``. The clock buffers
  fall from 109 to 75.

The counts of buffers come from the flow's logs and clock reports of the third
layout run of record Compact 04, whose DEF the build of record Sign-off 13
repeats byte for byte.

.. image:: images/tabby_pwu_routed_1_7.png
   :alt: Routed layout of release 1.7

The picture is the routed layout of release 1.7 (drawn in record Sign-off 13 at
11fc05d). The macros, pins and cells stand as in 1.6; only the clock tree, the
repair cells and the wires differ.

``make compact-lp-gds`` builds 1.6 through detailed placement in
``build/compact``, copies that database into ``build/compact_lp`` and runs the
stages from the clock tree on there. Record Compact 04 follows the three layout
runs: the first showed that a joined tap left at ``sg13g2_buf_4`` made its
registers 0.14 ns late, and the second that a ``sg13g2_buf_1`` before a tree's
roots gave a clock pin slew of 0.411 ns.

The figures of 1.7 come from record Sign-off 13 (the ``make signoff`` at
11fc05d, whose build the ``--release`` run at 1b1811c read); those of 1.6 in
brackets from the same run, equal to those of Sign-off 12. The ``make signoff``
of record Sign-off 14 at bb963ba, which passed all eight configurations, gave
every sign-off figure of both again (all but the RTL bench's wall time), and
its views, hold trace and endpoint slacks of 1.7 gave the same figures too.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.7 measured (1.6 in brackets)
     - run, commit
   * - outline, pins, pin order, ports, logic
     - those of 1.6
     - kept (frozen check 5 of 5)
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - power, sustained workload, typical
     - at most 67.0 mW
     - 66.828 mW (67.375): clock 12.106, sequential 20.607, combinational
       8.730, macros 25.385
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - cell area
     - at most 636,000 um2
     - 630,651 um2 (641,844), 41,289 cells placed with the spares (42,797)
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - setup at slow / typical / fast
     - no negative slack
     - +0.934 / +2.689 / +3.253 ns (+0.907 / +2.623 / +3.201)
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - hold at slow / typical / fast
     - no negative slack
     - +0.241 / +0.164 / +0.072 ns (+0.402 / +0.223 / +0.116)
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - shift mode, 40 ns
     - no negative slack
     - setup +18.03 ns, hold +0.072 ns (+17.94, +0.116)
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - hold buffers
     - none beyond the repair target
     - 333 (1,562); the ECO's 66 buffers drive 64 pins, 61 of them below 0.11
       ns before it
     - ``make compact-lp-hold-trace`` in Sign-off 13, 11fc05d; Sign-off 14,
       bb963ba
   * - SRAM lead at slow, sign-off's views
     - 0.80 ns for the west column, 0.30 ns for the rings (plan)
     - 0.80 to 0.82 ns and 0.28 to 0.37 ns (0.77 to 0.99 and 0.26 to 0.37)
     - ``make endpoint-slacks`` in Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - clock at slow
     - skew and slew within sign-off's limits
     - latency 2.655 ns, skew 0.290 ns, pin slew 79 ps, port skew 0.132 ns
       (2.734, 0.288, 80, 0.125); worst clock pin slew in the flow 0.146 ns
       (0.254)
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - static IR drop per rail
     - at most 3%
     - 0.092% (1.105 mV; 1.119)
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - wire length, vias
     - none
     - 1,700,250 um, 273,190 (1,746,033, 279,241)
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - DRC, router and antenna
     - none after routing
     - 0, 0, 0
     - Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - throughput, slowest view
     - at least 3.9 samples a cycle, at most 16,800 cycles
     - 3.9677, 16,784
     - Sign-off 13 bench, 11fc05d; Sign-off 14 bench, bb963ba
   * - timing models
     - within 10 ps of flat timing
     - 2, 1 and 1 ps at slow, typical and fast; abstract equal to that of 1.6
     - ``make views-compact-lp`` in Sign-off 13, 11fc05d; Sign-off 14, bb963ba
   * - spares
     - every function cell within 120 um of a complete group
     - 165 of 165 groups complete, farthest function cell 112.9 um; 156 groups
       with a clock leaf with room in reach (157)
     - ``make compact-lp-checks`` and ``make views-compact-lp`` in Sign-off 13,
       11fc05d; Sign-off 14, bb963ba

Which checks of 1.7 run where:

- CI (``make ci``) runs sign-off's lock and design checks on
  ``signoff/tabby_pwu_compact_lp.toml``. The flow of 1.7 through global
  placement and its early checks are those of 1.6, which CI runs, since 1.7
  starts from the detailed placement of 1.6. A clean clone of 8f5f8a9 with an
  empty HOME ran the 26 steps of CI in 661 s (11.0 minutes), within the
  20-minute aim, with nothing else on the machine (833 s at 82b54e0).
- Only ``make signoff`` builds 1.7 to GDS and runs its whole sign-off and its
  own checks (``make compact-lp-checks``): the floorplan check, the scan shift
  through the eight chains, the four-state check of the final netlist, the
  spare check, and the proofs of the synthesized and placed netlists, which are
  those of 1.6. The negative targets (``make compact-lp-negatives``),
  ``--release``, ``make views-compact-lp``, ``make compact-lp-hold-trace`` and
  ``make endpoint-slacks`` run by hand.

Release 1.6, the compact derivative at 120 MHz
----------------------------------------------

Release 1.6 is release 1.5 for a second reconstruction chip, whose channel
keeps the height of 858.06 um but gives the block at most 80% of the strip's
area. The function (extra rows flagged), ports, pin edges and pin order, the
four lanes, the seven macros, 120 MHz and every limit of releases 1.3 to 1.5
with the power goal stay; the outline is 2,745.60 x 858.06 um (2,355,890 um2).
The north row of 1.5 alone holds 2,776.64 um of macros, more than the new core
is long, so the geometry table and both weight buffers stack in a column at the
west end, with the Parker unit in a channel between the geometry table and the
low weight buffer, and the ring stacks keep their pairs. The derivative starts
global placement at 64.78%, since the 52% of the block would need more core
than the whole die. It has its own clock trunk, which takes the band from the
ring rows and gives the west column two taps, and 165 spare groups placed with
the logic after global placement (both figures from the build of record
Sign-off 12, 9d3b7ff). The plan is the specification's section Release 1.6,
compact derivative, reviewed before the first layout (design review, findings
C1 to C12); records Compact 01 and Compact 02 follow the trials and the layout.
The first chip keeps release 1.5.

.. image:: images/tabby_pwu_routed_1_6.png
   :alt: Routed layout of release 1.6

The picture is the routed layout of release 1.6 (drawn in record Sign-off 11
from commit e387911, whose DEF that of Sign-off 12 equals): at the west end the
geometry table at the bottom, the Parker channel above it, the low weight
buffer facing down into it and the high weight buffer facing up into the
north-west zone; the ring stacks and the centre channel with the sample input
above and the output below. The second picture draws the 165 spare groups in
red over the placed cells.

.. image:: images/tabby_pwu_spares_1_6.png
   :alt: Spare groups of release 1.6

``make compact-gds`` builds 1.6 in ``build/compact`` from the 1.5 RTL. The
clean ``make signoff`` of record Sign-off 10 (a82ca39, no swap) built 1.6 with
the spare flip-flops as clock tree sinks, and it failed there on power (67.799
mW) and on its missing record row. Commit e387911 builds the tree without them,
and record Sign-off 11 signed 1.6 off alone and wrote its record row (0b7dcc5).
In the clean ``make signoff`` of record Sign-off 12 (9d3b7ff, no swap),
``tabby_pwu_compact`` gave SIGNOFF PASS with 31 checks beside the six other
configurations. In the same clone,
``signoff run signoff/tabby_pwu_compact.toml --release`` then gave SIGNOFF PASS
with 31 checks in 691 s, the record among them (excerpt in
``runs/signoff_report_1_6.txt``). ``make views-compact`` built and read back
every view, with the timing models within 3 ps of flat timing at slow, typical
and fast (record views_07, repeated in Sign-off 12).

The figures of 1.6 in the table come from the runs that its last column names;
those of 1.5 in brackets from sign-off's figures of release 1.5 in the same
run, record Sign-off 12 (9d3b7ff), equal to those of Sign-off 09 and 10.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.6 measured (1.5 in brackets)
     - run, commit
   * - outline
     - at most 2,356,054 um2 and 858.06 um high
     - 2,745.60 x 858.06 um, 2,355,890 um2 (2,945,068)
     - Sign-off 12, 9d3b7ff
   * - pin order and ports
     - those of 1.5 on every edge
     - kept (frozen check 2 of 2)
     - Sign-off 12, 9d3b7ff
   * - utilization at the start of global placement
     - 52% for the block; the outline allows no less than 64.8%
     - 64.78% (51.70%); sign-off's own measure 68.18% (54.41%)
     - floorplan check and sign-off, Sign-off 12, 9d3b7ff
   * - function of the layout
     - routed netlist equal to the synthesized one, RTL of 1.5
     - equiv 6 of 6, rtl 7 of 7
     - Sign-off 12, 9d3b7ff
   * - power, sustained workload, typical
     - at most 67.5 mW
     - 67.375 mW (66.559): clock 12.40, sequential 20.60, combinational 8.98,
       macros 25.40
     - Sign-off 12, 9d3b7ff
   * - setup at slow / typical / fast, OCV, extracted
     - no negative slack
     - +0.907 / +2.623 / +3.201 ns (+0.839 / +2.658 / +3.218)
     - Sign-off 12, 9d3b7ff
   * - hold at slow / typical / fast
     - no negative slack
     - +0.402 / +0.223 / +0.116 ns (+0.387 / +0.244 / +0.120)
     - Sign-off 12, 9d3b7ff
   * - shift mode, 40 ns
     - no negative slack
     - setup +17.94 ns, hold +0.116 ns (+18.14, +0.120)
     - Sign-off 12, 9d3b7ff
   * - throughput, sustained workload
     - at least 3.9 samples a cycle
     - 3.9677
     - Sign-off 12 bench, 9d3b7ff
   * - slowest 512 x 128 view
     - at most 16,800 cycles
     - 16,784
     - Sign-off 12 bench, 9d3b7ff
   * - static IR drop per rail
     - at most 3%
     - 0.093% (1.119 mV; 1.115)
     - Sign-off 12, 9d3b7ff
   * - clock at slow
     - skew and slew within sign-off's limits
     - latency 2.734 ns, skew 0.288 ns, pin slew 80 ps, port skew 0.125 ns
       (2.526, 0.479, 81, 0.092)
     - Sign-off 12, 9d3b7ff
   * - cells, area
     - at most 62,000 cells
     - 31,688 synthesized, 42,797 placed with the spares, 641,844 um2 (42,424,
       638,892)
     - Sign-off 12, 9d3b7ff
   * - spares
     - every function cell within 120 um of a complete group
     - 165 groups, 3,795 cells, 43,110 um2; farthest cell 113.2 um; 157 groups
       with a clock leaf with room in reach
     - ``make compact-checks`` in Sign-off 12, 9d3b7ff; clock leaves: views_07,
       e387911
   * - wire length, vias
     - none
     - 1,746,033 um, 279,241 (1,672,869, 276,110)
     - Sign-off 12, 9d3b7ff
   * - global route overflow, DRC, router and antenna
     - none after routing
     - 3 gcell edges at global route, 0 after detailed routing; 0, 0, 0
     - flow logs of Sign-off 11 (e387911, the same DEF); Sign-off 12, 9d3b7ff
   * - scan chains
     - eight, balanced
     - 3 x 508 and 5 x 507, each shifted through
     - ``make compact-scan-check`` in Sign-off 12, 9d3b7ff
   * - timing models
     - within 10 ps of flat timing
     - 2, 3 and 2 ps at slow, typical and fast
     - views_07, e387911; repeated in Sign-off 12, 9d3b7ff

Which checks of 1.6 run where:

- CI (``make ci``) runs sign-off's lock and design checks on
  ``signoff/tabby_pwu_compact.toml``, the flow of 1.6 through global placement
  with its spares and the proof of its netlist against the 1.5 RTL, and
  sign-off's early checks on its placed layout. Its RTL is that of 1.5, whose
  bench, mutant and coverage checks CI runs on ``signoff/tabby_pwu_fix.toml``.
- Only ``make signoff`` builds 1.6 to GDS and runs its whole sign-off and its
  own checks (``make compact-checks``): the floorplan check with the new
  outline, the scan shift through the eight chains of the final and placed
  databases, the four-state check of the 1.5 RTL and the final netlist, the
  proofs of the synthesized and placed netlists against the 1.5 RTL, and the
  spare check. The negative targets (``make compact-negatives``),
  ``--release``, ``make views-compact`` and ``make compact-trial`` run by hand.

Release 1.5, extra rows at 120 MHz
----------------------------------

Release 1.5 changes one outcome of the interface. A sample beat without
``tuser[1]`` that arrives after the last configured row of a view, and before
the next beat with ``tuser[1]``, is still dropped, and it now sets
``status_error``; releases 1.0 to 1.4 drop it without an error. The change is
made in metal alone on the routed release 1.4: ten spares of group g72, one of
them a flip-flop that holds the new ``after_view`` register, are wired to nets
of the 1.4 netlist, and only Metal1 to Metal5 and Via1 to Via4 change. Every
cell, fill included, keeps its master and place, so a tape-out reissues those
nine masks and no other. Release 1.4 stays valid for a top that does not want
the change. The specification's section Release 1.5, extra rows, holds the rule
and the plan, the design review its findings (X1 to X8), record Fix 01 follows
the layout, and the integration notes say what the change means for software,
the top and test.

The RTL, model, tests and a directed bench are a patch,
``eco/extra_rows.patch``, applied by make to a copy in ``build/fix`` on top of
the 1.1 and 1.3 patches. ``make fix-gds`` builds 1.4 and then 1.5:
``flow/fix_eco.tcl`` reads the claims in ``eco/extra_rows.claims``, checks each
spare against the 1.4 spare map (present, in place, unclaimed, within reach, no
net above eight loads), connects the pins and reroutes only the changed nets. A
clean clone of 654d658 ran ``make signoff`` from an empty build folder in 87
minutes and gave SIGNOFF PASS on ``signoff/tabby_pwu_fix.toml`` with 31 checks
(record Sign-off 09). ``signoff run signoff/tabby_pwu_fix.toml --release`` then
passed, and ``make views-fix`` built and read back every view of 1.5. The
commits after 654d658 change the GDS layer report (``scripts/gds_layers.py``,
which now names the layers of changed via placements), the tool notes, run
records and documents only.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.5 measured
     - run, commit
   * - changed outcome
     - extra rows set ``status_error``, every other discard as before
     - the directed bench (6 cases) and 3 new cases fail on 1.4 and pass on
       1.5; ``discard_quiet`` passes on both
     - Sign-off 09 bench, ``make fix-bench``, ``make fix-bench-broken``,
       654d658
   * - metal-only change of 1.4, frozen check
     - base layers, outline, pins, pin order, ports and the layers above Metal5
       kept
     - kept: 0 cells added, removed, moved or resized; 30 nets rerouted (28
       changed, 2 neighbours)
     - Sign-off 09, 654d658
   * - function of the layout
     - routed netlist equal to the resynthesized patch
     - equiv 6 of 6, rtl 7 of 7 (645 of 14,395 points on random runs, as in
       every release)
     - Sign-off 09, 654d658
   * - power, sustained workload, typical
     - at most 67.5 mW
     - 66.56 mW (1.4: 66.55)
     - Sign-off 09, 654d658
   * - setup at slow, OCV, extracted
     - no negative slack
     - +0.839 ns (func), TNS 0
     - Sign-off 09, 654d658
   * - hold at fast and slow
     - no negative slack
     - +0.120 ns fast, +0.387 ns slow
     - Sign-off 09, 654d658
   * - shift mode, 40 ns
     - no negative slack
     - setup +18.14 ns, hold +0.120 ns
     - Sign-off 09, 654d658
   * - throughput, sustained workload
     - at least 3.9 samples a cycle
     - 3.9677
     - Sign-off 09 bench ``test=workload``, 654d658
   * - slowest 512 x 128 view
     - at most 16,800 cycles
     - 16,784
     - Sign-off 09 bench ``test=workload``, 654d658
   * - static IR drop per rail
     - at most 3%
     - 0.093% (1.115 mV, as 1.4)
     - Sign-off 09, 654d658
   * - scan chains
     - eight, balanced
     - 3 x 508 and 5 x 507, each shifted through; the claimed flip-flop in
       chain 4
     - ``make fix-scan-check``, Sign-off 09, 654d658
   * - spares
     - claims free, in place and within reach
     - 10 spares of g72 claimed, longest leg 110.7 um; 173 other groups and the
       rest of g72 tied as planned
     - ``make fix-spare-check``, Sign-off 09, 654d658; leg from record Fix 01,
       e759502
   * - cells
     - at most 62,000
     - 31,688 synthesized, 42,424 placed with the spares
     - Sign-off 09, 654d658
   * - DRC, router and antenna
     - none
     - 0, 0, 0
     - Sign-off 09, 654d658
   * - coverage, mutants
     - 90%; 85% of 30, 70% of 20
     - 99.77% lines, 99.76% branches; 29 of 30 and 20 of 20
     - Sign-off 09, 654d658

Which checks of 1.5 run where:

- CI (``make ci``) builds the 1.5 copy and runs its model test, sign-off's
  lock, design, bench, mutant and coverage checks on
  ``signoff/tabby_pwu_fix.toml`` (with the directed bench as an extra bench),
  and ``make fix-bench``. The RTL copies of 1.0, 1.1 and 1.3 no longer change,
  so CI runs only their lock, design and bench checks, and ``make signoff``
  their mutants and coverage in full. A clean clone of dbf740d with an empty
  HOME ran the 25 steps of CI in 827 s (13.8 minutes), within the 20-minute
  aim, with a sign-off run of 1.6 beside it, and a clean clone of 6dd8e19,
  whose build and CI inputs equal those of the later commits, in 871 s with
  nothing else on the machine.
- Only ``make signoff`` builds 1.5 and runs its whole sign-off and its own
  checks (``make fix-checks``): the spare check with the claims, the floorplan
  check, the scan shift through the eight chains, the four-state check of the
  1.5 RTL and the final netlist, the proof of the synthesized patch against its
  RTL, and the directed bench with the new cases on the RTL and on the final
  netlist. The negative targets (``fix-*-broken``), ``--release``,
  ``make views-fix``, ``make fix-spare-trial`` and ``make fix-estimate`` run by
  hand.

Release 1.4, spare cells at 120 MHz
-----------------------------------

Release 1.4 is commit 6f82ca9 (record Sign-off 08). It is release 1.3 with 174
groups of spare cells (17 spares and 6 tie cells each, 4,002 cells) added to
its routed layout by a placement ECO, a drop-in for release 1.3 with the same
function, pins and clock tree. Every function cell lies within 120 um of every
cell of some group. Setup at slow is +0.839 ns, hold +0.120 ns at fast, 66.55
mW on the workload and an IR drop of 0.093%, whose rise over 1.3 record Spare
02 (f321a7e) traces to one spare's pin overlap in the static solver. Its plan
is the specification's section Spare cells. ``make spare-gds`` builds it in
``build/spare``, and ``make views-spare`` writes its views with the spare map.

.. image:: images/tabby_pwu_routed_1_4.png
   :alt: Routed layout of release 1.4

The second picture draws the spare groups of release 1.4 in red over the placed
cells.

.. image:: images/tabby_pwu_spares_1_4.png
   :alt: Spare groups of release 1.4

Release 1.3, low power at 120 MHz
---------------------------------

Release 1.3 is commit 09a2a0e (record Sign-off 07). It is the function of
release 1.1 built afresh at 8.333 ns with 12 new clock gates and a clock tree
of inverters, a drop-in for release 1.1, and draws 66.54 mW on the workload
against 72.18 mW (clock network 11.92, sequential 20.63, combinational 8.60,
macros 25.38). Setup at slow is +0.837 ns, hold +0.120 ns at fast, IR drop
0.086%. Its plan is the specification's section Low-power release, and records
Power 01 and LP 01 to LP 09 follow it. Since its release, sign-off's ``rtl``
check has proved its routed netlist against the 1.1 RTL at every output and
every gated register (``make lp-rtl-1-1``, record LP 09), and
``make formal-lp-equiv`` proves each changed module equal to its 1.1 form by
k-induction (record LP 08). Record LP 07 traces the growth of its input setup
at ``s_axis_tvalid`` and ``m_axis_tready``. ``make lp-gds`` builds it in
``build/lp``, and ``make views-lp`` writes its views.

.. image:: images/tabby_pwu_routed_1_3.png
   :alt: Routed layout of release 1.3

Release 1.2, the 140 MHz grade
------------------------------

Release 1.2 is commit 08c75e1 (record Sign-off 06). It is the function of
release 1.1 built afresh at a functional period of 7.142 ns in the same
outline, with +0.429 ns of setup at slow, +0.064 ns of hold at fast, 83.9 mW on
the workload and chains of 8 x 506. Its plan is the specification's section
Speed grade of 140 MHz, and records Grade 01 to Grade 07 follow its closure.
``make grade-gds`` builds it in ``build/grade140``, and ``make views-140``
writes its views.

Release 1.1
-----------

Release 1.1 is commit 2799424 (record Sign-off 05). It is release 1.0 with
eight redundant flip-flops removed from the lanes by a patch in ``eco/`` and a
scripted ECO on the routed 1.0 database, with +0.999 ns of setup at slow,
+0.066 ns of hold at fast, 72.2 mW and chains of 8 x 506. ``make eco-gds``
builds it in ``build/eco``, and ``make views`` writes its views.

Release 1.0
-----------

Release 1.0 is commit ebd4472 (record Sign-off 04). Its RTL, flow and
configuration are still the first half of every build: ``make gds`` rebuilds
its layout under ``build/flow``, ``signoff run signoff/tabby_pwu.toml`` signs
it off, and ``make views-1.0`` writes its views into ``build/views_1_0``. Every
later clean ``make signoff`` up to record Sign-off 15 signed it off again, with
a DEF equal byte for byte to that of Sign-off 04; the handshake repair then
changed its RTL (section Handshake repair of every release). To rebuild
release 1.0 exactly as released, with its own scripts and records, check out
ebd4472 and run ``make signoff``.

Open items
----------

Every goal is met and no check fails or is waived (record Sign-off 17). The items below are checks that were not run, or reasons
that rest partly on reading or on a tool's limit. Each also stands in
``signoff/pending`` as a row of the project's own, with a key ``open_NAME``
that has no colon.

- Sign-off's ``rtl`` check leaves the multiplier product registers to 64 random
  runs of 20,000 cycles rather than a proof: 647 of 14,386 compare points in
  1.0, 650 and 641 of 14,362 in 1.1 and 1.2 (Sign-off 06, 08c75e1), and 646 of
  14,392 in 1.4 (Sign-off 08, 6f82ca9). For each release the equivalence tool
  proves the synthesized netlist equal to its RTL (``make equiv-synth``,
  ``eco-equiv``, ``grade-equiv``, ``lp-equiv``), and sign-off's ``equiv`` check
  proves the routed netlist equal to the synthesized one, so the two proofs
  together cover those points. The equivalence tool itself ends undecided on a
  routed netlist of any release (``tools/README.rst``, tried again on 1.4 at
  35e0efe and on 1.5 at 1fdea45). For 1.5 the equivalence tool proves the
  synthesized patch equal to its RTL (``make fix-equiv``) and sign-off's
  ``equiv`` check the routed 1.5 netlist equal to that patch.
- Release 1.3 against 1.1: the equivalence tool still ends undecided on the 1.3
  netlist against the 1.1 RTL (record LP 05, and tried again at 35e0efe,
  654d658 and 9d3b7ff in ``tools/README.rst``). Sign-off's ``rtl`` check proves
  the routed 1.3 netlist against the 1.1 RTL at every output and at every
  register but the 648 multiplier products (record LP 09, b7ae1c8), and
  ``make formal-lp-equiv`` proves the RTL of each changed module equal to its
  1.1 form (record LP 08, b7ae1c8). Scan shift and start states that differ
  between the releases are not compared.
- No fix has claimed a spare in a released layout since release 1.5 is built
  afresh. The metal-only form of its fix (commit d9368b5, record Fix 01) is the
  only claim tried: ten spares with legs up to 110.7 um took 0.125 to 0.385 ns
  at slow against 0.117 to 0.412 ns from the reach calculation. In the rebuilt
  1.5, 141 of its 167 groups have a clock leaf with room within reach (``make
  views-fix-map``, record Repair 01 build).
- Two outcomes of 1.5 cannot be told from 1.4 at the ports (a rejected packet
  and a zero fill set the flag themselves); sign-off's ``equiv`` and ``rtl``
  checks stand in there (design review X4). The locked bench sees only the
  final flag, so the directed bench is the test of the flag's edge, and it
  predicts the edge only where the input register is free (testbench guide,
  Cases of release 1.5). The case ``discard_quiet`` passes on 1.4 by design,
  since its flag stays low.
- The static drop rise of 1.4 (0.093% against 0.086% for 1.3) comes from one
  spare, ``spare_g132_nand2_0``, whose pin overlaps a neighbour's across the
  Metal1 rail so that the static solver sees about 6 ohm there; without it the
  drop is that of 1.3 (record Spare 02, f321a7e, on the layouts of Sign-off
  08). The solver's rule is inferred from its outputs, and VSS was not rerun.
  Release 1.5 keeps 0.093%.
- The patch of 1.1 rests on the range of ``token_vsq``. Both halves are proved
  (``make formal-range``, Sign-off 08, 6f82ca9); the link between the two
  proofs is reasoning.
- Mutant 12 survives in every release, and no port can show it (the testbench
  guide, section Known survivors; 29 of 30 caught in 1.4, Sign-off 08,
  6f82ca9).
- The thinnest margin of releases 1.0 and 1.1 is hold at the fast corner,
  +0.066 ns, and of 1.2 +0.064 ns, both on scan hops. Releases 1.3 and 1.4 keep
  +0.120 ns (all from Sign-off 08, 6f82ca9).
- Releases 1.3 and 1.4 spread their register clock arrivals wider than 1.1
  (0.483 against 0.185 ns at slow in the flow's clock report, records LP 06 and
  Sign-off 08) and clock their SRAMs 0.21 to 0.32 ns ahead of the register mean
  against a target of 0.30 ns; sign-off's skew, slew and slack checks pass.
  Their input setup at ``s_axis_tvalid`` and ``m_axis_tready`` grew against 1.1
  for reasons traced in record LP 07 (b7ae1c8); why placement chains the skid
  enable is not traced.
- DRC ran without the density rules, which no configuration asks for, and the
  block carries no metal fill. The release runs leave out the kit's extra DRC
  rules, which the whole runs of Sign-off 08 (6f82ca9) passed. The SRAMs are
  the kit's black boxes in DRC and LVS, their timing comes from the kit's
  Liberty views, and the bench's figures come from zero-delay SRAM models.
- Not run: any check of shift timing beyond sign-off's ``shift`` mode (the scan
  shift simulation has no delays). The model comparison covers 15 ports, and
  the slow corner only for releases 1.0 to 1.5; release 1.6 compares slow,
  typical and fast, within 10 ps. The plan of the 140 MHz grade was reviewed on
  its second trial layout, not before the first. ``make signoff`` does not run
  the negative targets or ``make formal-lp-equiv`` (62 s); record Sign-off 12
  ran them all after it, and each passed.
- Release 1.6 is signed off in the whole run of record Sign-off 12, with a
  power margin of 0.125 mW. The derivative starts global placement at 64.78%,
  not the 52% of the block, since the outline of the second chip is smaller
  than that would need. Its trial kept +0.212 ns on the geometry reads at
  placement, below the plan's bar of +0.5 ns, because placement put the Parker
  unit above the weight buffers; placement regions for it broke the rest and
  were dropped (record Compact 01). The west column's SRAMs are clocked 0.70 to
  0.93 ns ahead of the registers in the flow's clock report of the released
  layout instead of 0.30 ns (0.68 to 0.91 ns in the layout of record Compact
  02). The 1,136 hold buffers of its ECO stage drive 903 pins, of which only 73
  were below the repair target of 0.11 ns before the ECO, as in 1.3. The repair
  pads ends that already meet its margin by default; without that, the same
  call adds 73 buffers (record Compact 03). The released layouts keep the
  padding, since releases 1.3 to 1.6 share that stage or build on its layout.
  The equivalence tool also ends undecided on the routed 1.6 netlist against
  the 1.5 RTL, with the reset named and, at 9d3b7ff, with its settings for
  copied and library clock gates, and on the routed 1.7 netlist in the same
  five forms (``tools/README.rst``).
- Release 1.7: its hold at fast is +0.072 ns, since its repairs no longer pad;
  in sign-off's view every endpoint class keeps at least +0.046 ns over the
  flow's target of 0.11 ns. Its power margin is 0.172 mW. It keeps the
  placement of 1.6, so its 64.78% at the start of global placement and its
  trial slack are those of 1.6. The review of its plan did not measure port
  skew or IR, which sign-off's clocks and ir checks of 1.7 cover (0.132 ns
  against 0.5 ns, 0.092% against 3%). One ring SRAM, ``u_ring_odd_hi``, keeps a
  lead of 0.337 ns at the clock tree stage, 0.012 ns beyond the tolerance that
  the review set (record Compact 04). Its stage settings are a grade of the
  shared stage scripts, but the scripts of 1.6 are still copies (next item).
- Repeated blocks of 1.6: ``flow/compact_clock_tree.tcl``,
  ``flow/compact_floorplan.tcl`` and ``flow/compact_pins.tcl`` copy most of
  ``flow/clock_tree.tcl``, ``flow/floorplan.tcl`` and ``flow/pins.tcl``,
  ``flow/compact_detail_place.tcl`` repeats the spare insertion of
  ``flow/spare_eco.tcl``, ``scripts/compact_spare_plan.py`` the cover and
  measurement of ``scripts/spare_plan.py``, and the Makefile rules of 1.6 the
  shape of those of 1.3 and 1.5. They were kept apart so that the stage scripts
  and stamps of releases 1.0 to 1.5 stay as released; merging them would need a
  whole ``make signoff`` to show that every release still builds the same DEF.
- Release 1.8: its hold at fast is +0.062 ns, since its repairs do not pad
  (record Wide 02). Its spare map names a clock leaf with room within reach
  for 181 of its 293 groups; the others stand in the free rows of the east
  zone and the bands, where no leaf runs. The equivalence tool ends
  undecided on its routed netlist in the five forms tried on 1.6 and 1.7
  (tool notes); sign-off's equiv and rtl checks passed on it. It ran no
  density rules, as every release.
- Every run record in ``runs/`` names its commit, and ``runs/runs.csv`` lists
  the commit of each run.

Hand-off views
--------------

``make views-compact`` writes the views of the release 1.6 layout into
``build/views_compact``, reads every view back, compares the timing model of
each corner with flat timing at that corner (within 10 ps; 2, 3 and 2 ps at
slow, typical and fast, record views_07) and writes the spare map; its pin
order files are committed in ``views/compact``. ``make views-fix`` writes the
views of the release 1.5 layout into ``build/views_fix``, reads every view back
in a fresh session, compares the slow timing model with flat timing, and writes
and reads back the spare map. ``make views-lef-compare-fix`` compares its
abstract with 1.4's. ``make views-spare`` (1.4), ``make views-lp`` (1.3),
``make views-140`` (1.2), ``make views`` (1.1) and ``make views-1.0`` do the
same for the earlier releases, each into a folder of its own. None of the built
files is committed. The integration notes describe each view, what the top must
do with it, and what each release changes.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``tabby_pwu.gds`` (merged, with the cells and SRAMs drawn in)
   * - abstract
     - ``tabby_pwu.lef``
   * - timing models
     - ``tabby_pwu_slow.lib``, ``tabby_pwu_typ.lib``, ``tabby_pwu_fast.lib``
   * - netlist
     - ``tabby_pwu.v``
   * - parasitics
     - ``tabby_pwu_slow.spef``, ``tabby_pwu_typ.spef``, ``tabby_pwu_fast.spef``
   * - constraints
     - ``tabby_pwu_func.sdc``, ``tabby_pwu_shift.sdc``
   * - pin orders
     - ``north.order``, ``south.order`` (also committed in ``views/``, and for
       1.6 in ``views/compact``)
   * - scan chains
     - ``tabby_pwu.chains`` (each release's chains in shift order, read back
       against the netlist)
   * - spare map
     - ``tabby_pwu.spares`` (releases 1.4 to 1.6: every group with its leaf
       clock gate, and every spare cell with its place and ties; 1.5 marks the
       claimed spares)

Make targets
------------

Beside ``make ci``, ``make place``, ``make gds`` and ``make signoff``, which
the README describes, the targets below build and check the releases.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make wide-gds``, ``make wide-checks``, ``make wide-negatives``
     - release 1.8 from the wide RTL to the merged GDS in ``build/wide``; its
       own checks: floorplan with the wide outline and macros, scan shift,
       four-state check, the proofs of the synthesized and placed netlists,
       spare check and the comparison with 1.5; and their negative targets
   * - ``make wide-rtl``, ``make wide-vectors``, ``make wide-compat``,
       ``make wide-trial``
     - the patched copy of 1.8 with its model tests and vectors; every 1.5
       stream on the 1.5 and the 1.8 RTL with the port traces compared; the
       trial of 1.8 at global placement
   * - ``make views-wide``, ``make wide-pin-orders``
     - the hand-off views of 1.8 with the models compared at every corner and
       the spare map; the pin order files of its outline
   * - ``make eco-gds``
     - the patched RTL, its synthesis, the ECO stage on the 1.0 database and
       the merged GDS of release 1.1
   * - ``make grade-gds``
     - the 140 MHz grade from the patched RTL to the merged GDS, in
       ``build/grade140``
   * - ``make lp-gds``
     - release 1.3 from its RTL to the merged GDS, in ``build/lp``
   * - ``make compact-lp-gds``, ``make compact-lp-checks``,
       ``make compact-lp-negatives``
     - release 1.7 from the detailed placement of 1.6 to the merged GDS in
       ``build/compact_lp``; its own checks: floorplan, scan shift, four-state
       check, spare check and the proofs of 1.6's synthesized and placed
       netlists; and their negative targets
   * - ``make views-compact-lp``, ``make views-lef-compare-compact-lp``,
       ``make compact-lp-hold-trace``
     - the hand-off views of 1.7 with the models compared at every corner and
       the spare map; its abstract against 1.6's; where its ECO puts its hold
       buffers
   * - ``make power-causes``, ``make endpoint-slacks``
     - the power of two sign-off runs side by side by cause (clock tree level
       and cell class, hold buffers by endpoint class, other cells); the hold
       slack of every endpoint in the flow's view against sign-off's, by
       endpoint class, with each SRAM's lead and slacks; ``-broken`` sees each
       fail on a damaged copy of its input
   * - ``make compact-gds``, ``make compact-checks``,
       ``make compact-negatives``
     - release 1.6 from the 1.5 RTL to the merged GDS in ``build/compact``; its
       own checks: floorplan with the new outline, scan shift, four-state
       check, the proofs of the synthesized and placed netlists, spare check;
       and their negative targets
   * - ``make compact-trial``, ``make compact-pin-orders``,
       ``make views-compact``
     - the trial of 1.6 at global placement (paths, margins, zones, global
       route, congestion map, picture); the pin order files of its outline; its
       hand-off views with the models compared at every corner and the spare
       map
   * - ``make compact-hold-trace``, ``make hold-trace``
     - where the routed ECO stage puts its hold buffers, from the databases
       before and after it (release 1.6; any release with ``BUILD`` and
       ``FLOW_GRADE``); ``-broken`` sees the summary fail on a copy with one
       buffer dropped
   * - ``make fix-gds``, ``make fix-checks``
     - release 1.5 from the patched RTL to the merged GDS in ``build/fix``,
       and its spares in ``build/fix_spare``; its own checks: spare check,
       floorplan, scan shift, four-state check, the proofs of the synthesized
       and placed netlists and the new bench cases on the RTL and the final
       netlist
   * - ``make fix-rtl``, ``make fix-bench``
     - the patched copy of 1.5 with its vectors; the directed bench and the new
       cases
   * - ``make handshake-bench``, ``make handshake-bench-broken``
     - the handshake and busy bench on the RTL of 1.0, 1.3, 1.5 and 1.8; the
       same bench on 1.5 copies with the old enable and the old busy term,
       which must fail
   * - ``make views-fix``
     - the hand-off views of 1.5 with the spare map;
       ``make views-lef-compare-fix`` compares its abstract with 1.4's
   * - ``make spare-gds``, ``make spare-checks``
     - release 1.4 from the 1.3 layout to the merged GDS in ``build/spare``;
       its own checks: spare check, floorplan, scan shift, four-state check and
       the proofs
   * - ``make spare-plan``, ``make spare-reach``
     - the spare groups placed on the 1.3 layout; the delay that a fix's wires
       add, against the setup margin
   * - ``make views-spare``
     - the hand-off views of 1.4 with the spare map;
       ``make views-lef-compare-spare`` compares its abstract with 1.3's
   * - ``make lp-rtl-1-1``, ``make formal-lp-equiv``,
       ``make trace-input-setup``
     - sign-off's rtl check of the 1.3 netlist against the 1.1 RTL; the module
       proofs of 1.3 against 1.1; the input setup paths of 1.1 and 1.3
   * - ``make lp-checks``
     - the own checks of 1.3: floorplan, scan shift, four-state check and the
       equivalence proofs
   * - ``make lp-trace-compare``, ``make lp-netlist-bench``
     - the traces of 1.1 and 1.3 on every bench test, and the bench on the 1.3
       netlist in four states
   * - ``make power-breakdown``, ``make power-sram-use``
     - sign-off's power of a release broken down by group, unit, gate and
       register; the SRAM accesses whose data are used
   * - ``make views-lp``
     - the hand-off views of 1.3; ``make views-lef-compare-lp`` compares its
       abstract with 1.1's
   * - ``make grade-checks``
     - the own checks of 1.2: floorplan, scan shift at 506, four-state check
       and the equivalence proofs
   * - ``make grade-margins``, ``make margins-1.1-at-140``
     - the specification's path classes on the grade, and on the 1.1 layout at
       both periods
   * - ``make views-140``
     - the hand-off views of 1.2, their read-back and the model against flat
       timing; ``make views-lef-compare-140`` compares its abstract with 1.1's
   * - ``make eco-checks``
     - the own checks of 1.1: range proof, floorplan, scan shift at 506,
       four-state check and equivalence
   * - ``make views``
     - the hand-off views of 1.1, their read-back and the comparison of the
       slow model with flat timing
   * - ``make zone-census``
     - cells and filler in the free south-east corner and the centre band
   * - ``python3 model/gen_vectors.py``
     - regenerates the bench vectors in ``tests/cases``
