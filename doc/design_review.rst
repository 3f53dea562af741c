Tabby-PWU design review
=======================

The plan was reviewed before design work by working concrete cases through
it, and a second review of the plan added cases S1 to S4. Each row gives the failing case, its severity, the fix now in the
specification, and the bench run or layout run that covers it. Bench runs are
named by their plusargs (see the Tabby-PWU testbench guide).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After the arming packet, view 0 at full rate reads weights of groups
       that the Parker unit has not written yet. Waiting for the whole pass
       instead makes view 0 too slow, and a 512 x 2 view fails in every view.
     - high
     - ``s_axis_tready`` stays low after every accepted packet until the
       weights of the next view are written. The Parker unit starts view
       ``v+1`` only after finishing ``v`` and after the resampler has issued
       the first group of ``v``. The resampler issues a group only when the
       Parker unit has written it.
     - ``test=workload`` (view 0 compared and timed), ``test=small``
       (512 x 2 views, shorter than a Parker pass)
   * - R2
     - A reset during a stall leaves gated registers uncleared, and up to
       nine old beats leave the output after reset.
     - high
     - The reset pipeline, the ``advance`` register ``advance_q`` and both
       skid entries run on the ungated clock. Every clock gate opens while
       its region is in reset. The minimum reset length counts the gate's
       opening cycle.
     - ``test=reset`` runs (ready held low until the output skid is full,
       then a reset of minimum length)
   * - R3
     - After a reset in the middle of a packet, the rest of the packet is
       parsed as a new header and the geometry table loads offset.
     - high
     - ``s_axis_tuser[1]`` marks the first beat of every packet. After reset,
       beats are discarded up to the next one with ``tuser[1]``.
     - ``test=reset`` runs (reset ending at each beat of a packet, access in
       the first cycle after reset)
   * - R4
     - A short view followed by a packet deadlocks both ports, and a
       following full view is misaligned by the missing rows.
     - medium
     - A first-of-view or configuration beat before the last configured row
       ends the view there with ``status_error`` set. The resampler clamps to
       the last row received.
     - ``test=short``
   * - R5
     - A tilt of 3.5 rows needs nine ring rows and deadlocks, and 3 rows
       misses the view time.
     - medium
     - A packet whose filter line lies more than 2.0 rows from its output row
       is rejected and sets ``status_error``.
     - ``test=tilt`` (exactly 2.0 rows bit-exact, 3.5 rows rejected)
   * - R6
     - A weight with 16 fraction bits cannot hold 1.0, so unity-weighted
       samples of 0x8000 or more lose an LSB.
     - medium
     - Cosine, Parker and combined weights are unsigned Q1.15.
     - ``test=unity``
   * - R7
     - ``advance`` reaches clock gates and SRAM enables up to about 2.2 mm
       away, more than first estimated.
     - medium
     - The budget is stated for 2.2 mm, and ``advance`` drives the enables
       through at most one gate.
     - slow-corner report from the ``advance`` register to every clock gate
       and SRAM enable after the clock tree, kept in runs/
   * - S1
     - A packet that changes the geometry between views, without arming,
       leaves the next view with the old Parker weights, because they were
       written before the packet.
     - high
     - The Parker unit rewrites the next view's weights after every accepted
       packet, before any sample beat is accepted.
     - ``test=stalls`` runs (non-arming change of table, step and tilt
       between views)
   * - S2
     - A rejected packet overwrites the only copy of the geometry table if
       its words are written before the tilt check.
     - high
     - The tilt beat precedes the table words, the check ends before the
       first table write, and the rest of a rejected packet is discarded.
     - ``test=tilt`` (several views after a rejected packet with a new
       table)
   * - S3
     - A view that ends in the middle of a row either hangs or gives output
       that depends on stalls, and the row count at the output is undefined.
     - medium
     - The open row is completed with zero samples and counts as received.
       The output has exactly the rows received.
     - ``test=short``, ``test=stalls`` runs
   * - S4
     - Leftover sample beats after a packet are taken as view 0, so every
       later view of the scan gets the Parker weights of the next angle.
     - medium
     - After reset, after every packet and after the last configured row of
       a view, sample beats are discarded until one with ``tuser[1]``.
     - ``test=short``

Findings in the RTL
-------------------

Findings in the RTL of release 1.0 that cost area or test time but no
function are listed here. The frozen RTL is not edited for them. A change
after the freeze is a patch in ``eco/`` and an ECO on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 25 20

   * - id
     - finding
     - cost
     - fix
     - covered by
   * - F1
     - ``vsq_plus_one`` in each lane is 20 bits wide, but it holds
       ``token_vsq + 65536``, at most 327,680, which is below 2^19. Bit 19 is
       always 0, and so is bit 19 of its delayed copy ``vsq_plus_one_q``.
       Synthesis keeps both as flip-flops because it cannot bound the sum.
     - 8 scan flip-flops, two in each lane, or 0.2% of the block's 4,056
       flip-flops
     - Fixed in release 1.1. The patch ``eco/lane_row_term.patch`` narrows
       both registers to 19 bits and zero-extends the operand of
       ``square_sum``. The ECO removes the 8 flip-flops from the routed 1.0
       layout with the 4 gates that only computed bit 19, and turns the 4
       gates that read it into inverters.
     - Range proof (``make formal-range``), the bench, mutants and
       equivalence on the patched RTL, record ECO 01 and the sign-off of
       ``tabby_pwu_eco`` in record Sign-off 05

Range of the row term
~~~~~~~~~~~~~~~~~~~~~

The patch keeps the function at the ports only because ``token_vsq`` is
bounded, which no combinational comparison can see. The bound is proved
formally on the frozen RTL with SymbiYosys, by k-induction with both the
yices and the z3 engines (``make formal-range``, about 100 s).

The first proof runs the resampler from an arbitrary power-up state, with
``scan_en`` low, the clock gates modelled as latch-based cells, and free
inputs, stalls and later resets. Its region reset is held for the first 4
clock edges, the shortest reset that the specification allows. It shows that
``token_vsq`` never exceeds 262,144 after that reset. The bound is exact: a
``v`` magnitude of 32,768 reaches it. The second proof takes a lane whose
``token_vsq`` input keeps that bound, and shows that bit 19 of
``vsq_plus_one`` is 0 from the first advance cycle after the reset on, and
bit 19 of ``vsq_plus_one_q`` from the second. Three negative runs must fail
on their assertions: a bound of 262,143, a reset of 2 cycles and a lane
input bound of 458,752.

Some links rest on reasoning rather than on these proofs. The resampler and
the lanes take their resets from the same stage of the reset pipeline, so
they see the same reset edges. With bit 19 at 0, the 19-bit registers of
release 1.1 hold the values of the 20-bit ones and give the same ``sum``.
Until their first advance cycles after the reset, the two registers of 1.0
may still hold power-up values; those stages carry no valid token, so no
port shows them. The bench passes unchanged on the patched RTL and on the
netlists of both releases, and only lane 0 was run in the lane proof,
because the lane number changes only the column offset.


Review of the 140 MHz grade
---------------------------

