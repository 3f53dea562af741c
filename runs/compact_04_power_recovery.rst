Compact 04: release 1.7 through clock tree and routing
======================================================

Release 1.7 starts from the detailed placement of release 1.6 and runs the clock tree, global and
detailed routing, the ECO and the final stage again with the grade ``lp2`` (specification, section
Release 1.7, power and area recovery). Three runs decided the layout; the third is the released one
(last section). All runs used ``make compact-lp-gds`` with 4 threads in one
build folder, after a rebuild of 1.6 with the changed stage scripts had given the DEF of record Sign-off 12
byte for byte. The clock tree stage took about 70 s and the stages from it to the GDS about 52 s.
Figures are the flow's: placement wires at the clock tree stage, global routes at global routing and
extracted wires from the ECO on, at the slow corner unless a row says fast.

Clock tree stage
----------------

The first run (commit 0a5965e) joined each SRAM branch at its tap's chain and left the joined driver at
``sg13g2_buf_4``. The tap balancing had brought every tap to 2.775 ns, but after the joins tap 6, whose
buffer now drove both high ring SRAMs' branches, stood at 2.913 ns and tap 1 at 2.845 ns, and the
register skew rose to 0.282 ns. Delay buffers can only add, so the second balancing could not pull them
back. The second run (commit 7b00488) gives the joined tap or delay buffer ``sg13g2_buf_8``, the size that
drove the branches in 1.6; tap 6 then stood at 2.814 ns and tap 1 at 2.742 ns after the joins, and the
register skew at the stage fell to 0.231 ns.

.. list-table::
   :header-rows: 1

   * - figure, clock tree stage
     - release 1.6
     - 1.7, first run
     - 1.7, second run
   * - register latency, mean (ns)
     - 2.861
     - 2.795
     - 2.772
   * - register skew, slow / fast (ns)
     - 0.262 / 0.164
     - 0.282 / n/a
     - 0.231 / 0.111
   * - clock buffers (trunk, taps, delay and SRAM branch buffers)
     - 109
     - 71
     - 77
   * - tap delay buffers
     - 16
     - 14
     - 14
   * - SRAM delay buffers
     - 49
     - 23
     - 29
   * - lead of ``u_geometry`` / ``u_weight_lo`` / ``u_weight_hi`` (ns)
     - 0.732 / 0.860 / 0.912
     - 0.847 / 0.788 / 0.810
     - 0.766 / 0.804 / 0.795
   * - lead of the ring SRAMs (ns)
     - 0.27 to 0.32
     - 0.28 to 0.34
     - 0.26 to 0.30
   * - setup / hold after repair (ns)
     - +0.896 / +0.080
     - +0.993 / +0.110
     - +0.845 / +0.110
   * - hold buffers of the stage
     - 176
     - 202
     - 198

The clock reports (``reports/10_clock_tree_clock.rpt``) give the leads as the SRAM's late arrival against
the register mean. The west SRAMs joined the sixth net of tap 8's chain and the fifth of tap 9's, at 1.51
to 1.63 ns against a target of 1.975 ns, since the last nets of those chains would have brought them past
the target or to a fourth load, and three or four delay buffers made up the rest. The ring SRAMs of tap 1
joined its delay buffer's net and those of tap 6 the tap's own output. The second balancing added no
buffer. The repair after the tree holds hold at its new target of 0.11 ns.

Routing, ECO and final stage
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (Sign-off 12 build)
     - release 1.7, second run
   * - global route: setup / hold before repair (ns)
     - n/a
     - +0.771 / +0.003
   * - global route: hold buffers of the repair
     - 250
     - 60
   * - global route: overflow after the last pass
     - 3 tracks on 3 edges
     - 2 tracks on 2 edges
   * - ECO: endpoints below 0.11 ns before it, worst (ns)
     - 82, +0.063
     - 54, +0.070
   * - ECO: hold buffers, resized cells, nets rerouted
     - 1,136, 105, 116
     - 41, 14, 25
   * - final: setup at slow / hold at fast (ns)
     - +0.886 / +0.137
     - +0.926 / +0.111
   * - final: cells, cell area (um2)
     - 42,797, 641,844
     - 41,486, 631,466
   * - hold buffers in all
     - 1,562
     - 299
   * - router and antenna violations
     - 0, 0
     - 0, 0

``make compact-lp-hold-trace`` traced the ECO of 1.7 as record Compact 03 traced that of 1.6: its 41
buffers drive 40 pins, and 39 of them were below the target of 0.11 ns before the ECO (minimum 0.071 ns,
maximum 0.110 ns). ``make compact-lp-hold-trace-broken`` dropped one buffer from a copy of the files,
and the summary failed as it must (40 found against 41 in the log).

Sign-off and checks of the second run
-------------------------------------

The checks below ran on the second run's layout; record Sign-off 13 repeats them on the third.

``signoff run signoff/tabby_pwu_compact_lp.toml`` on this layout (8 threads, build inputs of commit 7b00488)
passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for the configuration yet::

  PASS  power        3 of 3 items passed, 410 s
  PASS  frozen       5 of 5 items passed, 510 s
  PASS  drc          3 of 3 items passed, 2061 s
  ERROR record       0 of 1 items passed, 0 s
  figures: ... cell_area_um2=6.3147e+05 wire_length_um=1.7358e+06 power_mw=66.807 period_ns=8.333 setup_slack_ns=0.94998 hold_slack_ns=0.064494 ...

