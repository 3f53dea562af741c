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
     - The reset pipeline, ``ready_q``, ``advance`` and both skid entries run
       on the ungated clock. Every clock gate opens while its region is in
       reset. The minimum reset length counts the gate's opening cycle.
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