The plan of the 140 MHz grade (specification, section Speed grade of 140 MHz)
was reviewed by timing the release 1.1 layout and the grade's second trial
layout (run grade_03) against it, in the functional, flow and shift modes and
with the extracted capacitance scaled by 1.12 and 0.88. No case failed
sign-off or the requirements. Each row below is a margin that the plan stated
more thickly than the layout bore out, or a claim that it did not support.
Slacks are setup at the slow corner and hold at the fast corner, in ns, from
the flow's nominal extraction unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan gave the SRAM inputs at least 0.08 ns of hold, but the
       routed ECO stage repairs only below 0.03 ns. Four ring data inputs
       had less: ``u_packet.write_data[23]`` to ``u_ring_even_lo`` ``B_DIN``
       +0.067 (+0.060 at 0.88 of the capacitance), against +0.072 on 1.1.
     - medium
     - The grade's routed ECO keeps the flow's 0.08 ns hold margin, and the
       SRAM lead rose to 0.90 ns, which adds hold at every SRAM input.
     - runs grade_05 and grade_06 (+0.086 at the worst SRAM input); record
       Sign-off 06
   * - G2
     - The lane 0 gate copies were balanced before the taps, and the tap
       delay buffers then moved them apart again: their register means lay
       0.112 ns apart at slow and 0.039 ns at fast on the routed layout.
       The copy count follows placement (six copies in 1.1, four here).
     - medium
     - The copies are balanced after the taps.
     - run grade_04 (0.044 ns at slow, 0.029 ns at fast)
   * - G3
     - The operand rebuild followed buffers only. The worst path of the
       trial starts at ``u_lane1.u_rsqrt.u_segment.product[1]``, whose 25
       loads hang behind one buffer and three inverters (1.05 ns), and the
       rule skipped it. Of the 27 rebuilt trees, the later repairs sized 58
       of 83 group buffers back to ``buf_1`` and every register back to
       ``sdfrbpq_1``, and the trial without the rebuild had the better slack
       (+0.300 against +0.284).
     - medium
     - The rebuild follows inverters too and hangs the inverted loads on
       one new inverter: it now rebuilds 222 trees. The later repairs may
       still size cells down where slack allows, and the plan no longer
       claims the sizes stay.
     - run grade_05 (register to register +0.326, from +0.302)
   * - G4
     - The margins table is at the flow's nominal extraction, while
       sign-off times the slow corner at 1.12 and the fast corner at 0.88 of
       the capacitance. Worst setup read +0.148 at 1.12 where nominal read
       +0.284, and sign-off's hold can read about 0.03 ns below the flow's.
     - low
     - The plan states the extraction of its table and that sign-off's
       figures are the ones that count.
     - record Sign-off 06
   * - G5
     - The SRAM lead was not 0.80 ns at every macro: 0.738 to 0.852 ns at
       slow, since the rings on tap 2 were later than their target even
       without delay buffers. The plan's derivation also used the macro's
       delay before the derate: 6.70 x 1.05 needs about 0.48 ns of lead,
       not 0.35.
     - low
     - The SRAM buffers join ahead of their tap buffer, so that every
       macro can reach the target, and the derivation is corrected.
     - runs grade_05 and grade_06 (0.86 to 0.91 ns at slow)
   * - G6
     - The row-position class timed ``position`` to ``position`` only. The
       worst path into the accumulator starts at ``cfg_tilt_slope[0]``
       (+0.841, against +0.910 for the class).
     - low
     - The class now times every path into ``position``.
     - ``make grade-margins``
   * - G7
     - The plan's port rows left out the status outputs (4.17 ns outside,
       2.98 ns inside at 7.142 ns) and ``scan_en``, which the flow times at
       the functional period to every scan enable and clock gate test input
       (+0.460 on the trial, +0.157 on 1.1 at 7.142 ns).
     - low
     - Both rows are in the table. ``scan_en`` stays free in the flow so
       that the shift paths get hold repair. Sign-off times it in the shift
       mode, where it is free, against 16 ns outside the 40 ns cycle, for
       setup and hold at every corner. The functional mode holds it at 0.
     - ``make grade-margins``
   * - G8
     - The grade stitches its chains by location, so their order differs
       from release 1.1 (chain 1 begins at
       ``u_parker.u_fall.high_product[3]`` in the grade), and test patterns
       of 1.1 do not apply to 1.2, though both have eight chains of 506.
     - low
     - The integration notes and the DFT guide say that the chain order is
       the grade's own and where its chain description is written.
     - grade scan check (``make grade-scan-check``)

Review of the low-power release
-------------------------------

The plan of release 1.3 (specification, section Low-power release) was
reviewed before the release's first layout, against the requirements, the
RTL of release 1.1, the flow scripts and the power run of record Power 01.
The review ran no layout. Figures are recomputed from that run's
per-instance power, pin activity and netlist, and from the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Sign-off reads hold at the fast corner 0.006 to 0.022 ns thinner than
       the flow (1.1: +0.072 in the flow, +0.066 at sign-off; grade_06:
       +0.086 and +0.064). With the routed ECO repairing only below 0.05 ns,
       a path could leave the flow at +0.050 and reach sign-off near +0.028,
       under the +0.066 ns that 1.3 must keep. The thinnest paths are scan
       hops between gated trees, and the plan adds gated trees.
     - high
     - The routed ECO stage repairs hold below 0.09 ns on the extracted
       wires. Margins of 0.10 ns after the clock tree and at global route
       were tried too (record LP 01): they added about 1,000 hold buffers
       and the routed hold before the ECO stayed at +0.066 ns, so they went
       back to 0.08 ns.
     - sign-off of 1.3, slack at the fast corner in both modes (+0.12 ns,
       records LP 04 and LP 06)
   * - L2
     - Gates enabled by ``advance`` and a load condition, or by reset alone,
       change the next state under reset. A row-term gate without reset
       keeps ``token_vsq_q`` at 1000 where 1.1 loads 1234 during reset; a
       gate of ``packet_angle`` (no reset value) that opens in reset loads
       a sample beat where 1.1 holds. The outputs do not change, but the
       proof of the 1.3 netlist against the 1.1 RTL fails.
     - medium
     - A register without a reset value gets (``advance`` or reset) and its
       load condition; one with a reset value gets reset, or ``advance``
       and its load condition. The row-term gates open in reset.
     - ``make lp-equiv-1-1``
   * - L3
     - The tilt check's registers do not load rarely: at ``tilt_step`` 0,
       in every cycle of a view, 1.1 loads ``tilt_addend`` from the sample
       data and clears ``tilt_product``. A gate on the tilt check would
       change their next state, and the plan's 496 bits and 2.57 mW could
       not be reproduced (295 configuration bits, 1.52 mW; 177 field bits,
       0.91 mW; 64 tilt bits, 0.42 mW).
     - medium
     - The tilt registers stay as they are, and the figures are restated.
     - ``make lp-equiv-1-1``; bench tests ``tilt`` and ``packets``
   * - L4
     - The output skid register loads when ``m_axis_tready`` falls with a
       valid beat waiting, so its gate enable would take the port's ready
       in the same cycle. The ready must enter only registers at the south
       port, and an enable without it saves almost nothing, since
       ``m_axis_tvalid`` is high in 90% of the workload.
     - medium
     - The output skid register stays on the free clock (0.35 mW).
     - sign-off of 1.3, sdc and structure checks
   * - L5
     - A row-term enable that compares the register with its input, with no
       reset value, gives an unknown enable in the first cycle after reset
       in a four-state netlist simulation; the gate then passes an unknown
       clock and the kit's flip-flop model keeps the register unknown for
       good, so the output data stay unknown. The RTL simulation hides it.
     - medium
     - The row-term gates also open during reset and in the first three
       ``advance`` cycles after it. Opening during reset alone was not
       enough: with a reset of four cycles the four-state netlist run still
       held the lanes' row terms unknown from the second view on (record
       LP 06).
     - ``make lp-netlist-bench``, the locked testbench on the 1.3 netlist in
       four states
   * - L6
     - P1 was overstated and overlapped R1 and R2: 641 tree cells are
       ``sg13g2_inv_16`` (27.9 pF, 3.07 mW internal), not 659, so a
       one-for-one change saves at most about 4.7 mW, and about 0.7 mW of it
       lies on branches that R1 and R2 stop. Each new gate costs about
       7.6 uW.
     - low
     - The plan states P1 at 3.5 to 4.5 mW beyond R1 and R2 and counts the
       gates' cost.
     - sign-off power run of 1.3
   * - L7
     - The plan said a longer insertion delay moves the ports' clock edges,
       but the port budgets count from the mean clock arrival. It gave
       +0.999 ns as the register-to-register slack, which is sign-off's
       worst, an SRAM read; the flow's register-to-register figure is
       +1.086 ns.
     - low
     - The text is corrected.
     - none needed

Review of the spare cells
-------------------------