The frozen check kept the outline, pin shapes, pin order, ports and logic of the routed 1.6 DEF. ``make
endpoint-slacks`` with ``SLACKS_RUN`` on that run and ``SLACKS_BUILD=build/compact_lp`` repeated the
comparison of record Power 02 on 1.7::

  slack_offsets: SRAM inputs            222 endpoints, flow less sign-off -0.027 to +0.047 ns, sign-off at a flow target of 0.110 ns: at least +0.063 ns
  slack_offsets: data inputs (D)       2107 endpoints, flow less sign-off -0.042 to +0.068 ns, sign-off at a flow target of 0.110 ns: at least +0.042 ns
  slack_offsets: scan inputs (SCD)     3962 endpoints, flow less sign-off -0.054 to +0.068 ns, sign-off at a flow target of 0.110 ns: at least +0.042 ns

The shift mode gave the same lines. In sign-off's views the leads at slow are 0.796 ns (``u_geometry``),
0.831 ns (``u_weight_lo``), 0.865 ns (``u_weight_hi``) and 0.26 to 0.30 ns (rings). The worst read is
``u_ring_even_lo``'s at +0.950 ns, then ``u_geometry``'s at +0.958 ns (1.6: +0.995 ns), and the least
SRAM input hold at fast is +0.098 ns (``u_ring_odd_hi``).

The floorplan check, the scan shift of the eight chains (3 x 508 and 5 x 507) on the final and placed
databases, the four-state check of the RTL and the final netlist, and the spare check (3,795 of 3,795
spares in place, farthest function cell 112.9 um) passed on 1.7, and each negative target failed as it
must (``make compact-lp-negatives``). ``make views-compact-lp`` built and read back every view, with the
timing models within 2, 3 and 2 ps of flat timing at slow, typical and fast, and ``make
views-lef-compare-compact-lp`` found the outline, pins and obstructions of the 1.7 abstract equal to those
of 1.6.

A second run of the whole sign-off with ``--record`` (6 threads, same build) wrote the configuration's 17
figures into ``runs/signoff.csv`` and gave ``SIGNOFF PASS tabby_pwu_compact_lp: 30 passed; not applicable:
rebuilt, levels, faults, record``.

Third run: the feed of the tree roots
-------------------------------------

The flow's clock report of the second run gave a worst clock pin slew of 0.411 ns (1.6: 0.254 ns) at the
clock pin of ``u_parker.u_parker_gate``. The last delay buffer of tap 9's chain, a ``sg13g2_buf_1`` that
the tap balancing had chosen for its delay alone, drove that gate and two roots of the tap's tree 350 um
away. Sign-off passed, since its slew check reads the register clock pins (79 ps at typical) and the
kit's limits, but a clock net of that slew is not one to hand off. The third run (commit 11fc05d) gives
the delay buffer before each tap's tree roots at least ``sg13g2_buf_4`` before the taps are balanced
again; four chains took it (taps 6, 7, 8 and 9).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - 1.7, second run
     - 1.7, third run
   * - clock tree stage: register skew, slow / fast (ns)
     - 0.262 / 0.164
     - 0.231 / 0.111
     - 0.231 / 0.144
   * - clock tree stage: clock buffers; tap and SRAM delay buffers
     - 109; 16 and 49
     - 77; 14 and 29
     - 75; 20 and 21
   * - clock tree stage: leads of the west column / rings (ns)
     - 0.73 to 0.91 / 0.27 to 0.32
     - 0.77 to 0.80 / 0.26 to 0.30
     - 0.77 to 0.78 / 0.28 to 0.34
   * - hold buffers of the three repairs
     - 176, 250, 1,136
     - 198, 60, 41
     - 181, 86, 66
   * - final: worst clock pin slew, flow (ns)
     - 0.254
     - 0.411
     - 0.146
   * - final: register skew at slow, flow (ns)
     - 0.317
     - n/a
     - 0.325
   * - final: setup at slow / hold at fast, flow (ns)
     - +0.886 / +0.137
     - +0.926 / +0.111
     - +0.936 / +0.110
   * - final: cells, cell area (um2)
     - 42,797, 641,844
     - 41,486, 631,466
     - 41,289, 630,651
   * - power, sign-off (mW)
     - 67.375
     - 66.807
     - 66.828

The ring leads of the third run are 0.281 ns (``u_ring_even_lo``), 0.296 ns (``u_ring_even_hi``), 0.306
ns (``u_ring_odd_lo``) and 0.337 ns (``u_ring_odd_hi``) at the clock tree stage, so ``u_ring_odd_hi``
misses the tolerance of 0.025 ns that design review P4 set by 0.012 ns; its padding stopped where no
size brought it nearer. A longer lead gives its reads more setup and its inputs more hold and takes
setup from its inputs, which keep +4.07 ns at slow in sign-off's view, so it was left as it is.

The larger last buffers made taps 8 and 9 early, and the second balancing gave them two and three more
delay buffers; with the west SRAMs' branches then later, each took one delay buffer instead of three or
four. The ECO found 70 endpoints below its target (second run: 54) and added 66 buffers. The power of the
third run comes from ``signoff run --only power`` on it (2 threads); its other sign-off figures are those
of record Sign-off 13, whose DEF of 1.7 equals this build's.

``make spare-reach SPARE_MARGIN=0.936``, with the third run's setup margin at slow in the flow, gave::

  spare_reach: o21ai_1 to a spare o21ai_1 to o21ai_1: 60 um +0.390 ns, 100 um +0.663 ns, 120 um +0.795 ns, 150 um +0.991 ns, 200 um +1.311 ns
  spare_reach: reach 140 um keeps the 0.936 ns margin with o21ai_1 to a spare o21ai_1 to o21ai_1

so the spare reach of 120 um holds for 1.7 as for 1.6 (130 um at 1.6's 0.886 ns).