The plan of release 1.4 (specification, section Spare cells) was reviewed
before its first layout, against the requirements, the routed layout and
netlist of release 1.3, its flow reports, record Sign-off 07 and the
group plan that ``scripts/spare_plan.py`` wrote for the 1.3 layout. The
review ran no layout and no sign-off. It recounted the groups, ties, sites,
blockages and routing use from the plan's output and the 1.3 DEF, counted
clock leaf nets, reset and scan pins in the DEF, ran a static timing
analysis of the 1.3 layout at the slow corner with sign-off's extracted
parasitics of release 1.3 (worst path +0.84 ns, an SRAM read, as in
sign-off), and computed the cost of a fix from the slow Liberty tables.
Every function cell lies within 200 um of every cell of some group (worst
191.9 um), no tie drives more than eight inputs, every planned cell stands
in a legal site of its row's orientation, clear of the macro blockages, and
the grid's Metal2 to Metal4 shapes in the core are rail via stacks, as
under the 1.3 cells. The group and unit counts (55 groups, 21 in the lanes,
19 beside the SRAMs), the leakage (3.16 nW a group at the typical corner)
and the counts of 100 and 40 groups at 150 and 250 um are confirmed.
Whether a flip-flop with a constant clock passes sign-off's constrained and
clocks checks was not shown either way. The plan was then revised as the fix
column says, to a reach of 120 um and 174 groups of 23 cells, before the
first layout of 1.4, and that layout passed sign-off's constrained, clocks
and frozen checks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP1
     - The distance bound leaves out the input slope. At 200 um the
       function cell's output slope reaches 0.69 ns, which slows the spare
       and the load cell too. On the worst register-to-register path of 1.3
       (``u_lane1.combined_weight_q[2]`` to
       ``u_lane1.u_scale.low_product[23]``, +0.905 ns), a spare
       ``sg13g2_o21ai_1`` put between ``_31587_`` and ``_31589_`` costs
       1.32 ns at 0.173 fF/um and 1.51 ns with sign-off's 1.12 times the
       capacitance and the 5% derate, not 0.75 ns. Even at 100 um the cost
       is 0.77 to 0.88 ns. ``sg13g2_o21ai_1`` and ``sg13g2_nor2_1`` are not
       the weakest cells either: ``sg13g2_nor4_1`` (50 cells) slows by
       18.8 ps/fF and ``sg13g2_a221oi_1`` and ``sg13g2_nor3_1`` by 14.1. On
       1.3, 246 flip-flop inputs have less than 1.5 ns of setup slack.
     - high
     - The section states 200 um as a reach bound only and gives the cost
       from the Liberty tables with the input slope, the sign-off
       capacitance and the derate (about 1.3 to 1.5 ns at 200 um with
       single-drive cells at both ends, about 0.5 ns less with the
       return leg from ``sg13g2_buf_2``). The sentence on paths with less
       slack than the worst goes. Every claim is timed at both corners, as
       the last claim step says. Applied as a tighter bound instead:
       ``scripts/spare_reach.py`` computes the cost in this way, legs of
       125 um with ``sg13g2_o21ai_1`` at all three places add 0.83 ns, and
       the plan takes 120 um (0.80 ns), which needs 174 groups.
     - ``make spare-reach``; spare check at 120 um (worst cell 113.9 um);
       no trial claim was made, which is left to the first metal fix
   * - SP2
     - Reset is synchronous. All 4,058 flip-flops of 1.3 have ``RESET_B``
       on an ``sg13g2_tiehi`` and reset through ``D``. A claimed flip-flop
       whose ``RESET_B`` is wired to the region's reset gets an
       asynchronous reset that the RTL does not have, so equivalence with
       the resynthesized netlist fails, and the reset then needs recovery
       and removal timing. A group has no ``sg13g2_tiehi`` to take
       ``RESET_B`` high in metal alone.
     - high
     - Each group also holds one ``sg13g2_tiehi``, which takes the spare
       flip-flop's ``RESET_B`` high from the start (six tie cells a group,
       1,265 cells added). Its output, which nothing reads, is then unknown
       in a four-state simulation. The claim step leaves
       ``RESET_B`` as it is and brings the region's reset into ``D``
       through a spare gate of the group. Applied: 23 cells a group,
       4,002 in all at 174 groups.
     - spare check (``RESET_B`` on the group's ``sg13g2_tiehi``);
       sign-off of the fix release, equiv and rtl
   * - SP3
     - The claim step assumes a clock leaf net with room near each group.
       Of the 598 leaf nets at flip-flop clock pins of 1.3, 246 already
       have eight sinks, and 564 lie behind a clock gate, so a flip-flop
       hung there loads only when that gate is open. No leaf net with fewer
       than eight sinks has a sink within 200 um of the centre of groups
       g00, g01, g02, g32 and g54, and 34 of the 55 groups have no
       free-running leaf with room within that distance.
     - high
     - The spare map lists, for each group, every leaf net with room
       within reach, with its clock gate or the free clock. A claim takes
       the leaf whose gate enable suits the new register (the stall rule
       needs ``advance`` in it), and the map marks the flip-flops of the
       five groups without such a leaf as not claimable. Applied in part:
       the spare map names, for each group, the nearest leaf net with room,
       its sinks and its distance (3.6 to 421 um, median 53 um on the 1.4
       layout), and the claim step asks for a leaf whose clock suits the
       register. The leaf's clock gate and a mark of unclaimable flip-flops
       are not in the map.
     - ``make views-spare-map``; open in signoff/pending
   * - SP4
     - The chains of 1.3 hold 508, 508 and six of 507 flip-flops. A
       claimed flip-flop stitched into a chain of 508 makes 509, two more
       than the others, which breaks the balance target and the floorplan
       check's chain balance. Left out of the chains, it breaks full scan.
       The scan check also deletes every flip-flop named ``spare_`` before
       it traces the chains, so its trace stops at a stitched one.
     - medium
     - A claimed flip-flop is always stitched, into a chain of 507 (six
       can take one), with ``SCE`` on a ``scan_en`` net with room (243 of
       the 723 nets that drive ``SCE`` pins have eight loads). The scan
       check skips only the spares that the map lists as unclaimed.
       Applied: the claim step stitches into a chain of 507, and the scan
       and floorplan checks leave out only the spare flip-flops whose
       ``SCE`` is still driven by a ``sg13g2_tielo``.
     - floorplan check and scan check of 1.4 (174 spare flip-flops left
       out); the negative case of a stitched spare is left to the fix
       release
   * - SP5
     - The ECO removes the 1,140 fill cells under the planned cells and
       refills the rest with new fill. These are start cells not named
       ``spare_``, yet the sign-off configuration of 1.4 keeps placement
       with only ``spare_*`` excepted and sets ``cells_removed`` to at most
       0 and ``cells_added`` to at most 1,210.
     - medium
     - The configuration lists the fill cells under ``except`` with their
       reason, or the goals count only cells that are not fill. A first
       trial layout is run through the frozen check and the goals before
       the layout of record. The first layout ran through sign-off's frozen
       check: it passed placement, since the check does not count fill
       cells, so no fill is excepted. ``cells_added`` is set to the planned
       4,002.
     - sign-off of 1.4, frozen and goals
   * - SP6
     - The claim step wires spare inputs to function nets without a
       fanout check. Of the 36,145 signal nets of 1.3, 1,257 already drive
       eight loads, the limit of the constraints, so a ninth load fails the
       electrical check.
     - low
     - The claim step moves a load of a full net behind the spare, or
       takes the signal from the group's ``sg13g2_buf_2``. Applied in the
       claim step.
     - sign-off of the fix release, electrical
   * - SP7
     - Figures of the section differ from the plan's output. Metal2 and
       Metal3 use averages 0.12 over the routed tiles (0.14 is Metal2
       alone) and reaches 0.49. The cell area is 254.02 um2 a group and
       13,971 um2 in all. The spare flip-flop's output is 0 after
       power-up only while ``RESET_B`` is low (see P2).
     - low
     - The figures are restated from the plan's log and the final layout's
       summary: the plan script's figure is the mean of Metal2 and Metal3
       over the tiles that carry wires (0.14, largest 0.48), and the area
       261 um2 a group with the ``sg13g2_tiehi``, 45,462 um2 in all.
     - ``make spare-plan``; ``build/spare/reports/17_final_summary.rpt``

Review of the extra-row fix
---------------------------

The plan of release 1.5 (specification, section Release 1.5, extra rows)
was reviewed before its first layout, with the requirements, the interface,
the patch, the claims, the ECO stage and the routed netlist and reports of
release 1.4 (record Sign-off 08). The review proved the function of each
tapped net from its cone in the 1.4 netlist, for every register state,
unreachable states included, with a SAT proof against the patched RTL's
terms; a copy with the fill term dropped failed. It worked the claims
through the cell functions, traced the clock leaf to the control clock gate
(four ``sg13g2_inv_16``, true polarity) and ``net8421`` to ``scan_en``
(eight inversions), walked chain 4 from its end (``fill_ends_view`` at
position 101 feeds ``state[0]`` at 102 directly), counted the loads of every
tapped net, and ran the packet unit alone on both RTL copies. It found no
wrong function and no high finding. It ran no layout and no sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The stage destroys the whole wire of each of the 28 changed nets
       and the detailed router may move neighbours too, while the plan
       said that only the changed nets are routed. The configuration had
       no ``nets_rerouted`` goal.
     - medium
     - The plan says that changed nets are rerouted in full and that the
       router may move neighbours. A ``nets_rerouted`` goal is set from the
       first routed layout.
     - sign-off of 1.5, frozen and goals
   * - X2
     - The clock leaf ``clknet_leaf_2__00464_`` (six sinks), the reset copy
       ``net7440`` and the scan enable ``net8421`` are rerouted, but the
       stage reported slack only at the four new endpoints and the
       design's worst paths.
     - medium
     - The stage writes the slack at every input on the tapped nets before
       the change and on every changed net after it, with the clock
       arrival at each clock pin (``16_fix_loads.rpt``).
     - ``make fix-gds``, record Fix 01
   * - X3
     - The locked testbench judges only the final flag. A flag wrongly
       raised by the discards of ``discard_clear`` or before the arming
       packets of ``discard_quiet`` would be hidden.
     - low
     - The directed bench's ``discards`` case, which checks the flag after
       every edge, is the test of record for these discards.
     - ``make fix-bench``, extra bench of the configuration
   * - X4
     - A rejected packet after a view, and a view ended by a zero fill,
       cannot be told from 1.4 at the ports, since the rejection and the
       fill set the flag themselves.
     - low
     - The specification says that the proof of the routed netlist against
       the patched RTL stands in for a test there.
     - sign-off of 1.5, equiv and rtl
   * - X5
     - The reach of ``u_packet.in_first`` passes on a load 70 um away,
       though its driver stands about 320 um away, and the reach was
       measured between cell origins.
     - low
     - The reach is measured between cell centres and the stage reports
       each tapped net's distance to its driver. The routed paths through
       the tapped nets are in the load report.
     - ``make fix-gds``
   * - X6
     - No diode can be added in metal alone, and the plan named no remedy
       should the 111 um leg to ``status_error`` break an antenna rule.
     - low
     - The plan lists a jumper to a higher layer near the gate, or a claim
       nearer the load.
     - sign-off of 1.5, antenna
   * - X7
     - The new register is ``spare_g72_sdfrbpq`` in the layout and
       ``u_packet.after_view`` in the RTL; a renamed register can slow or
       stall a proof.
     - low
     - Sign-off's equiv and rtl checks run on the first routed layout,
       each with its own output folder, before the whole run.
     - record Fix 01
   * - X8
     - The plan described ``_27092_`` as not ``view_done`` while reset is
       low, but its cone holds no reset.
     - low
     - The qualifier is dropped.
     - specification

Review of the compact derivative
--------------------------------

The plan of release 1.6 (specification, section Release 1.6, compact
derivative) was reviewed on 2026-12-26, before the first layout of the
derivative. The review read the requirements, the locked limits of the
derivative, its floorplan and pin scripts, the grid, clock tree and global
placement scripts that it reuses, and the material of release 1.5 (record
Sign-off 09): the routed layout and netlist, the placement of release 1.3,
the final reports, the path classes at the slow corner with extracted wires,
and records Spare 02 and Fix 01. It rebuilt the outline, rows and keep-outs
of the plan on the 0.48 um site grid from the macro views, counted the
connected macro pins and the nets between units in the 1.5 netlist, assigned
the placed 1.3 cells to units by the registers that their outputs reach, and
timed the 1.5 layout at the slow corner with wires extracted from its DEF
(worst +0.807 ns, against +0.839 ns in sign-off). It repeated the group cover
of the spare plan in a model that gives 173 groups on the 1.4 layout (174
planned) and 101 at a reach of 150 um (100 planned). It ran no layout step of
the derivative, no global route and no sign-off, and it did not look at
antennas, DRC or hold at the fast corner. Several parts of the plan hold. The
die of 2,745.60 x 858.06 um (2,355,890 um2, one site short of the limit), the
core of 2,327,784 um2 and the 64.8% at the start of global placement are
right. Every macro stands on the site grid inside the core, the west column
also on the row grid, the keep-outs touch without overlapping, and the hi
stack ends 0.43 um inside the east core edge, less than a site. The 21 west pins fit at a pitch of 12.98 um
from y = 588.17 um, and the 69 north and 68 south pins at 4.0 um in the centre
channel, in the order of release 1.5. ``weight_1`` takes the read data beside
the macro and four register hops follow to ``weight_5``. The farthest enable
of ``advance`` stays ``u_weight_hi``, about 1,780 to 1,980 um from
``advance_q`` against 1,841 um. The ``rst_n`` input kept +2.4 ns in 1.5 with
its port register 416 um from the pin, so the pin's move leaves ample margin. The
core holds 36 VDD and 37 VSS straps on TopMetal1, and the north-west zone
reaches the band over more than 600 tracks for about 150 nets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The Parker unit does not fit its channel. In the placed 1.3 netlist
       it holds 4,152 cells of 55,009 um2, 19,369 um2 of them in 305
       registers. With the 429 tie cells of the tied pins of ``u_geometry``
       and ``u_weight_lo`` (3,114 um2) and the 32 ``weight_1`` registers of
       lanes 0 and 1 (2,032 um2), the channel must take about 60,200 um2.
       Its 15 rows (56.7 um from y = 207.90 um, not 60.8 um) offer 45,047
       um2, so the load is 134%. Global placement, reused with a target
       density of 0.60, keeps about 27,000 um2 there and pushes the rest
       into the strip and the band.
     - high
     - Widen the Parker channel to 132 um between keep-outs, with
       ``u_weight_lo`` at y = 347.76 um and ``u_weight_hi`` at 506.52 um.
       The channel then has 34 rows (102,107 um2, 59% with the load above),
       and the north-west zone keeps 53 rows (200.8 um), where the west pins
       get a pitch of 9.56 um. The zone then reaches the band only through
       the strip (101.7 um between macros, 423 vertical tracks) and over
       ``u_ring_even_lo`` on Metal5, which is ample for its nets.
     - floorplan check of 1.6 (macro places); run Compact 01, share of the
       Parker unit's cell area inside the channel (at least 90%)
   * - C2
     - The channel's east end cannot carry its nets. In the 1.5 netlist 199
       nets reach logic on the two macro faces. On ``u_geometry`` these are
       32 used read bits, 64 write bits, 9 address bits, three enables and
       the clock, and on ``u_weight_lo`` 32 read bits, 32 write bits on 28
       nets, 32 mask bits on 8 nets, two addresses of 8 bits, four enables
       and two clocks. Another 429 pins are tied, each by a tie cell of its
       own. With the Parker unit in the channel, 329 signal nets of the
       placed 1.3 netlist join it and the two faces to the rest of the block
       (configuration and geometry writes from the packet unit, lanes 0 and
       1, the writes to ``u_weight_hi``, the read address from the
       resampler), besides scan nets. All of them leave through the east
       end, since Metal2 to Metal4 are blocked over the macros and Metal5
       runs east-west. Its 80.8 um between macros give 192 Metal3 and 192
       Metal5 tracks, 269 after the flow's 30% reserve for the detailed
       router. The plan counted about 250 nets against 380 tracks.
     - high
     - With the channel of C1 the east end is 152.6 um high, 363 tracks a
       layer and 508 after the reserve, about 70% used. The trial reports
       the overflow and the track use of the tiles between the macros at
       x = 700 to 810 um.
     - run Compact 01, global route of the placed cells with its overflow
       map
   * - C3
     - The reused clock tree stage takes its trunk height from all MX and R0
       macros, and ``u_weight_hi`` (MX) and ``u_weight_lo`` (R0) put it at
       y = 423.8 um, in the 21.8 um gap between the two weight buffers,
       inside their keep-outs, where no row exists. Eight trunk buffers land
       there (``clock_spine_1`` and ``_2``, ``clock_branch_1_0_2``,
       ``_2_0_1``, ``_3_0_1``, ``_3_1_1``, ``clock_tap_0`` and ``_1``), and
       legalization must move six of them at least 158 um. The root at
       (6.3, 743.9) um reaches ``clock_spine_1`` only around the weight
       column, with about 1,380 um of wire against 662 um. Taps 0 and 1
       take their sinks by x alone (x below 688.6 um), so each drives
       registers of both the Parker channel and the north-west zone, about
       350 um apart across the macros. The router adds about 1,100 um to
       such a branch (some 0.3 ns) that the tree builder, which estimates
       straight wires, does not see. The SRAM clock buffers of both weight
       buffers go 12 um from their pins towards the trunk, inside the
       macros (y = 288.1 and 559.5 um). The expected latency and skew have
       no basis.
     - high
     - Give the derivative its own trunk. The band comes from the ring rows
       only (y = 429.0 um), the spine runs from the root down the strip
       (x about 760 um) into the band, and the binary tree of eight taps
       spans x = 799 to 2,741 um. The west column gets two taps of its own,
       one in the Parker channel and one in the north-west zone, both fed
       from the strip with equal wire, and a register joins the tap of its
       zone. Each SRAM clock buffer stands 12 um outside the macro on the
       side that its pins face.
     - run Compact 02, a trial through the clock tree (no clock cell moved
       by more than one row at legalization, latency and skew at the slow
       corner); ``make compact-gds``, final clock report
   * - C4
     - The zone figures can be neither met nor measured. Global placement
       spreads every bin to its target density of 0.60, so the Parker
       channel cannot reach the planned 60 to 70%, the trial's rule of a
       zone above 70% can never fire, and the spare plan's limit of 75% on
       placed density never excludes a box. The north-west zone draws only
       about 5,000 um2 of logic of its own (the tie cells of
       ``u_weight_hi``, the ``weight_1`` registers of lanes 2 and 3 and the
       reset pipeline), not 35 to 50%.
     - medium
     - Judge the arrangement by the share of each unit's cell area inside
       its planned zone and by the largest move at legalization. Take the
       spare boxes where the placed density is at most the target plus
       0.05, and restate the zone table from the trial.
     - run Compact 01
   * - C5
     - The group count is scaled from 174 groups over the 1,840,000 um2 of
       free rows of 1.3, but the logic of 1.3 filled only 9,946 bins of
       10 um (about 995,000 um2), while the derivative's logic fills its
       rows. The plan's cover, repeated in the model above, needs 135 groups
       with an empty north-west zone and 155 with logic in every bin, not
       125, so up to 3,565 cells and 40,455 um2.
     - low
     - Restate the count as about 135 to 155 groups and up to 40,500 um2.
       The cap of 180 stands.
     - run Compact 01, group count of the spare plan; spare check of 1.6
   * - C6
     - The reach of 120 um spends 0.80 ns of the +0.837 ns margin of 1.3.
       The plan starts routing at +0.5 ns at placement and assumes +0.83 ns
       without a layout. In record Fix 01, six of the ten claimed spares
       measured above the reach model (``nand2_1`` 0.173 ns against
       0.117 ns), and no weak driver was tried. At a margin of 0.66 ns the
       reach is 100 um, and the same cover then needs about 225 to 250
       groups, above the cap of 180.
     - medium
     - Take the reach from the routed margin of 1.6 with
       ``scripts/spare_reach.py`` and hold the group plan to it. With less
       than +0.9 ns at placement, plan the groups for 100 um (about 250
       groups, 65,000 um2) before the first route, or mark in the spare map
       that a claim needs the group's ``sg13g2_buf_2`` on its long leg.
     - ``make spare-reach`` on the routed 1.6; spare check of 1.6 at that
       reach
   * - C7
     - A claimed flip-flop needs a clock leaf with fewer than eight sinks
       near its group. On 1.4, 246 of the 598 leaf nets had eight, and only
       141 of the 174 groups had a leaf with room within reach (record
       Fix 01). The derivative places its groups before the clock tree but
       makes no room for them, so about one group in five would again have
       no clock for its flip-flop.
     - medium
     - Build the tree with each group's spare flip-flop as a sink of the
       free clock, then tie its ``CLK`` low before timing repair, so that
       every group keeps a leaf with one free place beside it. The spare
       map names that leaf and its gate.
     - ``make views-compact``, spare map (a leaf with room within 120 um of
       every group)
   * - C8
     - The chains are cut by height over the whole core, but all 16 scan
       pins now stand between y = 588 and 848 um. Chains 0 to 5 start and
       end in stripes south of the north-west zone, 800 to 2,000 um from
       their pins. Chain 0 starts in the south part of the centre channel
       (about x = 1,504 um, y = 50 um), about 2,000 um from ``scan_in[0]``,
       and its end can lie at the west end of the Parker channel, about
       1,800 um from ``scan_out[0]`` around the weight column. About twelve
       such nets pass the Parker channel's east end and the strip. The pin
       script's comment on eighths of the band no longer holds.
     - low
     - Stitch the derivative's chains so that each starts and ends at the
       flop of its stripe nearest to the north-west zone, measured around
       the weight column, and correct the comment.
     - scan check of 1.6; run Compact 01, length of the scan port nets
   * - C9
     - The plan gives no power estimate, and release 1.5 leaves 0.94 mW
       (66.56 of 67.5 mW). The weight registers of lanes 2 and 3 now run
       from ``u_weight_hi`` at the west end to lanes near the east end,
       about 1,500 um further than in 1.5 on 32 bits. That is about 48 mm
       of wire, 11 pF with repeaters and sign-off's capacitance scale, and
       about 0.5 mW at a toggle rate of one in two cycles.
     - low
     - The trial estimates power on the placed database with the
       workload's activity, and the plan states the expected figure.
     - run Compact 01, power estimate; sign-off of 1.6, power
   * - C10
     - The path table says that every class that lengthens keeps 3 ns, but
       it leaves out the status outputs (+2.207 ns in 1.5, with the
       register 1,325 um from its pin, and 1,600 to 2,100 um in the
       derivative, about +1.9 ns) and the scan enable (+1.472 ns). The
       Parker unit's writes reach ``u_weight_hi`` only around the column's
       east end, and its data and mask pins spread over 684 um of the
       macro's top edge, so they run 1,000 to 1,700 um, not 700 um (about
       +4.5 ns, against +3.686 ns over about 2,900 um of wire in 1.5).
     - low
     - Add the status outputs and the scan enable to the table with these
       estimates, and correct the length of the Parker writes.
     - run Compact 01, margins of every class
   * - C11
     - The IR estimate scales 1.115 mV, which record Spare 02 traced to the
       solver's model of one spare's overlapping supply finger. The real
       peak of 1.3, 1.030 mV, sits on a rail end in the centre channel
       (x = 1,504 to 1,568 um) that one strap feeds, because the next lies
       over a keep-out. The derivative keeps that rail end and adds more in
       the strip, where each rail has one VDD strap (x = 736.12 um, 62.7 um
       from the rail's east end) and one VSS strap (773.92 um). Scaled by
       1.4 this gives about 1.5 mV, and a legalized spare can add a step of
       about 0.25 mV, far below 36 mV.
     - low
     - Restate the basis as 1.030 mV on rail ends fed from one strap. The
       grid needs no change.
     - sign-off of 1.6, IR
   * - C12
     - The requirements set a starting utilization of 52%. For about
       1,508,000 um2 this needs 2,900,000 um2 of core, more than the
       derivative's whole die, and the plan states 64.8% without saying that
       it departs from the target. The requirements relax no target.
     - low
     - The specification states that the outline of the second chip sets
       release 1.6 at 64.8%, and ``signoff/pending`` lists the 52% target
       as missed for 1.6, with its figure and cause.
     - floorplan check of 1.6 (64.8% +- 1); ``signoff/pending``

The plan takes the fixes of C1 to C5 and C9 to C12 as proposed. It took
the fix of C7 too, but the spare flip-flops as sinks of the tree cost
about 0.42 mW, and with them the derivative drew 67.80 mW against the goal
of 67.5 mW (record Sign-off 10), so the tree is built without them and the
spare map names each group's nearest leaf with room, as in release 1.5. For C6
it keeps the reach of 120 um, on the legs that record Fix 01 routed and
measured, and checks it again against the routed margin of 1.6. For C8 it
keeps the stitching of 1.3 by height, since the shift runs at 40 ns, and
the trial measures the scan port nets. For C4 the spare boxes took a
density limit of 0.65 at first. When the plan then left one cell of the
Parker channel uncovered, the limit went back to 0.75; the cause proved to
be a fault of the plan's scoring, not the limit (record Compact 01), and
the limit stayed at 0.75.

Review of the power recovery
----------------------------

The plan of release 1.7 (specification, section Release 1.7, power and area
recovery) was reviewed on 2026-12-27, before the first layout of 1.7. The
review read the
requirements, the locked limits of ``tabby_pwu_compact_lp``, the plan and
the section of release 1.6 before it, records Power 02 and Compact 03, the
tool notes on the hold repair of the ECO stage, the clock tree, global
route, ECO, grade and load scripts and the constraints. It worked on the
build of record Sign-off 12 and never wrote a database back. On the routed
1.6 database before the ECO (``13_detail_route``) it repeated the ECO's
repair without padding in memory, and it took each endpoint's hold slack
before and after. It then predicted sign-off's slack pin by pin as that
result less the pin's own offset between the flow's and sign-off's views of
the final 1.6 layout (the slack files of record Power 02). It read the
output ports' hold from sign-off's own slack table of 1.6. On the clock tree
stage of 1.6 (``10_clock_tree``, placement wires, flow corners) it walked
every tap chain and SRAM branch and timed them. It then applied the clock
changes of the plan in memory: the west SRAM buffers joined at the end of
their tap chains, the chain's last delay buffer at ``sg13g2_buf_4``, the
taps on their last trunk buffer, the taps and SRAM branch buffers at
``sg13g2_buf_4`` and the ring SRAM buffers after their tap. After each step
it timed the registers and the SRAM clock pins again. On the global route
database (``12_global_route``) it took out the 426 hold buffers of the two
repairs before routing and repaired hold again without padding at 0.08 ns,
on placement wires. It ran no layout of 1.7, no clock tree build, no
routing, no extraction of a changed layout and no sign-off. It did not
measure clock slew at each tree pin and corner, IR drop or the spare map's
leaves, and it did not rebuild 1.3 to 1.6 to compare DEFs. Figures from
placement wires are estimates for the routed layout.

Several parts of the plan hold. The unpadded ECO call again gave 73 hold
buffers and 10 resized cells, with hold 0.110 ns and setup +0.886 ns in the
flow's view. With each pin's own offset, the least sign-off hold at fast
comes to +0.077 ns in both modes, which beats the plan's bound of +0.038 ns.
The output ports, which the plan left out, are safe. In sign-off's slack
table of 1.6 the worst port (``m_axis_tdata[22]``) holds +0.228 ns at fast,
against +0.182 ns in the flow, so sign-off gives the ports 0.046 ns more
than the flow does. Hold at slow stays above +0.34 ns. Once their west SRAM
buffers join the end of the chains, the west column's SRAMs reach a lead of
0.80 to 0.91 ns at slow without any delay buffer. Taking the trunk buffer in
series with each tap out and using ``sg13g2_buf_4`` lowers the mean register
latency at slow from 2.861 to 2.777 ns. On placement wires the changes leave
no slew, capacitance or fanout violation. The savings in hold buffers stay
inside the plan's range of 0.25 to 0.30 mW (row P3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Joining the SRAM branches after tap balancing undoes the balance of
       the west taps. On the 1.6 clock tree stage both west chains end in an
       ``sg13g2_buf_1`` that the tap balancing chose for its delay.
       ``clock_pad_14`` takes 0.269 ns at slow (1.601 to 1.870 ns) and
       drives tap 8's two tree roots. ``clock_pad_5`` takes 0.260 ns (1.700
       to 1.960 ns) and drives tap 9's root and ``u_parker_gate``. These are
       the nets where the west SRAMs join, since the last net plus the SRAM
       buffer comes nearest below the target of about 2.06 ns. Upsizing both
       to ``sg13g2_buf_4`` and joining the three SRAM buffers moved the
       mean of the 684 west registers from 2.887 to 2.751 ns at slow (1.270
       to 1.218 ns at fast). The band's mean stayed at 2.855 ns, so the
       west column now runs 0.10 ns ahead of the band where it ran 0.03 ns
       behind, and the spread of register arrivals grew from 0.262 to 0.281
       ns. The paths between the Parker channel, the north-west zone and the
       band lose this much of their hold or setup. Tap 8's last chain net
       also carries four loads (two roots, ``clock_macro_0`` and
       ``clock_macro_6``), although the plan allows three.
     - medium
     - Decide the joins and the size of each chain's last driver before the
       taps are balanced. In ``lp2`` the balancing can offer only
       ``sg13g2_buf_4`` for the last delay buffer of a chain that feeds an
       SRAM, or it can run again after the joins. Let ``u_geometry`` and
       ``u_weight_lo`` join different nets of tap 8's chain (one a net
       earlier, with one more delay buffer), so that no chain net has more
       than three loads.
     - run Compact 04, clock tree stage: mean latency of each tap's
       registers before and after the SRAM joins, the load count of every
       chain net, and the west and band means
   * - P2
     - Without padding, the repairs before routing leave the routed ECO
       about three times as many endpoints below its target. On
       ``12_global_route`` of 1.6, 62 endpoints are below 0.11 ns on
       placement wires with the 426 hold buffers of the two earlier repairs
       in place. With them taken out, 160 endpoints are below 0.08 ns. An
       unpadded repair at 0.08 ns then inserted 176 hold buffers, 250 fewer
       than 1.6, which agrees with the plan's "about half". It left 172
       endpoints below 0.11 ns, because the targets before routing (0.08 ns)
       lie below the ECO's (0.11 ns) and padding no longer bridges the gap.
       In 1.6, 82 endpoints below target before the ECO took 73 unpadded
       buffers, so 1.7's ECO can expect roughly 150 to 250 buffers on the
       routed database, not 73, and as many rerouted nets. The same repair
       also made a setup pass (327 buffers, 1,441 resized cells), so this
       figure is an estimate.
     - medium
     - Give ``lp2`` a hold target of 0.11 ns in the repairs of the clock
       tree stage and of global routing, the ECO's own target, so that the
       cells go in before routing and the ECO fixes only what extraction
       changes. Otherwise state the expected ECO range and the router's
       clean result as a condition of the ECO stage.
     - run Compact 04, hold buffers by stage and endpoints below 0.11 ns
       after global routing; ``make compact-lp-hold-trace`` (endpoints below
       target before the ECO, buffers added); router violations of the ECO
       stage
   * - P3
     - The power estimate for hold repair holds only if row P2's buffers are
       counted. The 1,063 ECO buffers that the unpadded call drops draw
       about 0.22 mW (record Power 02: 1,030 drive only met pins, 0.216
       mW). The 250 buffers dropped before routing draw about 0.10 mW (the
       426 draw 0.170 mW, the total of 0.426 mW less the ECO's 0.256 mW).
       About 100 to 180 more ECO buffers (row P2) give back 0.02 to 0.04
       mW, which leaves 0.28 to 0.30 mW and 8,000 to 9,000 um2 at 7.26 um2
       a buffer. That is inside the plan's range, but at its top, so the
       power margin of 0.10 to 0.15 mW rests on the clock rows. The review
       found those rows at or above their estimates (P4).
     - low
     - Quote the hold saving net of the ECO's extra buffers. Keep the clock
       gate copies as the next step should the layout miss 67.0 mW.
     - sign-off of 1.7, power; run Compact 04, hold buffer count
   * - P4
     - The ring SRAMs need about two fewer delay buffers each, not one.
       With the taps on their last trunk buffer at ``sg13g2_buf_4`` and the
       ring SRAM buffers after the tap, their 1.6 delay buffers (six or
       seven each) give leads of only 0.060 to 0.128 ns at slow (0.044 to
       0.074 ns at fast), against 0.30 ns. The insertion delay falls by
       0.084 ns at slow, near the plan's 0.1 ns. This is no fault in itself,
       but if a ring SRAM joined after a chain's delay buffer instead of
       the tap, it could arrive later than its target, and the padding can
       only add delay. The block's worst path is a ring read (+0.907 ns at
       slow), so a ring lead below 0.30 ns lowers it.
     - low
     - Join each ring SRAM at the tap's own output net, where its arrival
       stays below the target, and check that each ring lead reaches 0.30
       ns within 0.025 ns. Count about 25 to 35 fewer SRAM delay buffers.
     - run Compact 04, each SRAM's lead on placement wires; sign-off of
       1.7, setup at slow (ring reads)
   * - P5
     - The pin-by-pin margins come from 1.6's tree and wires, and 1.7 moves
       the west leads. With the west branches joined, ``u_weight_hi``'s
       lead at fast falls from 0.409 to 0.358 ns. Its least predicted input
       hold in sign-off (+0.134 ns, ``B_DIN[14]``) then comes near +0.08
       ns. The least predicted endpoints overall, ``u_resampler.b_u[20]/D``
       and ``u_lane1.u_scale.product[11]/SCD``, hold +0.077 ns, 0.039 ns
       above the plan's own bound of +0.038 ns. No case below zero was
       found.
     - low
     - Run the slack comparison of record Power 02 again on the 1.7 layout
       before sign-off. Record the output ports from sign-off's own slack
       table, where they hold +0.228 ns or more, instead of leaving them out.
     - ``make endpoint-slacks`` on 1.7; sign-off of 1.7, hold at fast in
       func and shift
   * - P6
     - The grade machinery does not yet take a new grade. ``grades.tcl``
       rejects any grade but 120, 140 and lp, and ``grade_setting`` fails
       where a setting has no value for the running grade. The clock tree
       script writes ``sg13g2_buf_8`` for the trunk, taps and SRAM buffers
       directly. The three ``repair_timing`` calls carry their options in
       the stage scripts, and the option that turns padding off is the
       layout tool's, not OpenROAD's. A change made carelessly here changes
       1.3 to 1.6, and the plan names no check that shows the DEFs stay the
       same.
     - low
     - Add every new setting (tap, SRAM branch and last chain cell, SRAM
       join, hold targets) to ``grade_settings`` with values for 120, 140,
       lp and lp2. lp2's values must reproduce today's calls. Pass the
       padding option through a make variable in ``tools/``, empty for the
       old grades. Rebuild 1.6 through ``15_final`` with the changed
       scripts and compare it with the build of record Sign-off 12.
     - ``make compact-gds`` with the changed scripts, with DEF and stage
       hashes compared with those of record Sign-off 12; ``make signoff``
       of all releases
   * - P7
     - The spare map of 1.6 names the clock leaves of 1.6's tree. 1.7
       builds a new tree from ``8_detail.odb``, so every group's nearest
       leaf with fewer than eight sinks, and its gate, can change. Restarting
       from ``8_detail.odb`` is otherwise sound, since the spares and the
       placement are fixed there and the clock tree is the first stage that
       changes. The review did not count the leaves.
     - low
     - Write the spare map of 1.7 from its own final layout and run the
       spare check and ``make spare-reach`` against 1.7's routed margin.
     - spare check and ``make spare-reach`` on 1.7; ``make views`` for
       ``compact_lp``

The plan takes the fixes of P1 to P7. For P1 the taps are balanced again
after every SRAM has joined its chain, and a chain net keeps at most three
loads. For P2 the repairs of the clock tree stage and of global routing
take the ECO's target of 0.11 ns in 1.7. P3 sets the hold saving at 0.28 to
0.30 mW net. For P4 no SRAM joins a net that brings it later than its
target, and run Compact 04 reports each ring lead. For P5 ``make
endpoint-slacks`` runs again on 1.7, and for P7 the spare map and the spare
check run on 1.7's own layout. For P6 the new settings carry a value for
every grade, the layout tool's option comes from ``tools/``, and the 1.6
build with the changed scripts gave the DEF of record Sign-off 12 byte for
byte. The review did not measure port skew or IR. Sign-off's clocks and ir
checks of 1.7 cover them (record Sign-off 13): port skew 0.132 ns at slow
against 0.5 ns (1.6: 0.125 ns), and a static drop of 0.092% against 3%.

Review of the wide derivative
-----------------------------

The plan of release 1.8 (specification, section Release 1.8, wide
derivative) was reviewed on 2026-12-27, before the first layout of the
derivative. The review read the requirements, the locked limits of
``tabby_pwu_wide``, the plan with the sections on the floorplan and on
releases 1.6 and 1.7, the floorplan, pin, grid, placement, spare, trial and
clock tree scripts with the wide grade's settings, record Sign-off 14 with
its memory figures, and the slow and fast Liberty views of the kit's
1024x32 and 512x32 two-port and 1024x32 single-port macros beside those of
the 1.5 macros. It worked on copies of the wide build's grid database in a
folder of its own and wrote nothing back. On those copies it ran global
placement (4 threads, 4.5 s, 0.36 GB), scan stitching, detailed placement
with the spare plan, the placement trial with the SRAM leads as ideal
latencies and its global route, and the clock tree stage. The clock tree
stage stopped as released (row D1), so it was run from a copy of the
script with that one loop changed (19 s, 0.41 GB). Path classes were timed
on the trial's global route with a lead of 0.80 ns and of 0.35 ns, and on
the clock tree stage with propagated clocks and placement wires. The review
ran no global or detailed routing, no extraction, no ECO, no sign-off and
no IR, power, DRC or antenna analysis. It did not look at the spare map's
clock leaves, the scan shift or the proofs. Figures from placement wires
and every figure marked as an estimate are estimates for the routed layout.

Several parts of the plan hold. The floorplan stage counts 563,518 um2 of
standard cells and 1,498,152 um2 of macros, 51.87% of the core of 3,974,492
um2. The die of 4,006.80 x 1,001.70 um (4,013,612 um2, aspect 4.000) lies
31,388 um2 under the goal, and 262 and 264 rows would give 52.27% and
51.48%. The seven macros stand where the plan puts them. The 69 north and
68 south pins lie in the centre channel at a pitch of 4.0 um from x =
1,867.3 and 1,869.3 um, in the order of release 1.5, and the 21 west pins
lie between the ring rows at 9.69 um from y = 404.0 um. The access times of
the plan's SRAM table match the kit's views at the smallest load (7.408,
7.249 and 6.555 ns at slow, against 6.555, 6.417 and 5.255 ns). The global
route of the placed trial has no overflow, and its tightest tile is at 88%.
With ideal leads the trial's worst path is the tilt check,
``u_packet.tilt_ok_q``, at +0.620 ns. The spare plan covers the core with
293 groups, within the cap of 320: 6,739 cells and 76,553 um2 (13.9% of the
standard cells), with the farthest function cell 113.7 um from its group.
The clock tree joins every SRAM at its tap's own output or one delay buffer
later, and each comes within 0.06 ns of its target with at most two delay
buffers. So a lead of 0.80 ns is within reach of the chain joins of 1.7,
with the leads at 0.75 to 0.84 ns against the mean register at slow. That
mean is 3.209 ns on placement wires. Less the 0.12 ns by which the stage of
1.7 exceeded its sign-off (a target of 2.775 ns against 2.655 ns), it gives
about 3.09 ns in sign-off (estimate), inside the plan's 2.9 to 3.2 ns. The
grid has 53 VDD and 53 VSS straps on TopMetal1 and the script of 1.7, so
the plan's basis for IR holds, although the review did not measure the
drop.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The clock tree stage stops on the wide grade. With ``west_column``
       at 0 the list of west taps is empty, but the loop over it also runs
       over the two names ``parker`` and ``zone``. It therefore runs twice
       with an empty height, and ``add_run`` fails ("can't use empty string
       as operand of -") after the eight band taps are placed. ``make
       wide-clock`` and every later stage of 1.8 cannot run.
     - high
     - Loop only over the west taps that exist, for example with the names
       cut to the length of the list. The review's copy with that change
       built the tree. The same script builds 1.6 and 1.7, so both are
       rebuilt and compared with their DEFs.
     - ``make wide-clock``; ``make compact-gds`` and ``make
       compact-lp-gds`` with DEFs equal byte for byte to those of record
       Sign-off 14
   * - D2
     - The reads of the hi ring stack keep less than planned, and the trial
       cannot see it. At the clock tree stage, after repair, the read from
       ``u_ring_even_hi`` A_DOUT[30] into ``even_hi_q[30]`` has +0.351 ns
       and ``u_ring_odd_hi`` +0.376 ns, where the lo stack keeps +0.634 ns
       and the plan expects +0.44 ns. The lead is aimed at the mean of all
       4,079 registers, a target of 3.225 ns, and the SRAM clock pins
       arrive at 2.427 to 2.439 ns. The hi stack's capture registers hang
       on tap 5, whose mean is 3.181 ns (tap 2: 3.281 ns), and lie early in
       its leaf tree. ``even_hi_q[30]`` is clocked at 2.742 ns with the
       early derate, about 2.89 ns without it, so after OCV and 0.150 ns of
       CRPR the read sees a lead of about 0.45 ns, not 0.80 ns. With the
       same leads as ideal latencies, the trial gives this read +0.754 ns,
       0.40 ns more. In 1.7 the ring read at this stage (+0.945 ns) came
       within 0.01 ns of the final layout (+0.936 ns), so about +0.35 ns is
       the likely figure in sign-off, and it is the block's worst path.
     - medium
     - Aim each SRAM at the mean clock arrival of the registers that take
       its read data (ring output registers, Parker reciprocals,
       ``weight_1``), less its lead, and not at the mean of all registers.
       Failing that, give the hi ring macros their own ``sram_leads`` of
       about 1.0 ns. The tap's output leaves room for that, since the
       rings join there at 2.179 to 2.202 ns against the target of 3.225
       ns. Judge the reads on the clock tree stage, not on the trial.
       Each ring read must keep at least the plan's +0.44 ns there.
     - ring read report of the wide clock tree stage, with each SRAM's lead
       against its capture registers; sign-off of 1.8, setup at slow
   * - D3
     - The sign-off run is longer than planned, and its memory figure is
       not measured. The pool starts the wide run first and keeps four
       runs going, so the wide run holds one slot from start to end and the
       other eight share three. With the run times of record Sign-off 14
       (2,364 to 3,340 s) the pool ends near 8,700 s (estimate) instead
       of 6,333 s,
       even if the wide run takes 1.4 times as long (about 4,300 to 4,700
       s). With the builds and checks that gives about 2.9 hours, while
       the plan's lower figure of 2.6 hours needs a pool of about 7,900 s.
       The peak of 13 to 15 GiB is scaled by die area (1.36 times), but
       the macros hold 192 Kbit against 112 Kbit (1.71 times) and 1.58
       times the area. At 1.4 to 1.7 times the 8.2 to 10.8 GiB of the
       earlier runs, the wide run could peak at 13 to 18 GiB (estimate).
       With the three runs beside it at their peaks (8.98, 9.56 and 9.63
       GiB in the second half of the pool), the machine reaches 41 to 46
       GiB of its 47 GiB, with no swap. A run killed for memory fails the
       whole ``make signoff``.
     - medium
     - Before the first run of all nine, run the wide configuration's
       sign-off alone with its own ``--out`` and watch its peak. Then let
       the pool start a run only while the machine has more memory
       available than the largest measured peak. Give the time as about
       2.9 hours.
     - peak memory and time of that run; the machine's peak in
       ``build/memory`` of the first ``make signoff`` of nine releases
   * - D4
     - The path table expects 0.4 to 1.2 ns more than the placed layout
       gives, and it leaves out the scan enable. At the clock tree stage,
       after repair, the measured slacks are these. ``advance`` to a clock
       gate enable has +2.315 ns (``u_ring.u_odd_hi_gate.u_cell_tap6``)
       and to ``u_weight_hi`` B_MEN +2.637 ns, where the plan expects
       about +3.1 ns. The Parker unit to ``u_weight_hi`` has +2.530 ns
       (plan +2.9), the resampler to ``u_weight_hi``'s address +3.725 ns
       (+4.9), and the operands to lanes 0 and 3 +4.399 and +4.748 ns
       (+5.6). The packet unit has +3.597 ns to the geometry table and
       +4.330 ns to the ring writes (+4.4). The plan misses two effects: a
       gate's enable is checked at the gate's clock pin, ahead of its
       registers, and the SRAM pins lead the mean register by 0.77 to 0.84
       ns, not by 0.50 ns more than in 1.5. In the flow's own mode
       ``scan_en`` is timed at 8.333 ns, and from the west pin it reached
       the clock gates at -1.681 ns before the repair
       (``u_lane0.u_weight_gate.u_cell_tap0``, all of the worst 40 of 76
       failing endpoints at SCE pins). After the repair it has +1.198 ns.
       The status outputs have +1.639 ns and ``rst_n`` +2.259 ns. Nothing
       fails, but the repair spends cells on a ``scan_en`` path that
       sign-off never times at 8.333 ns.
     - low
     - Restate the table from these figures and add the scan enable, the
       status outputs and ``rst_n``. Give ``scan_en`` a planned buffer tree
       along the trunk so that the repair does not chase it.
     - advance and advance reach reports of the wide clock tree stage; the
       trial's path classes; sign-off of 1.8, setup at slow
   * - D5
     - Hold at fast has no planned figure, and two statements are off. The
       unpadded repair of the clock tree stage added 171 hold buffers (1.7:
       181). It left the scan inputs at +0.110 ns
       (``u_lane1.token_u_q[12]``) and an input port at +0.098 ns
       (``s_axis_tdata[13]`` into ``u_packet.skid_data[13]``), below its
       target of 0.11 ns. At fast the mean register clock is 1.424 ns and
       the SRAMs' 1.050 to 1.082 ns, a lead of only 0.34 to 0.37 ns. So
       the SRAM inputs gain about 0.2 ns over a ring lead of 0.30 ns (0.13
       to 0.18 ns at fast in 1.6), not the plan's 0.50 ns, which holds at
       slow only.
       The ECO repairs to 0.09 + 0.02 = 0.11 ns, not "below 0.09 ns". In
       1.7 sign-off saw up to 0.072 ns less than the flow on data inputs
       and held +0.072 ns at fast. Scaled by the longer tree (3.209
       against 2.775 ns at slow), the least hold at fast in sign-off comes
       to about +0.02 to +0.07 ns (estimate).
     - low
     - Correct both statements and state the expected range. Before sign-off,
       run the comparison of flow and sign-off hold at every endpoint on
       the wide layout, input ports included, and raise the target of any
       class that comes within 0.02 ns.
     - ``make endpoint-slacks`` on the wide layout; sign-off of 1.8, hold
       at fast in func and shift
   * - D6
     - The tree without a west column keeps parts that only the column
       needed. The strip lies at x = 4.32 um, so ``clock_lead_1`` and
       ``clock_strip_1`` are two ``sg13g2_buf_8`` within 22 um of the
       root, about 17 uW of internal power (8.7 uW each, record Power 02)
       for nothing. Tap 2's chain shows loads 2, 3 and 4, so one chain net
       carries four loads, where 1.7 allows three (design review P1). Both
       lo ring SRAMs join ``clock_tap_2_out``.
     - low
     - Skip a run shorter than a hop. Let the second SRAM of a tap join the
       next net of its chain, as 1.7 does.
     - wide clock tree stage log (chain loads, trunk cells)
   * - D7
     - Some of the plan's numbers are wrong. Each band has 53 rows between
       the keep-outs, 137,331 um2 for x = 709.9 to 1,395.4 um, not 157,500
       um2, which counts the keep-outs. The placed copy puts 64,478 and
       64,489 um2 of function cells there (0.47), plus 4,531 and 4,306
       um2 of spares (0.50), against the plan's 70,000 um2 at 0.45. That
       is still under the placer's 0.60. The grid has 53 straps of each
       net, 106 in all, not "53 straps". The fast read data leave the macros
       from 2.353 ns (the 512x32 macro's falling output), not 2.39 ns.
     - low
     - Correct the figures.
     - floorplan check of the wide derivative (``CHECK_LAYOUT=wide``);
       the trial's zone densities

The derivative's requirements and locked limits were reviewed before they
were locked. The fixes of that review stand in the limits and in the
specification, and the rows below restate its findings with the test or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Two of the rules conflict: the outputs must equal those of 1.5, but
       a slow read would need a register after the macro. With the lead of
       0.30 ns the 1,024-word ring read misses by about 0.07 ns at slow. A
       register after the macro delays every output beat of a 1.5 stream
       by a cycle, and one on the Parker or packet path moves
       ``s_axis_tready``.
     - medium
     - The derivative keeps the pipeline of 1.5 and closes each read by its
       SRAM's clock lead. A register is allowed only where the plan shows
       that no lead closes the read, and the specification then names the
       outputs that move.
     - ``make wide-compat`` (1.5 streams on both RTLs, traces compared
       cycle by cycle); sign-off of 1.8, setup at slow; row D2
   * - W2
     - The locked outline did not hold the strip's shape. A die of 3,600 x
       1,180 um meets the area goal but does not fit the channel.
     - medium
     - The goal ``die_aspect``, width over height, from 3.96 to 4.04.
     - sign-off goals of 1.8
   * - W3
     - A parameter in the released RTL would break the rebuild of 1.3 to
       1.7, since the patches of 1.3 and 1.5 carry the 7-bit group lines as
       context and their hunks would fail on a widened ``rtl/``.
     - medium
     - The derivative is ``eco/wide.patch``, applied after the earlier
       patches to a copy of the RTL.
     - ``make signoff``, with the DEFs of 1.0 to 1.7 equal to those of
       record Sign-off 14
   * - W4
     - The bench's figure names and the comparison of two RTLs did not fit
       the bench rules. Sign-off prefixes ``bench_`` to a figure, so a
       line ``FIGURE bench_view_cycles`` would be recorded under a doubled
       prefix and no goal would find it. One bench build cannot hold both
       RTLs, whose modules share names.
     - medium
     - The bench prints ``samples_per_cycle`` and ``view_cycles``. The
       comparison is a check of the project's own over two separate builds.
     - sign-off goals of 1.8; ``make wide-compat``, seen to fail on a
       broken input
   * - W5
     - The view bound was 32 cycles too kind, because doubling 16,800 also
       doubles the 32 cycles of the pipeline. By the specification's rule
       a 1,024 x 128 view takes 32,768 + 768 + 32 = 33,568 cycles.
     - low
     - ``bench_view_cycles`` at most 33,568.
     - sign-off goals of 1.8 on the sustained workload
   * - W6
     - The 64-bit geometry macro stores 32 bits that nothing reads, since
       the Parker unit reads bits 31:0 only. The 1024x32 single-port macro
       (416.64 x 336.46 um, about 7.25 ns) holds them. It saves 123,763 um2
       of macro and about 5.6% of the die.
     - low
     - The geometry table is the 32-bit macro, bits 63:32 of a geometry word
       are ignored, and the die goal is 4,045,000 um2, 263 rows at 4:1 with
       one row to spare.
     - the wide bench's full geometry load with nonzero upper words;
       sign-off goals of 1.8

The plan took every fix before routing. D1 and the west column's two runs
of D6 were fixed in the clock tree stage (7618522), which then rebuilt the
trees of 1.6 and 1.7 byte for byte. D2 counts each SRAM's lead from its
earliest capture register (7618522, 2ed1295): the hi ring then stood 1.065
ns ahead of the register mean and the ring reads kept +0.589 ns at the
clock tree stage (record Wide 01). D4, D5 and D7 corrected the plan's
figures (e3677ac). For D3, the wide derivative's first sign-off run took
1,641 s with a peak of 11.01 GiB (record Wide 02), below the estimate of 13
to 18 GiB, so the pool keeps four runs at a time. The chain net of tap 2
that carries four loads (D6) was left as it stands, since sign-off's clock
check found a clock pin slew of 75 ps on the routed layout.
