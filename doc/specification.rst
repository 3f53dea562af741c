Tabby-PWU specification
=======================

Tabby-PWU applies short-scan (Parker) redundancy weights and cone-beam cosine
weights to detector samples, after resampling each output row along a tilted
filter line. It sits between the detector-correction block to the north and the
ramp-filter block to the south of a cone-beam CT reconstruction ASIC. It is
hardened flat as the level ``tabby_pwu`` in IHP SG13G2 and runs from one clock
``clk`` at 120 MHz (8.333 ns).

The detector has up to 512 columns and 128 rows. Samples enter and leave on
64-bit AXI4-Stream interfaces, four 16-bit samples a beat. Configuration packets
travel in-band on the input stream. The ports, the packet format and every
outcome that you can see at the ports are given in the Tabby-PWU interface
document. This document gives the function, the arithmetic, the units and
their pipeline, the floorplan and the clocking.

Normal operation
----------------

You configure the block with one configuration packet that arms a scan. The
packet sets the detector size, the view angles, the short-scan range, the
cosine geometry and the tilt of the filter line, and it loads the geometry
table. The block then computes the Parker weights of view 0 and raises
``s_axis_tready``. From then on you send views. A view is ``rows`` detector rows
of ``groups`` beats each, in row order. Its first beat has ``s_axis_tuser[1]``
set and the last beat of each row has ``s_axis_tlast`` set.

For each input view the block sends one output view of the same size on the
output stream. Output row ``i`` is the detector resampled along the filter
line of row ``i``, weighted per column by the cosine weight of that row and
column and by the Parker weight of that view and column. The first beat of an
output view has ``m_axis_tuser[0]`` set and the last beat of each output row
has ``m_axis_tlast`` set.

Sample ``k`` of a beat is ``tdata[16k+15:16k]`` and belongs to column ``4g+k``
of group ``g``. A row of ``groups`` beats covers ``columns = 4 * groups``
columns.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - sample in and out
     - unsigned Q4.12, 16 bits
     -
   * - cosine, Parker and combined weight
     - unsigned Q1.15, 16 bits
     - 1.0 is 0x8000, the largest weight used
   * - view angle ``beta`` and its step
     - unsigned Q3.21, 24 bits, radians
     - wraps modulo 8 rad
   * - scan end ``scan_end`` (pi plus twice the half fan angle)
     - unsigned Q3.13, 16 bits, radians
     -
   * - Parker reciprocals ``ra``, ``rb``
     - unsigned Q4.12, 16 bits, 1/rad
     -
   * - detector coordinates ``u``, ``v`` and their steps
     - signed Q2.22, 24 bits, in units of the source distance D
     - wrap modulo 2^24
   * - tilt offset and slope
     - signed Q3.17, 20 bits, rows and rows per group
     -
   * - squared coordinate terms ``usq``, ``vsq``
     - unsigned Q3.16, 19 bits
     -

Rounding
~~~~~~~~

Every multiply rounds to nearest with ties up. Written out, a product ``p``
reduced by ``n`` bits is ``(p + 2^(n-1)) >> n``. No other rounding happens.
Truncations are named where they occur.

Arithmetic
----------

The reference model implements exactly the steps below, and
the RTL is bit-exact against it. In the formulas, ``>>`` on a signed value is
an arithmetic shift (floor), and ``min`` and ``max`` are on integers.

Cosine weight
~~~~~~~~~~~~~

The cosine weight of output row ``i`` and column ``c`` approximates
``1 / sqrt(1 + u^2 + v^2)``, where ``u`` and ``v`` are the detector coordinates
of the column and of the output row in units of the source distance.

1. ``u = (u0 + c * u_step) mod 2^24`` and ``v = (v0 + i * v_step) mod 2^24``,
   both read as signed 24-bit values. The row index ``i`` counts from 0 at the
   first row of each view.
2. ``u16 = u >> 8`` and ``v16 = v >> 8`` (truncation to signed Q2.14).
3. ``usq = (u16 * u16 + 2048) >> 12`` and ``vsq = (v16 * v16 + 2048) >> 12``.
4. ``s = 65536 + usq + vsq`` (unsigned Q3.16, at most 589,824).
5. If ``s >= 262144`` (s is 4.0 or more), ``c_w = 16384``. Otherwise
   ``index = (s - 65536) >> 12`` (0 to 47), ``fraction = s mod 4096`` and
   ``c_w = RSQ_BASE[index] - ((RSQ_DROP[index] * fraction + 2048) >> 12)``.

The reciprocal square root table has 49 entries,
``RSQ_BASE[j] = floor(32768 / sqrt(1 + j/16) + 0.5)`` for ``j`` from 0 to 48,
and ``RSQ_DROP[j] = RSQ_BASE[j] - RSQ_BASE[j+1]`` for ``j`` from 0 to 47. The
largest drop is 978, so it fits in 10 bits. ``RSQ_BASE[0]`` is 32768 and
``RSQ_BASE[48]`` is 16384.

Parker weight
~~~~~~~~~~~~~

The Parker weight of view angle ``beta`` and column ``c`` follows the
short-scan weighting of Parker, with the two ramps written through the
reciprocals ``ra = 1 / (2 (delta - gamma))`` and ``rb = 1 / (2 (delta + gamma))``
that the geometry table holds for each column. ``delta`` is the half fan angle
and ``gamma`` the column's fan angle. The host computes them, so the block
needs no divider.

1. ``b16 = beta >> 8`` (truncation to unsigned Q3.13).
2. ``t1 = min(32768, (b16 * ra + 512) >> 10)``.
3. ``diff = scan_end - b16`` as a signed value. If ``diff <= 0`` then ``t3 = 0``,
   otherwise ``t3 = min(32768, (diff * rb + 512) >> 10)``.
4. ``t = min(t1, t3)`` (unsigned Q1.15).
5. If ``t >= 32768`` then ``w = 32768``. Otherwise ``index = t >> 10`` (0 to 31),
   ``fraction = t mod 1024`` and
   ``w = SIN2_BASE[index] + ((SIN2_STEP[index] * fraction + 512) >> 10)``.

The table approximates ``sin^2(pi/2 * t)``. It has 33 entries,
``SIN2_BASE[j] = floor(32768 * sin^2(pi * j / 64) + 0.5)`` for ``j`` from 0 to 32,
and ``SIN2_STEP[j] = SIN2_BASE[j+1] - SIN2_BASE[j]`` for ``j`` from 0 to 31. The
largest step is 1606, so it fits in 11 bits.

At ``t1 >= 1`` and ``t3 >= 1`` the weight is 1.0, which is the flat part of
the short scan. Below ``beta = 2 (delta - gamma)`` the rising ramp applies and
above ``beta = pi - 2 gamma`` the falling ramp. Past ``scan_end`` the weight is
0.

Combined weight and output
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. ``cw = (c_w * w + 16384) >> 15`` (at most 32768).
2. The interpolated sample is
   ``x = (r0 * (256 - f) + r1 * f + 128) >> 8``, where ``r0`` and ``r1`` are the
   samples of the two bracketing rows in the same column and ``f`` is the
   group's 8-bit fraction (see Resampling).
3. With the gain bit ``gain`` of the configuration,
   ``y = (x * cw + (16384 >> gain)) >> (15 - gain)``.
4. The output sample is ``min(y, 65535)``.

With ``gain`` at 0 the output never exceeds the input, and a weight of exactly
1.0 passes a sample unchanged. With ``gain`` at 1 every output is doubled,
which is the normalisation that lets a short scan reuse the full-scan
back-projection scale. Saturation then applies to every doubled value above
65535.

Resampling
~~~~~~~~~~

The filter line of output row ``i`` crosses the detector at row position
``i + d(g)`` at group ``g``, with ``d(g) = tilt_offset + g * tilt_slope``
(signed Q3.17). The configuration check keeps ``|d(g)| <= 2.0`` for every
configured group, so ``d`` fits in 20 bits and never wraps.

1. ``r = i + (d >> 17)`` (floor to a whole row) and ``f = (d >> 9) mod 256``
   (the top eight fraction bits, truncated).
2. ``r0 = clamp(r, 0, last)`` and ``r1 = clamp(r + 1, 0, last)``, where
   ``last`` is the index of the last row received in this view.
3. All four columns of the group use the same ``r0``, ``r1`` and ``f``.

Near the first and last rows of a view the clamp repeats the edge row, as it
does for a short view. Rows are never taken from another view.

Configuration
-------------

Configuration packets are described bit by bit in the interface document. A
packet holds, in this order, a control beat (arm, table and gain flags,
``groups`` and ``rows``), the angle beat (``beta0``, ``beta_step``,
``scan_end``), the ``u`` beat, the ``v`` beat, the tilt beat, and, if the table
flag is set, one geometry word for each of the ``4 * groups`` columns.

Configuration takes effect between views. The first beat of a packet waits at
the input until every view in flight has left the output port and the Parker
unit is idle. The tilt check then runs on the tilt beat, before any table word
is written. A packet whose filter line lies more than 2.0 rows from its output
row at group 0 or at the last configured group is rejected. Its remaining beats
are discarded, the previous configuration and geometry table are kept, and
``status_error`` is set.

After every accepted packet that leaves a scan armed, the Parker unit writes
the weights of the next view from the new registers and table before any
sample beat is accepted. A packet with the arm flag restarts the scan at view
0 with ``beta = beta0``. A packet without it keeps the angle of the next view,
so its ``beta0`` is ignored, and its ``beta_step`` applies from the view
after. View ``n`` of a
scan therefore has ``beta_n = beta_(n-1) + beta_step`` modulo 2^24, with the
``beta_step`` in force when view ``n-1`` was weighted.

Input framing
-------------

The packet unit reads the input beats with this classification, where
``C = s_axis_tuser[0]`` and ``F = s_axis_tuser[1]``.

.. list-table::
   :header-rows: 1

   * - C, F
     - meaning
   * - 1, 1
     - first beat of a configuration packet
   * - 1, 0
     - later beat of a configuration packet
   * - 0, 1
     - first beat of a view (row 0, group 0)
   * - 0, 0
     - next sample beat of the current row

After reset, the packet unit discards every beat up to the next one with ``F``
set. Sample beats are discarded while no scan is armed. After every
configuration packet, and after the last configured row of a view, sample
beats are discarded until one with ``F`` set arrives. Beats with ``C`` set and
``F`` clear that arrive outside a packet are discarded. None of these discards
sets ``status_error``.

A row ends at its last configured group or at ``s_axis_tlast``, whichever comes
first. These cases end a row or a view early.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``tlast`` before the last configured group
     - the rest of the row is written as zero samples, the row counts as
       received, ``status_error`` is set
   * - last configured group without ``tlast``
     - the row ends there, ``status_error`` is set, and the following sample
       beats are discarded up to and including the next ``tlast``
   * - a beat with ``F`` set before the last configured row has ended
     - the open row, if any, is completed with zero samples, the view ends
       with the rows received so far, ``status_error`` is set, and the beat is
       then taken as the start of a view or of a packet

An output view has exactly as many rows as its input view received, and each
output row has ``groups`` beats. The resampler clamps to the last row
received.

Flow control
------------

``m_axis_tready`` enters only registers at the south port: the output
register's load enable, the skid entry, and ``advance_q``. The global enable
``advance`` is the register ``advance_q``. Out of reset it is high in a cycle
in which ``m_axis_tready`` was high in the cycle before, or in which the
output register and its skid entry were empty after the edge that began the
cycle. When ``advance`` is low, every pipeline register, clock gate and SRAM
enable of the block holds at the next edge. This includes the resampler
accumulator, the lanes, the weight and ring reads, the Parker unit and the
packet unit's input register and write path. The output register and its
skid entry, ``advance_q``, the reset pipeline, the input skid entry and the
Parker unit's pending-request flag run on the ungated clock. The request
flag holds a pass request that arrives during a stall, so that it is not
lost.

Seen at the ports, the block holds exactly in the cycles in which
``m_axis_tvalid`` is high and ``m_axis_tready`` was low in the cycle before,
and advances in every other cycle out of reset. A beat that waits at the
output with ``m_axis_tready`` low therefore stops the block in the following
cycle. ``m_axis_tvalid`` never waits for ``m_axis_tready``. An empty output
register is filled whatever ``m_axis_tready`` does, so the first beat of a
view reaches it while ``m_axis_tready`` is low, and a receiver that raises
``m_axis_tready`` only when ``m_axis_tvalid`` is high, as AXI4-Stream
allows, is served. Such a receiver takes at most one beat every two cycles,
since the block holds in each cycle in which a beat waits after a cycle with
``m_axis_tready`` low. A beat that the pipeline delivers while the port does
not take the output register's beat goes into the output skid entry. At
most one such beat arrives before the block holds, so the skid entry never
overflows. An assertion in the RTL checks that ``advance`` is low after every
cycle in which ``m_axis_tvalid`` is high and ``m_axis_tready`` is low.

``s_axis_tready`` is a register. It is low when the input skid entry is full,
while the packet unit is in reset, and from the cycle after a configuration
beat with ``tlast`` until that packet is processed and, while a scan is armed,
the Parker unit has written the weights of the next view. Without the last
rule, the first beat of view 0 would be accepted about 530 cycles before the
pipeline can use it. The input register behind it advances
only when ``advance`` is high and the write path can take its beat. A sample
beat's row can be written when the ring holds no row that an output row still
needs in its slot (see Row ring). After a packet that ends without ``tlast``,
``s_axis_tready`` stays high, and the beats that follow wait in the input
register and the input skid entry until the packet is processed and, while
a scan is armed, its Parker pass has ended.

Reset
-----

``rst_n`` is synchronous and active low, with a 4.2 ns input budget. It enters
a port register at the west edge and reaches every region through
``pwu_reset_pipe``, two more register stages. Every clock gate opens while its
region is in reset, so a reset during a stall still clears the gated
registers.

Hold ``rst_n`` low for at least 4 clock cycles. The reset pipeline takes 3
cycles to reach every region, the gates open in that cycle, and every
resettable register is cleared at the next edge. From the third edge after
``rst_n`` is first sampled low, ``s_axis_tready`` and ``m_axis_tvalid`` are low
and stay low while the reset lasts. ``s_axis_tready`` rises no earlier than the
third edge after ``rst_n`` is first sampled high, so no port accepts a transfer
while the logic behind it is in reset.

A reset clears the configuration (no scan is armed), the views in flight, the
output register and skid entry, ``status_error`` and ``status_busy``. The
contents of the three memories are not cleared. The ring and the weight buffer
are never read before they are written again. The geometry table keeps its
words, so the first packet after a reset must load the table for every
configured column. A word never loaded since power-up gives undefined weights.

Throughput and latency
----------------------

With ``m_axis_tready`` held high and a beat offered every cycle, one beat
enters and one beat leaves every cycle once a view is under way, for rows of 4
groups or more. The output of
row ``i`` starts when input row ``min(i + 3, rows - 1)`` has been written up to
the same group, so the output trails the input by three rows. A 512 x 128
view, from its first accepted input beat to its last output beat, takes at most
16,800 cycles (16,384 input beats, three trailing rows of 128 beats, and the
pipeline).

The bench reports two figures on the sustained workload: three back-to-back
512 x 128 views after an arming packet, with ready held high.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - target
   * - ``samples_per_cycle``
     - output samples of the workload over the cycles from its first accepted
       sample beat to its last output beat
     - at least 3.9
   * - ``view_cycles``
     - for each view, the cycles from its first accepted input beat to its last
       output beat; the largest over the views, view 0 included
     - at most 16,800

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - top
     - ``tabby_pwu``
     - wiring only
   * - packet unit
     - ``pwu_packet``
     - classifies beats, parses packets, holds the configuration registers and
       the tilt check, loads the geometry table, counts columns, rows and views
       on the input, writes the row ring, and fills early-ended rows with zeros
   * - Parker unit
     - ``pwu_parker``
     - once per view, reads the geometry table column by column and writes the
       next view's weights into the weight buffer
   * - row ring
     - ``pwu_ring``
     - four two-port 512x32 macros, their output registers, and free-row
       accounting
   * - resampler
     - ``pwu_resampler``
     - output row and group scheduling, the 20-bit row-position accumulator,
       bank and slot addresses, the shared fraction, ``u`` per group and ``vsq``
       per row
   * - lane (four)
     - ``pwu_lane``
     - interpolation, ``usq``, cosine weight by ``pwu_rsqrt``, combined weight,
       output multiply, rounding and saturation
   * - output stage
     - ``pwu_outbuf``
     - output register, skid entry and ``advance_q``, which drives
       ``advance``
   * - wrappers
     - ``pwu_sram_2p512x32``, ``pwu_sram_2p256x32``, ``pwu_sram_1p512x64``,
       ``pwu_clock_gate``, ``pwu_reset_pipe``
     - kit macros and cells behind stable ports

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - ``u_ring_even_lo``, ``u_ring_even_hi``, ``u_ring_odd_lo``,
       ``u_ring_odd_hi``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - row ring, port A reads, port B writes
   * - ``u_weight_lo``, ``u_weight_hi``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - weight buffer, port A reads, port B writes under a bit mask
   * - ``u_geometry``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - geometry table, one word a column

Row ring
~~~~~~~~

Rows carry a global row index that counts every row written since reset and
does not restart at a view. Row ``G`` lies in the even bank if ``G[0]`` is 0
and in the odd bank otherwise, at address ``{G[2:1], g[6:0]}``. The ``lo``
macro of a bank holds columns ``4g`` and ``4g+1`` (bits 15:0 and 31:16), and
the ``hi`` macro columns ``4g+2`` and ``4g+3``. Each bank holds four rows, so
the ring holds the last eight rows.

An output row ``j`` (global) reads rows from ``j - 2`` to ``j + 3``. Row ``G``
overwrites row ``G - 8``, which output rows up to ``G - 6`` read. The packet
unit therefore writes row ``G`` only when output rows up to ``G - 6`` have
issued their last ring read. An output row ``i`` of a view reads group ``g``
only when row ``min(i + 3, last)`` of the view has been written up to group
``g``. These two rules keep a read and a write of one address out of the same
cycle. The two rows of a group always differ in parity, except where the clamp
makes ``r0`` equal to ``r1``. Then both come from one bank and the resampler
reads that bank only.

The ring keeps one last-row flag for each of its eight slots, written when a
row completes, so that the resampler knows where a view ended.

Weight buffer
~~~~~~~~~~~~~

Address ``{p, g[6:0]}`` holds the weights of group ``g`` for views of parity
``p``. The ``lo`` macro holds columns ``4g`` (bits 15:0) and ``4g+1`` (bits
31:16), the ``hi`` macro columns ``4g+2`` and ``4g+3``. The Parker unit writes
one column a cycle through port B with a 16-bit mask.

The Parker unit starts view ``v+1`` only when it has finished view ``v`` and the
resampler has issued the first group of view ``v``, so the half of ``v+1`` has
no reader left. The resampler issues group ``g`` of view ``v`` only when the
Parker unit has written every group up to ``g`` of view ``v``. A view shorter
than one Parker pass (about 520 cycles) is therefore paced by the Parker unit.

Geometry table
~~~~~~~~~~~~~~

Address ``c`` holds the 64-bit word of column ``c`` exactly as the packet sent
it. The Parker unit reads ``ra`` (bits 15:0) and ``rb`` (bits 31:16). The packet
unit writes the table only while the Parker unit is idle, so a read and a write
never meet.

Pipeline
--------

The resampler issues one group token a cycle while ``advance`` is high. Cycle
0 is the cycle in which the token sits in the resampler's output registers and
the weight buffer read is issued. The weight path starts at once. The ring read
is issued four cycles later, in cycle 4, from a delayed copy of the token.

.. list-table::
   :header-rows: 1

   * - edge (end of cycle)
     - weight path
     - sample path
   * - 0
     - weight buffer captures its address; lanes register ``u`` and ``vsq``
     -
   * - 1 to 3
     - weight registered beside the macro, ``u16 * u16`` in two stages, ``s``
     -
   * - 4 to 5
     - reciprocal square root segment product, cosine weight
     -
   * - 6 to 8
     - cosine times Parker weight in two stages, one spare register stage
     -
   * - 4
     -
     - sample edge 0, ring captures the read address
   * - 5
     -
     - sample edge 1, ``DOUT`` of both banks registered beside the macros
   * - 6
     -
     - sample edge 2, operands registered in the lane after the bank select
   * - 7 to 8
     -
     - sample edges 3 to 4, interpolation in two stages
   * - 9 to 10
     -
     - sample edges 5 to 6, sample times combined weight in two stages
   * - 11
     -
     - sample edge 7, rounding and saturation, output register loaded

The latency from the ring read address to the output port register is 7
cycles of ``advance``, within the limit of 9. Two edges remain for a wire or
multiplier stage if placement needs one. Ring ``DOUT`` is registered with no
logic in between, because the macro's clock-to-output is about 6.6 ns at the
slow corner and leaves about 0.6 ns.

Floorplan
---------

The block is a fixed 4:1 east-west strip between the correction block to the
north and the ramp filter to the south. Utilisation is the standard-cell and
macro area over the core area, at the start of global placement on the
scan-replaced netlist. The core is sized for 52% from the first netlist and
never grows.

.. list-table::
   :header-rows: 1

   * - row
     - west zone
     - lo stack
     - centre channel
     - hi stack
     - east zone
   * - north (R0, pins face south)
     - ``u_weight_lo``
     - ``u_ring_even_lo``
     - input pins above
     - ``u_ring_even_hi``
     - ``u_weight_hi``
   * - centre band
     - packet unit, Parker unit, weight paths of lanes 0 and 1
     - sample paths of lanes 0 and 1
     - input and output registers, resampler
     - sample paths of lanes 2 and 3
     - weight paths of lanes 2 and 3
   * - south (MX, pins face north)
     - ``u_geometry``
     - ``u_ring_odd_lo``
     - output pins below
     - ``u_ring_odd_hi``
     - free

The south-east zone, east of ``u_ring_odd_hi``, holds no macro and no
blockage. It is left free to the placer, which uses only its west edge. The
weight paths of lanes 2 and 3 sit in the centre band below ``u_weight_hi``,
and nothing to the east or south draws logic into the zone, because the east
edge has no pins. ``make zone-census`` counts the cells on the layout of record
Sign-off 04. Of the zone's 182,536 um2 (x from 2,633 to 3,428 um, below the
centre band), the placed layout has 778 cells of 10,872 um2 (6.0%), all west of
x = 2,843 um, and the 585 um east of them hold no logic. In the final layout
filler cells cover 94.2% of the zone. The zone is the block's room for a later
change or for spare cells, and nothing is planned there.

Each even ring macro sits exactly above its odd partner, so a lane's two rows
arrive from the same x range. The macros are flush with the north and south
core edges. They block Metal1 to Metal4, so signals cross a macro row only in
the channels. The west edge carries ``clk``, ``rst_n``, scan and status pins.

Signals route on Metal1 to Metal5, with Metal1 left to the cell pins and rails, so the
router lays wires on Metal2 to Metal5. The power grid uses Metal1 rails, Metal5
straps (also across the macros' Metal4 supply pins) and TopMetal1 straps, which
are the block's supply pins. TopMetal2 stays empty for the top. Static drop is
at most 3% per rail.

Sizes and margins
~~~~~~~~~~~~~~~~~

The core follows from the scan-replaced netlist at the start of global
placement. Run place_02 counted 563,464 um2 of standard cells and 945,236 um2
of macros, 1,508,700 um2 in all. At 52% this needs 2,901,000 um2 of core. A
4:1 die of whole 3.78 um rows gives 225 rows, a core of 3,423.36 x 850.50 um
(2,911,568 um2, 51.82%) and a die of 3,432.24 x 858.06 um. The two macro rows
take 219.77 um each, which leaves a centre band of about 411 um for the logic
and the channels.

The timing budgets follow from the 8.333 ns period at the slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - margin
   * - register to register
     - 8.333 ns less 0.25 ns setup uncertainty, with 5% late derate on cells
       and wires
     - about 7.5 ns of logic and wire
   * - ring read
     - the macro's clock-to-output of 6.56 to 6.70 ns, derated to 6.9 ns,
       plus 0.335 ns setup, straight into the capture register
     - +0.84 ns at placement
   * - ``advance``
     - one cycle from the register at the south port to the farthest SRAM
       enable (``u_weight_hi``, 1,855 um) and every clock gate enable
     - +3.0 ns at placement
   * - input and output ports
     - 3.3 ns outside (3.75 ns for ``m_axis_tready``, 4.2 ns for ``rst_n``),
       so every port goes straight to or from a register
     - about 4 ns inside

Clocking and test
-----------------

There is one clock, ``clk``. The clock gates are ``pwu_clock_gate`` around
``sg13g2_slgcp_1``, one for each pipeline stage group in each region, enabled
by ``advance`` or by the region's reset, with ``scan_en`` on the test input.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - ``scan_en``
   * - ``func``
     - 8.333 ns
     - 0 by case analysis
   * - ``shift``
     - 40 ns
     - free, 16 ns outside

The top must hold ``scan_en`` low in functional operation, so ``func`` has
no ``scan_en`` path and does not read ``scan_in``. In ``shift``, sign-off
times ``scan_en`` to every scan enable and clock gate test input for setup
and hold at every corner, and the functional paths at 40 ns as the capture
cycle.

Scan uses eight chains balanced to within one flip-flop and stitched by
location after global placement. ``scan_in`` and ``scan_out`` are declared in
the RTL, with the outputs tied low there.

RTL freeze
----------

The RTL was frozen at commit bf62d56. The one later change of ``rtl/`` is
the repair of the global enable and of ``status_busy`` (commit 250a338,
sections Flow control and, in the interface, Ports), which every release
takes. Its outline, sized for 52% starting utilisation (51.82% in run place_02), is
now fixed in the floorplan script and held by the sign-off configuration's
goals.

.. list-table::
   :header-rows: 1

   * - outline
     - size
     - area
   * - die
     - 3,432.24 x 858.06 um
     - 2,945,068 um2 (3,432.24 x 858.06 = 2,945,067.85)
   * - core
     - 3,423.36 x 850.50 um (225 rows of 7,132 sites)
     - 2,911,568 um2

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and a netlist that no longer fits the outline stops the flow.


Changes after the freeze
------------------------

Every other change after the freeze leaves ``rtl/`` and the 1.0 flow as
they are. The change is a patch in ``eco/``
that ``make`` applies to a copy of the RTL in ``build/eco/rtl``. The patched
copy is synthesized again, and a scripted ECO stage edits the routed 1.0
database into the new release. A sign-off configuration of its own signs off
the result with the same limits, and holds the outline, pins, pin order,
ports, placement and clock tree to the 1.0 layout.

.. list-table::
   :header-rows: 1

   * - release
     - change
     - patch
   * - 1.1
     - ``vsq_plus_one`` and ``vsq_plus_one_q`` in every lane narrowed from
       20 to 19 bits (finding F1 of the design review), leaving 4,048
       flip-flops in eight chains of 506
     - ``eco/lane_row_term.patch``
   * - 1.3
     - after the 1.1 patch, 12 new clock gates and one narrowed, for the
       registers that load only on a configuration packet or once a detector
       row (section Low-power release); built afresh, not by an ECO, with
       4,058 flip-flops in chains of 507 and 508
     - ``eco/low_power.patch``
   * - 1.4
     - no RTL change: groups of spare cells added to the routed 1.3 layout by
       an ECO (section Spare cells)
     - none
   * - 1.5
     - after the 1.3 patch, the ``after_view`` register that flags extra rows
       (section Release 1.5, extra rows); built afresh with its own spare
       groups
     - ``eco/extra_rows.patch``


Speed grade of 140 MHz
----------------------

Release 1.2 is a second speed grade of release 1.1 at 140 MHz (7.142 ns), for
scanners that need a shorter view time. It is a drop-in for release 1.1: the
same function (the frozen RTL with the 1.1 patch, applied to a copy), ports,
pins, pin order, outline, macros and their places, supply grid and scan
interface (eight chains of 506). Releases 1.0 and 1.1 stay as they are.

The grade is built afresh from synthesis to GDS in ``build/grade140`` by the
same stage scripts. ``make`` sets two variables for it: ``FUNC_PERIOD``, which
the constraints read as the functional period, and ``FLOW_GRADE``, which
selects the grade's column of the stage settings in ``flow/grades.tcl``. Every
other setting, and the floorplan, pin, grid and scan scripts, are those of
release 1.0. No port budget, uncertainty or derate changes: the requirements
give the neighbours' budgets in nanoseconds, and the scan and status budgets
stay at their 120 MHz values. The shift clock stays at 40 ns. The chains are
stitched by location as in release 1.0, so their order is the grade's own.

Margins at 7.142 ns
~~~~~~~~~~~~~~~~~~~

The table derives each path class's margin at 7.142 ns as the table of sizes
and margins does at 8.333 ns, and then measures it. ``make margins-1.1-at-140``
times the routed release 1.1 layout at both periods with the flow's nominal
extraction, flow constraints (``scan_en`` free) and OCV, and gives the worst
setup slack at the slow corner in each class. The period takes 1.191 ns from
every setup path. Sign-off reads the slow corner at 1.12 times the nominal
capacitance and the fast corner at 0.88 times, so its figures, not these,
decide.

.. list-table::
   :header-rows: 1

   * - path
     - derivation at 7.142 ns
     - 1.1 layout at 8.333 ns
     - 1.1 layout at 7.142 ns
     - plan of the grade
   * - register to register
     - 7.142 ns less 0.25 ns setup uncertainty, with 5% late derate on cells
       and wires: about 6.5 ns of logic and wire
     - +1.086
     - -0.105 (``u_parker.rise_reciprocal[4]`` into the Parker multiplier,
       1.5 ns of it in a chain of the smallest buffers and inverters)
     - rebuild the operand fanouts, and repair at the grade's period
   * - ring read
     - the macro's clock-to-output of up to 6.70 ns, 7.04 ns with the 5%
       derate, plus 0.335 ns setup, against 6.89 ns: the macro needs its
       clock about 0.48 ns ahead before any wire or buffer
     - +0.995
     - -0.196 with the 1.1 lead of 0.30 ns; the slack is the lead less
       0.50 ns
     - lead of 0.90 ns: about +0.40
   * - geometry read
     - as the ring read, into ``rise_reciprocal`` and ``fall_reciprocal``
       through one buffer
     - +0.987
     - -0.204; the lead less 0.50 ns
     - lead of 0.90 ns: about +0.40
   * - weight read
     - the weight is registered beside the macro
     - +2.048
     - +0.857
     - no constraint on the lead
   * - SRAM inputs, setup
     - one cycle from a register to an address, data or enable pin, less
       the lead
     - +2.815
     - +1.624 (``u_weight_hi`` enable from ``advance``, 1,855 um)
     - each 0.1 ns of further lead costs 0.1 ns: about +1.0 at a lead of
       0.90
   * - ``advance``
     - one cycle from the register at the south port to the farthest SRAM
       enable and every clock gate enable
     - +2.815
     - +1.624 (the same SRAM enable)
     - as the SRAM inputs
   * - row-position add
     - every path into the resampler's 20-bit ``position`` accumulator, one
       add a cycle
     - +1.977
     - +0.786
     - none needed
   * - input ports
     - 3.3 ns outside (3.75 ns for ``m_axis_tready``, 4.2 ns for ``rst_n``),
       3.59 ns inside (3.14 and 2.69 ns), straight into a register
     - +1.889
     - +0.698
     - none needed
   * - output ports
     - 3.3 ns outside, 3.59 ns inside, straight from a register
     - +3.565
     - +2.374
     - none needed
   * - status outputs
     - 4.17 ns outside, 2.98 ns inside, straight from a register
     - +2.330
     - +1.139
     - none needed
   * - ``scan_en``
     - timed by the flow at the functional period to every scan enable and
       clock gate test input, 3.3 ns outside; sign-off times it only in the
       shift mode
     - +1.348
     - +0.157
     - none needed

Hold does not follow the period. On the 1.1 layout the thinnest hold at the
fast corner is +0.072 ns into ``u_weight_lo`` data (flow constraints) and
+0.066 ns between two copies of lane 0's weight clock gate (sign-off, func
mode).

Clock plan of the grade
~~~~~~~~~~~~~~~~~~~~~~~

* Trunk, taps, gate copies and tap balancing as in release 1.0.
* Every SRAM is clocked 0.90 ns ahead of the register mean at the slow
  corner, against 0.30 ns in release 1.1. The ring and geometry reads need
  at least 0.50 ns of lead to meet setup, and 0.90 ns leaves them about
  0.40 ns, above the register-to-register paths. The weight macros take the
  same lead, though their reads don't need it: the thinnest hold of the 1.1
  layout is at a weight data input, and an earlier macro clock adds to hold
  at every SRAM input. The cost is the same 0.60 ns at every SRAM input's
  setup, which leaves about 1.0 ns at the farthest enable. Each SRAM
  buffer joins the trunk ahead of its tap buffer, one buffer earlier than
  in release 1.1, because from the tap some rings could not reach the lead
  even without delay buffers. Delay buffers then set each macro within
  about 0.03 ns of its target. At the fast corner the lead is about 0.38 ns.
* Budget at the macro inputs: setup at least 1.0 ns at the slow corner, and
  hold at least the flow's hold margin of 0.08 ns at the fast corner, which
  the routed ECO stage of the grade keeps too (0.03 ns in release 1.0).
* The copies of lane 0's weight clock gate drive trees of about 20 to 150
  registers, whose register means differ by up to 0.20 ns. After the taps
  are balanced, the grade pads the earlier copies with delay buffers behind
  the gate until the means lie within about 0.03 ns, so that a path from
  one copy to another sees no more skew than one inside a copy. The number
  of copies follows placement (six in release 1.1, four in the grade).
* Operand fanouts: for each multiplier operand register that the grade
  names (the Parker reciprocals, difference and beta, the lanes' fraction,
  interpolated sample, segment product and magnitude), whose output reaches
  at least 12 loads through two or more levels of buffers or inverters,
  those cells are removed. The loads that took the inverted value hang on
  one new inverter, the loads of each polarity are split into groups of at
  most eight, each behind one buffer at its centre, and the register takes
  the stronger size. This runs after the tree is built and before timing
  repair, which may size the new cells down again where slack allows.
* Setup repair aims at 0 ns and hold repair at 0.08 ns at both corners, as
  in release 1.0.

Nothing of the floorplan moves: the outline, pins, macros, grid and chain
count are those of release 1.1, and the grade's synthesis at 7.142 ns (32,092
cells, 4,048 registers) starts global placement at 51.81% utilisation, within
the outline's 52%.


Low-power release
-----------------

Release 1.3 is a low-power build of release 1.1 at 120 MHz, a drop-in for it:
the same ports, pins, pin order, outline, macros and their places, supply grid
and scan interface (eight balanced chains). Its goal is at most 67.5 mW on the
sustained workload at the typical corner, against 72.18 mW for release 1.1.
Releases 1.0, 1.1 and 1.2 stay as they are.

Like the 140 MHz grade, the release is built afresh from synthesis to GDS by
the same stage scripts, in ``build/lp`` with ``FLOW_GRADE=lp`` and the
functional period of 8.333 ns. Its RTL is a copy of the frozen RTL with the
1.1 patch and then ``eco/low_power.patch`` applied.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Record Power 01 breaks down sign-off's power figure of the routed 1.1 layout
on the workload (72.18 mW). The SRAM accesses are set by the function: every
weight read and all but 0.7% of the ring reads are used. So the 25.37 mW of
the seven macros stay, and the goal takes 4.7 mW, 10% of the other 46.8 mW.

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
     - where
   * - sequential
     - 23.74
     - 4,048 flip-flops, 5.9 uW each on average, most of it at the clock pin
   * - clock network
     - 14.57
     - 886 tree cells (14.10 mW), 641 of them ``sg13g2_inv_16``, and 46
       clock gates
   * - combinational
     - 8.50
     - logic, repair and hold buffers
   * - macros
     - 25.37
     - four ring, two weight and one geometry SRAM
   * - leakage
     - 0.01
     - (counted in the groups above)

Two findings decide the plan. First, 3,774 of the 4,048 register bits are
clocked in every cycle of the workload, and 3,061 of them on average keep
their value. About 790 bits load only on a configuration packet or once a
detector row, yet sit behind gates that open in every ``advance`` cycle and
hold their value through a recirculating multiplexer: the packet unit's
configuration registers (295 bits, 1.52 mW) and field registers (177 bits,
0.91 mW), the output buffer's skid register (64 bits, 0.35 mW), and the
lanes' row terms ``token_vsq_q``, ``vsq_plus_one`` and ``vsq_plus_one_q``
with the resampler's row registers (287 bits, 1.34 mW). Second, the tree
builder drives most clusters of eight flip-flops with ``sg13g2_inv_16``,
whose input of 43.5 fF is about 12 times that of ``sg13g2_buf_4``. The 641
tree inverters load the level above with 27.9 pF, which is 4.8 mW at 1.20 V
and 120 MHz, and draw 3.1 mW of internal power.

Changes
~~~~~~~

Each gated register keeps the next-state function of release 1.1, register
by register. Under the gate it replaces, a register of 1.1 either loaded a
new value or held its own through a multiplexer, and the new gate opens
exactly when the old gate was open and the register was to load. Where the
register has a reset value, a reset counts as a load. So a register without
a reset value gets the enable (``advance`` or reset) and its load condition,
and one with a reset value gets reset, or ``advance`` and its load condition.

.. list-table::
   :header-rows: 1

   * - change
     - expected saving
     - cost
     - why the function holds
   * - R1: clock gates for the registers that load rarely (packet
       configuration and field registers, resampler row registers), each
       enabled as above by its own load condition
     - 2.7 mW of flip-flop power and about 0.5 mW of leaf clock power
     - about ten clock gates at 7.6 uW each; the recirculating
       multiplexers go
     - each register's next state is that of release 1.1
   * - R2: one gate per lane for the row terms, enabled by reset, or by
       ``advance`` when any of the three registers would change
     - 1.1 mW of flip-flop power and 0.2 mW of leaf clock power
     - four gates and a comparison of 57 bits per lane
     - as R1: 1.1 loads these registers in every open cycle, and the gate
       closes only where each would load its own value
   * - P1: clock tree from ``sg13g2_buf_2``, ``_4`` and ``_8`` without
       inverters, clusters driven by ``sg13g2_buf_4``, and tap balancing
       from ``sg13g2_buf_1`` to ``_4``
     - 3.5 to 4.5 mW beyond R1 and R2 (input capacitance about 25 pF less,
       internal power of the cluster drivers)
     - slower edges at the flip-flops, and a new skew between branches
     - no logic change
   * - P2: power recovery at global route, cells sized down on paths with
       more than 0.60 ns of setup slack, then hold repaired again
     - up to 0.5 mW of combinational power
     - setup slack down to about +0.6 ns at global route
     - no logic change

The other registers stay as they are. The tilt check's registers
(``tilt_addend``, ``tilt_product``, ``tilt_bits``, ``tilt_ok_q``) load in
every cycle of a view, and the input skid register loads the beat in flight
while ``advance`` is low. The output buffer's skid register would need the
port's ``m_axis_tready`` at a clock gate's enable, and the ready must enter
only registers at the south port, so it stays on the free clock too.

Without a reset, a row-term gate whose enable compares an unknown register
with its input would hold the register at an unknown value for good in a
four-state netlist simulation, though not in silicon. The reset in R2's
enable loads the three registers in every cycle of the reset, which lasts
longer than the three cycles that their values need to become known.

Timing and area. The slowest register-to-register paths of release 1.1 keep
+1.086 ns at the slow corner in the flow (sign-off's worst, +0.999 ns, is an
SRAM read), so P2's margin of 0.60 ns at global route aims at no less than
+0.30 ns after extraction. The port budgets count from the mean clock
arrival, so a longer insertion delay moves only the spread of the port
registers around the mean. Hold at the fast corner must stay at +0.066 ns or
better, and sign-off has read hold 0.006 to 0.022 ns thinner than the flow.
So the routed ECO stage repairs hold below 0.09 ns on the extracted wires.
The gates and comparators add about 300 cells, and about 470 multiplexers
go, so the release fits the outline of 1.1.

Stall rule and latency. Every new gate enable holds ``advance``, or the
region's reset, so the gate closes in every cycle in which the block holds
(section Flow control). An assertion beside the present ones checks each.
No pipeline stage is added or removed, so the latency from the ring read
address to the output register stays 7 cycles, within the limit of 9.

Equivalence. The equivalence tool proves the 1.3 synthesized netlist equal
to the 1.3 RTL, and the 1.3 netlist equal to the 1.1 RTL, register by
register. Sign-off's bench runs the locked testbench on the 1.3 RTL and its
netlists.

Outcome
~~~~~~~

Records LP 01 to LP 06 measure each change on routed layouts with
sign-off's power check. The clock gates (R1, R2) alone, with the clock tree
settings of release 1.1, gave 67.12 mW: sequential power fell by 3.30 mW and
the clock network by 1.88 mW, because the branches behind the new gates stop.
The tree of inverters with the slew aim of 0.15 ns (P1) took 1.20 mW more,
for 65.92 mW; the builder still sizes most cluster drivers as
``sg13g2_inv_16``, but no longer uses ``sg13g2_buf_16``, whose internal power
is about twice an inverter's. Power recovery (P2) saved 0.05 mW for 0.28 ns
of setup slack, so the release leaves it out. A tree from buffers, the
plan's first form of P1, drew 1.42 mW more than that of release 1.1, and
margins of 0.10 ns on hold before routing added about 1,000 hold buffers
without thickening the routed hold, so neither stayed.

The four-state simulation of the netlist found the case of finding L5 in the
row-term gates: a reset of four cycles ends before the squares behind the
row term are known, so the enables compared unknown values and held the
registers unknown. Each row-term gate therefore also opens in the first
three ``advance`` cycles after reset, counted by a two-bit register, which
keeps each register's next state that of release 1.1.

Clock tree of the layouts with the repaired RTL. Each group of at least 16
free registers on one tap and one side of the trunk (the input skid, the
output register and its skid entry among them) hangs behind an
``sg13g2_buf_4`` of its own, whose net the tree builder clusters with the
gated nets (``FLOW_FREE_TREES=1`` in the 1.3 build; three groups, on taps 3
and 4). Left on the tap net, those registers each took a leaf cell of their
own. Release 1.4 builds on this layout; releases 1.0 to 1.2 and 1.5 build
their trees without it. In record Sign-off 17, 1.3 draws 67.147 mW (clock
network 12.37) against the goal of 67.5 mW, with +0.810 ns of setup at slow
and +0.107 ns of hold at fast.


Spare cells
-----------

Release 1.4 is release 1.3 with groups of spare cells added to its routed
layout by a placement ECO, so that a later functional fix can be made in
metal alone. It is a drop-in for release 1.3: the same function, ports,
pins, pin order, outline, macros, grid, clock tree and scan chains. Nothing
of 1.3 moves, is resized or is removed but fill, and the spares are tied
off, so the RTL and the synthesized netlist of 1.4 are those of 1.3.

Group contents
~~~~~~~~~~~~~~

A group holds the kinds that a metal fix most often needs, in the drive
strengths that the netlist uses most. Synthesis of 1.3 builds its logic
mostly from ``sg13g2_o21ai_1`` (3,969 cells), ``sg13g2_a22oi_1`` (3,100),
``sg13g2_inv_1`` (3,030), ``sg13g2_nand2_1`` (2,952), ``sg13g2_nor2_1``
(2,649), ``sg13g2_xnor2_1`` (2,554) and ``sg13g2_a21oi_1`` (2,072), and
4,027 of its 4,058 registers are ``sg13g2_sdfrbpq_1``. It maps no
multiplexer cell, but a fix that selects between two values needs one.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - tied inputs
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 2 low
   * - inverter, strong
     - ``sg13g2_inv_4``
     - 1
     - 1 low
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - 1 low
   * - NAND, NOR
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 8 low
   * - AND, OR
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 4 low
   * - XOR, XNOR
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 4 low
   * - AOI, OAI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - 10 low
   * - multiplexer
     - ``sg13g2_mux2_1``
     - 1
     - 3 low
   * - scan flip-flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D``, ``SCD``, ``SCE``, ``CLK`` low, ``RESET_B`` high
   * - tie
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1
     - none

A group has 17 spares and 6 tie cells, 261 um2 of cell area. The strong
inverter and the buffer drive the long leg of a fix back into the function.

Every input of a spare is tied by one of the group's own tie cells, which
stand inside the group's box, so no tie net leaves the group. A tie cell
drives at most eight inputs, the fanout limit of the constraints, and the
plan assigns each spare's low inputs to the nearest ``sg13g2_tielo`` with
room for all of them. The flip-flop's ``CLK`` is tied low, so it draws no
clock power, and the clock tree of 1.3 keeps its sinks. Its ``RESET_B`` is
tied high by the group's ``sg13g2_tiehi``, as the ``RESET_B`` of every
register of the design is: the design resets synchronously through ``D``.
Its output, which drives nothing, stays at its power-up value, unknown in a
four-state simulation. Its ``SCE`` and ``SCD`` are tied low and it joins no
chain, so the eight chains of 1.3 stay as they are, at 508, 508 and six of
507. The spares' outputs are left unconnected.

Distance to a group
~~~~~~~~~~~~~~~~~~~

A fix that uses a spare adds two wires to a path: from the function cell to
the spare, and from the spare back to the load. Every function cell must
lie within 120 um of every cell of a complete group (Manhattan distance
between cell centres), so neither wire need be longer than 120 um.

The bound follows from the setup margin that release 1.3 keeps, +0.837 ns
at the slow corner (record Sign-off 07). ``scripts/spare_reach.py`` takes
the delay and slew tables of the slow Liberty view, the platform's signal
wire of 0.173 fF and 2.07 ohm per um, sign-off's capacitance scale of 1.12
at the slow corner and the late derate of 5%. It computes what the two legs
add to a fix, over the same fix with no wire: the driver's larger load, the
spare's slower input slope and larger load, the load cell's slower input
slope, and the wires' own delay. With ``sg13g2_o21ai_1``, the most used
cell, at the driver, as the spare and at the load, legs of 125 um add
0.83 ns, so the plan takes 120 um, which adds 0.80 ns and keeps the margin.

.. list-table::
   :header-rows: 1

   * - fix
     - legs of 60 um
     - 120 um
     - 200 um
   * - ``o21ai_1`` to a spare ``o21ai_1`` to ``o21ai_1``
     - +0.39 ns
     - +0.80 ns
     - +1.31 ns
   * - ``o21ai_1`` to a spare ``buf_2`` to ``o21ai_1``
     - +0.24 ns
     - +0.46 ns
     - +0.76 ns
   * - ``nand2_1`` to a spare ``nand2_1`` to ``nand2_1``
     - +0.26 ns
     - +0.53 ns
     - +0.87 ns
   * - ``nor4_1`` to a spare ``nor2_1`` to ``nand2_1``
     - +0.50 ns
     - +1.04 ns
     - +1.72 ns

A fix driven by one of the weakest cells (``sg13g2_nor3_1``,
``sg13g2_nor4_1`` and ``sg13g2_a221oi_1``, 520 cells of 1.3) spends more
than the margin at 120 um and must use a nearer group or a buffer. Every
claim is timed at both corners before it is made.

Number and places
~~~~~~~~~~~~~~~~~

The groups are placed by ``scripts/spare_plan.py`` from the routed 1.3
layout (``make spare-plan``). It maps the routing of the layout in tiles of
20 um, as wire length over track length on each layer, and finds every box
of 40 um by six rows whose free sites (fill or empty) can hold a whole
group. It then covers the function cells greedily: it takes the box that
brings the most cells within reach of all its cells, among boxes whose
Metal2 and Metal3 use, averaged over the 3 x 3 tiles around it, is at most
0.30, until every function cell is covered. Groups do not overlap. Metal2
and Metal3 carry the short connections of a fix. Their mean use in 1.3 is
0.14 over the tiles that carry wires and 0.48 in the tightest tile, so a
group's pins can be reached from every side.

On the 1.3 layout of record Sign-off 07 the plan needed 174 groups, none of
them above the use limit, and the table below gives that plan. On the layout
rebuilt with the repaired RTL it needs 162 groups (3,726 spares and ties),
and 167 on release 1.5 (record Repair 01). The groups follow the logic, since the cover is weighted by the
function cells: the lanes take 74, the packet unit 21, the Parker unit 13,
the output buffer 8 and the resampler 6, and the registers beside the ring,
weight and geometry SRAMs 52. A reach of 150 um would need 100 groups and
one of 200 um 55, but a fix at those distances would spend more than the
margin.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - groups
     - at most 180 (174 on the 1.3 layout of record Sign-off 07)
   * - spares
     - 17 a group, 2,958 in all
   * - tie cells
     - 6 a group, 1,044 in all
   * - cells added
     - 4,002, 10.4% of the 38,422 placed cells of 1.3
   * - cell area
     - 45,462 um2, 7.7% of the 593,430 um2 of standard cells
   * - leakage
     - 3.2 nW a group at the typical corner (0.55 uW in all), 13 nW at the
       slow one; no switching power, since every input is constant

Building the release
~~~~~~~~~~~~~~~~~~~~

A scripted ECO stage reads the routed 1.3 database in its own build folder
(``build/spare``). It removes the fill cells that overlap each planned cell,
places the spares and ties in the planned sites, connects the ties and the
supplies, fills the leftover sites, marks the spares fixed and untouchable,
and routes only the new tie nets incrementally. Every spare and tie carries
the prefix ``spare_``, with its group in the name (``spare_g07_nand2_0``).
The sign-off configuration ``tabby_pwu_spare`` holds outline, pins, pin
order, ports, placement, clock tree and logic to the 1.3 layout, with the
spares excepted by their prefix.

Claiming a spare
~~~~~~~~~~~~~~~~

The spare map, a hand-off view of 1.4, lists every group with its place,
its unit and the nearest clock leaf net with fewer than eight sinks, and
each cell with its place and the tie of each input. A fix claims a spare as
follows:

#. Take the nearest complete group to the function cells that the fix
   touches, and in it a spare of the needed kind that no earlier fix
   claimed.
#. Cut the spare's inputs from their tie net and wire them to the function
   nets, and wire its output to the loads. The tie cell stays with its
   other loads, and a tie net left with no load stays as it is. A function
   net that already drives eight loads, the fanout limit, hands one of them
   to the spare or feeds the spare through the group's ``sg13g2_buf_2``.
#. For the flip-flop, wire ``CLK`` to a clock leaf net with fewer than
   eight sinks that carries the clock the new register needs, free-running
   or behind the right clock gate; 246 of the 598 leaf nets of 1.3 already
   have eight. Keep ``RESET_B`` on the tie high and bring a reset in through
   ``D``, as every register of the design does. Stitch it into a chain of
   507 flip-flops, with ``SCE`` on a ``scan_en`` net that has room, so that
   the chains stay within one flip-flop of each other.
#. Route the changed nets in metal alone, time the changed paths at both
   corners, and mark the spare claimed in the map.

Release 1.5, extra rows
-----------------------

A view that carries more rows than its packet configured tells the system
that the correction block and this block disagree on the row count.
Releases 1.0 to 1.4 discard such rows without a trace. Release 1.5 still
discards them and also sets ``status_error``. It is the RTL of release 1.3
with one patch, built afresh in the outline, pins and floorplan of releases
1.3 and 1.4 and given spare groups as release 1.4 is. Release 1.4 stays
valid for a top that does not take the change.

Extra rows
~~~~~~~~~~

A sample beat (``tuser[0]`` clear) without ``tuser[1]`` that arrives after
the end of a view and before the next beat with ``tuser[1]`` is a row beyond
the configured count. The packet unit discards it, as before, and sets
``status_error``. A view ends when its last configured row is complete or
when a beat with ``tuser[1]`` ends it early. The tail of a last row without
``tlast`` on its last group is discarded after the view has ended, so it
counts too, though the missing ``tlast`` has already set the flag.

Every other discard keeps its outcome and leaves the flag as it was:

.. list-table::
   :header-rows: 1

   * - beats discarded
     - ``status_error`` in 1.5
   * - sample beats after the last configured row, up to the next beat
       with ``tuser[1]``
     - set
   * - configuration beats without ``tuser[1]`` after a view
     - unchanged
   * - beats before a scan is armed
     - unchanged
   * - later beats of a rejected packet, and beats after it
     - unchanged (the rejection has set it)
   * - sample beats up to ``tlast`` after a row without ``tlast`` on its
       last group, inside a view
     - unchanged (the missing ``tlast`` has set it)
   * - beats after a reset, before a packet arms a scan
     - unchanged (low after the reset)

The flag is cleared as before, by reset and by an arming packet whose tilt
check passes. After a reset no beat counts as an extra row until a view has
ended.

Two rows of the table cannot be told from release 1.4 at the ports: the
rejection itself sets the flag, and a view that a zero fill ends has set it
too. For these, the proof of the routed netlist against the patched RTL
stands in for a test.

The flag rises at the edge that discards the beat from the packet unit's
input register. Counting the edges at which the block advances from the
edge that accepts the beat at ``s_axis``, that edge included, the beat moves
into a free input register at the first and is discarded at the second. The
block holds at an edge when ``m_axis_tvalid`` is high before it and
``m_axis_tready`` was low at the edge before (section Flow control), and
advances at every other edge. So the flag rises at the first edge after the
accepting edge, later by one for each edge from the accepting edge on at
which the block holds. A beat that arrives while
the last row's last beat still waits in the input register for room in the
ring waits in the input skid entry, and moves on when that beat is
written.

Change to the RTL
~~~~~~~~~~~~~~~~~

The packet unit gains one register, ``after_view``, on its control clock
gate with the other control registers. A view's end sets it and a beat with
``tuser[1]`` in the input register clears it. The end wins in the same
cycle, since a view of one row of one group ends on its own first beat. A
view that a first beat ends early keeps that beat in the input register,
which clears the register one advance later, before any other beat can be
discarded. Reset clears it.

.. code-block:: systemverilog

   after_view_next = view_done | (after_view & ~(in_valid & in_first));
   // in WAIT_FIRST, where a beat is discarded
   if (after_view & ~in_first & ~in_config) error_set = 1'b1;

``view_done`` is high in exactly the cycles in which ``views_ended``
counts. The patch (``eco/extra_rows.patch``) changes the RTL, the model,
its unit tests and the vector generator, and adds a bench. Make applies it
to a copy in ``build/fix`` after the 1.1 and 1.3 patches, so ``rtl/`` and
the earlier patches stay as they are.

Layout
~~~~~~

``make fix-gds`` builds the patched copy from synthesis to GDS in
``build/fix`` with the stage scripts and settings of release 1.3. It then
plans spare groups on that routed layout, each function cell within 120 um
of a group, and inserts them into the routed database as release 1.4 does,
in ``build/fix_spare``. The outline, the pin shapes and places, the pin
order and the ports are those of release 1.4, and sign-off's frozen check
holds them against the routed 1.4 DEF. ``after_view`` is a scan flip-flop
like the others, and the chains are stitched by location after global
placement.

Release 1.6, compact derivative
-------------------------------

Release 1.6 is release 1.5 for a second reconstruction chip, which places
the block in the same channel between the detector-correction block and the
ramp filter but needs the east part of the channel for another block. The
function (extra rows flagged), the ports, the pin edges and the pin order,
the four lanes, the seven macros at their sizes, the 120 MHz clock, the
limits of releases 1.3 to 1.5 and the power goal of 67.5 mW stay. The
outline keeps the height of 858.06 um and takes at most 2,356,054 um2, 80%
of the 3,432.24 x 858.06 um strip. Releases 1.0 to 1.5 stay as they are,
and the first chip keeps release 1.5.

The derivative is built afresh from the RTL of release 1.5 to GDS in
``build/compact`` (``make compact-gds``), by the stage scripts of release
1.3 with the low-power settings and four scripts of its own: the floorplan
(``flow/compact_floorplan.tcl``), the pins (``flow/compact_pins.tcl``),
detailed placement with the spare groups (``flow/compact_detail_place.tcl``)
and the clock tree (``flow/compact_clock_tree.tcl``). No RTL change is
needed, as the path table below shows, so the latency from the ring read
address to the output register stays 7 cycles and the stall rule and
throughput are those of release 1.5. The plan below was reviewed before the
first layout (design review, Review of the compact derivative), and it
carries the fixes of findings C1 to C12.

Outline and core
~~~~~~~~~~~~~~~~

The margins stay one row and nine sites, so the die follows from whole
rows and sites.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - rows, sites a row
     - 225, 7,132
     - 225, 5,702
   * - core (um)
     - 3,423.36 x 850.50
     - 2,736.96 x 850.50
   * - die (um)
     - 3,432.24 x 858.06
     - 2,745.60 x 858.06
   * - die area (um2)
     - 2,945,068
     - 2,355,890 (79.99% of the strip)
   * - utilization at the start of global placement
     - 51.70% (record Sign-off 07)
     - 64.8%

The utilization keeps the measure of the releases: standard-cell and macro
area over core area at the start of global placement, on the scan-replaced
netlist, before spares. Release 1.3 starts global placement with 560,187
um2 of standard cells and 945,236 um2 of macros, and synthesis of the 1.5
RTL adds 2,483 um2 (the extra-row register and its logic), so the
derivative starts with about 1,508,000 um2 in a core of 2,327,784 um2. The
starting utilization of 52% that the requirements set would need a core of
about 2,900,000 um2, more than the whole die that the second chip allows,
so release 1.6 departs from it and starts at 64.8%. The floorplan stage
stops when the utilization exceeds 66%.

Macro places
~~~~~~~~~~~~

The north row of release 1.5 holds 2,776.64 um of macros, ``u_weight_lo``,
``u_ring_even_lo``, ``u_ring_even_hi`` and ``u_weight_hi``, more than the
new core of 2,736.96 um is long. No other split into two rows fits either:
each row holds a ring pair (1,370.98 um), so one row must also take two of
the other three macros, at least 2,776.64 um. The macros could turn (the
kit's views allow R90), but then a weight buffer's 372 pins spread over
703 um of a vertical edge, most of it facing a ring macro across a halo.
So the geometry table and both weight buffers stack in one column at the
west end, and the ring stacks keep their pairs.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - pins face
   * - ``u_geometry``
     - MX
     - 4.32, 3.78
     - north, into the Parker channel
   * - ``u_weight_lo``
     - R0
     - 4.32, 347.76
     - south, into the Parker channel
   * - ``u_weight_hi``
     - MX
     - 4.32, 506.52
     - north, into the north-west zone
   * - ``u_ring_even_lo``
     - R0
     - 808.80, 634.51
     - south, into the centre band
   * - ``u_ring_odd_lo``
     - MX
     - 808.80, 3.78
     - north, into the centre band
   * - ``u_ring_even_hi``
     - R0
     - 2,055.36, 634.51
     - south, into the centre band
   * - ``u_ring_odd_hi``
     - MX
     - 2,055.36, 3.78
     - north, into the centre band

The data flow decides the order. The Parker unit reads the geometry table
and writes both weight buffers, so it sits in the Parker channel between
the geometry table's pins and those of ``u_weight_lo``, and writes
``u_weight_hi`` through the strip east of the weight buffers. The weight
buffers turn their backs to each other, so their read pins face the two
zones that open east into the centre band. Each even ring macro stays
exactly above its odd partner, so a lane's two rows still arrive from the
same x range. The lo stack stands one double halo east of the column and
the hi stack against the east core edge (0.43 um inside it, less than a
site), and the centre channel between them, 561.07 um wide (443.4 um in
1.5), takes the input pins on the north edge and the output pins on the
south edge, as before. The west pins (``clk``, ``rst_n``, scan and status)
move to the longest stretch of the west edge that no macro keep-out
reaches, the north-west zone, at a pitch of 9.56 um. The pins keep their
edges and their order, and only their positions move with the outline.
Every macro keeps a 10 um keep-out on every side, and the rows are cut
around it.

Zones and channels
~~~~~~~~~~~~~~~~~~

The Parker unit holds 4,152 cells of 55,009 um2 in the placed 1.3 netlist.
With the tie cells of the tied pins of ``u_geometry`` and ``u_weight_lo``
and the first weight registers of lanes 0 and 1, its channel must take
about 60,200 um2. So the channel is 132 um between the keep-outs, 34 rows
of 102,107 um2 (59% with that load), and the north-west zone above
``u_weight_hi`` keeps 53 rows (200.8 um). The zone reaches the band through
the strip east of the weight buffers (101.7 um between the macros, about
420 vertical tracks) and over ``u_ring_even_lo`` on Metal5.

.. list-table::
   :header-rows: 1

   * - zone
     - bounds (um)
     - free rows (um2)
     - planned logic
   * - Parker channel
     - x 4 to 789, y 208 to 337
     - 102,100
     - Parker unit, the tie cells of two macros, the first weight
       registers of lanes 0 and 1
   * - north-west zone
     - x 4 to 789, y 653 to 854
     - 157,500
     - west pins, reset pipeline, the tie cells of ``u_weight_hi``, the
       first weight registers of lanes 2 and 3, and what placement spreads
       there
   * - centre band, with the strip east of the weight buffers
     - x 717 to 2,741, y 234 to 625
     - 785,200
     - the four lanes, the ring output registers, the packet unit's ring
       writes
   * - centre channel, north and south of the band
     - x 1,504 to 2,045
     - 248,600
     - input and output registers, resampler, output stage, packet unit

Global placement spreads every bin to its target density of 0.60, so the
zones cannot be judged by a density above that. Run Compact 01, the trial
at global placement, judges the arrangement by the share of the Parker
unit's cell area inside its channel (at least 90% planned), by the largest
move of a cell at legalization, and by the density of each zone.

All nets of the Parker channel leave through its east end, since Metal2 to
Metal4 are blocked over the macros and Metal5 runs east-west. The 1.5
netlist joins the two macro faces to logic with 199 nets, and with the
Parker unit in the channel about 329 signal nets join it to the rest of
the block. The east end is 152.6 um high between the macros, 363 tracks a
layer on Metal3 and Metal5 and about 508 after the router's reserve, so
about 70% is used. The trial reports the overflow and the track use there.
Signals cross the ring rows on Metal5 only, as before.

Paths across the strip
~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst setup slack at the slow corner of each class of
release 1.5, read from its final database with extracted wires (record
Sign-off 09, commit 654d658), and the slack expected in the derivative.
Each SRAM read is registered beside its macro, and the weight then passes
four more registers (``weight_1`` to ``weight_5``) before the lane's
multiplier, which placement spreads along the way.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.5 (ns)
     - change of length
     - expected (ns)
   * - ring read into its capture register
     - +0.828
     - none, beside the macro
     - about +0.83
   * - lane logic, register to register
     - +0.942
     - none
     - about +0.9
   * - geometry read into the Parker unit
     - +1.175
     - none, with the Parker unit in its channel
     - about +1.1
   * - weight read into ``weight_1``, lanes 0 to 3
     - +1.968 to +2.214
     - none, beside the macro
     - about +2.0
   * - ``weight_1`` to ``weight_5``, lanes 2 and 3
     - +6.733 or more
     - up to 2,700 um from ``u_weight_hi`` to the lanes, over four hops
     - +5.5 or more
   * - weight read address, resampler to ``u_weight_hi``
     - +5.605
     - from about 1,400 um to about 1,800 um
     - about +5.3
   * - Parker unit to ``u_weight_hi`` (data, mask, address)
     - +3.686
     - from about 2,900 um of wire to 1,000 to 1,700 um around the
       column's east end
     - about +4.5
   * - ``advance`` to the SRAM enables and clock gates
     - +3.784
     - the farthest enable, ``u_weight_hi``, from 1,841 um to 1,780 to
       1,980 um
     - about +3.7
   * - packet unit to the geometry table
     - +5.173
     - about 1,000 um, as before
     - about +5.1
   * - packet unit to the ring writes
     - +5.999 or more
     - shorter, the stacks are closer
     - +6 or more
   * - operands, resampler to the lanes
     - +5.861
     - shorter
     - +5.8 or more
   * - input and output ports
     - +1.554, +3.445
     - none, the registers stay at the pins
     - about +1.5, +3.4
   * - status outputs
     - +2.207
     - register 1,600 to 2,100 um from its pin, against 1,325 um
     - about +1.9
   * - scan enable
     - +1.472
     - its buffer tree spans a shorter strip
     - about +1.4

The block's worst path therefore stays a ring read, near +0.83 ns. Should
a weight path fall below +1 ns in the trial, a register stage in front of
``u_weight_hi`` would be a patch in ``eco/`` on top of release 1.5, with
its tests; no stage is planned.

Power
~~~~~

The weight registers of lanes 2 and 3 now run from ``u_weight_hi`` at the
west end to lanes near the east end, about 1,500 um further than in 1.5 on
32 bits. That adds about 48 mm of wire and 11 pF, about 0.5 mW at a toggle
rate of one in two cycles. The shorter trunk of the clock and the shorter
operand and enable wires save part of it. The derivative should draw about
66.6 to 67.1 mW on the workload at the typical corner, against the goal of
67.5 mW (release 1.5: 66.56 mW). Sign-off's power check on the routed
layout decides it.

Supply grid
~~~~~~~~~~~

The supply grid keeps the script and the pitches of release 1.3: Metal1
rails on every row, TopMetal1 straps 2.2 um wide at a pitch of 75.6 um,
which are the block's supply pins, Metal5 straps 2.0 um wide at 30 um over
every macro, down to its Metal4 supply pins, and TopMetal2 left empty for
the top. The core holds 36 VDD and 37 VSS straps on TopMetal1. The block
draws about 55.5 mA (66.6 mW at 1.20 V), as in 1.5, in 30% less free area.
The static drop of release 1.3, 1.030 mV at a rail end in the centre
channel that one strap feeds (record Spare 02), scales by about 1.4 to
about 1.5 mV (0.13%). The strip east of the weight buffers adds such rail
ends, each fed by one VDD and one VSS strap. The limit is 3% (36 mV), so
the grid needs no change.

Clock tree
~~~~~~~~~~

The clock tree keeps the cells and settings of release 1.3: an inverter
tree with a slew aim of 0.15 ns, the SRAM lead of 0.30 ns and the macro
feed from a branch, on a trunk of buffers that the stage lays itself. The
trunk of 1.3 takes its height from every macro row, which in the
derivative would put it between the weight buffers, where no row exists.
So the derivative's stage takes the band from the ring rows only (y =
429.0 um). The trunk runs from the ``clk`` pin in the north-west zone east
to the strip and down it into the band, and a balanced binary tree spreads
eight taps over the band from x = 799 to 2,741 um. The west column gets
two taps of its own, one in the Parker channel and one in the north-west
zone, each fed from the strip, and a register joins the tap of its zone.
Each SRAM's clock buffer stands 12 um outside the macro on the side that
its pins face. The tap balancing of 1.3 then pads the early taps.

A claimed spare flip-flop needs a clock leaf with fewer than eight sinks
near its group. The plan first made each group's flip-flop a sink of the
free clock while the leaf trees were built, then tied its clock low again,
to leave a free place on a leaf beside every group (design review C7). That
tree drew 1.01 mW more clock power than release 1.5 and took the derivative
to 67.80 mW, above the goal of 67.5 mW (record Sign-off 10), and without
the spare sinks the layout draws 0.42 mW less. So the tree is built for the
function's registers alone, as in 1.4 and 1.5, and the spare map names the
nearest leaf with room for each group. The farthest sink lies
about 3,460 um from the pin (3,850 um in 1.5), so the insertion delay at
the slow corner should stay near the 2.53 ns mean of 1.5, with a skew near
its 0.48 ns. Run Compact 02, the layout through the clock tree, measures
the legalization moves of the clock cells, the latency and the skew.

Scan chains
~~~~~~~~~~~

The chains keep the stitching of 1.3, eight stripes by height, balanced to
within one flip-flop. All 16 scan pins now stand in the north-west zone, so
the chains that start and end in the south stripes reach their pins over
up to about 2,000 um around the weight column. The shift runs at 40 ns, and
the functional mode holds ``scan_en`` low, so these wires cost no margin
that binds. The trial reports the length of the scan port nets.

Spare groups
~~~~~~~~~~~~

Spares are placed with the logic from the first placement. After global
placement and scan stitching, ``scripts/compact_spare_plan.py`` covers the
placed function cells and every bin of free rows with groups of the
contents of release 1.4, 40 um by six rows, so that each function cell, and
each buffer that later repair adds, lies within 120 um of every cell of a
group. The box is taken where the placed cell density is at most 0.75. The
groups are then fixed and the function cells legalized around them.

The reach stays 120 um. The reach model of release 1.4 spends 0.80 ns of
the +0.837 ns margin at 120 um for the slowest common fix (``o21ai_1``
through a spare ``o21ai_1``), but the spare trial of release 1.5 (record
Fix 01) routed legs of up to 110.7 um and measured 0.125 to 0.385 ns at the
slow corner, at most half the model for the long legs. At a reach of 100
um the cover would need about 225 to 250 groups, above the cap of 180. A
claim on a long leg can take the group's ``sg13g2_buf_2`` where the
measured margin is short, as in every release (section Spare cells,
Claiming a spare), and the reach is checked again with ``make
spare-reach`` against the routed margin of 1.6.

The count follows from the area to cover. A cover model that gives 173
groups on the 1.4 layout (174 planned) needs 135 groups on the derivative
with an empty north-west zone and 155 with logic in every bin. Covering the
free rows as well takes 165 (record Compact 01). The plan allows up to 180.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.6, expected
   * - groups
     - 174
     - 135 to 155 (165 with the free rows)
   * - cells added
     - 4,002, 10.4% of the placed cells
     - 3,100 to 3,565 (3,795, 10.5%)
   * - cell area
     - 45,462 um2, 7.7% of the standard cells
     - 35,200 to 40,500 um2 (43,110 um2, 7.8%)

The spare map of the derivative is written from the final layout by ``make
views-compact`` in the form of the 1.5 map: each group with its place, its
unit, the nearest clock leaf with fewer than eight sinks and its clock
gate, and each cell with its place and ties. A picture of the groups over
the placed cells goes with it.

Checks and trials
~~~~~~~~~~~~~~~~~

The arrangement is judged at global placement, before the clock tree (run
Compact 01). The trial reads the placed database with the spares, the scan
flip-flops, the clock gates, the derates and the uncertainty in, and gives
the worst paths at the slow corner, the margins of the path classes above,
the density of each zone, the Parker unit's share of its channel, a global
route of the placed cells with its overflow and congestion map, and the
picture (``make compact-trial``). Routing starts only with no overflow and
the worst slack at placement above +0.5 ns. Run Compact 02 takes the layout
through the clock tree. The own checks of the releases run on the
derivative with its outline: the floorplan check (utilization by the
measure above, keep-outs, pin sides, each macro's orientation, the chains
and the routing layers), the shift through eight balanced chains, the
four-state check, the proof of the synthesized netlist against the 1.5
RTL, and the spare check.

Outcome
~~~~~~~

The plan held for the outline, the macro places, the channels and the
paths. The trial at global placement found no overflow and kept +0.212 ns
on the geometry reads, since placement put the Parker unit above the
weight buffers; a placement region for the unit broke the rest of the
layout and was dropped (record Compact 01). Timing repair after the clock
tree took those paths off the worst list. Two changes followed the first
sign-off run (record Sign-off 10): the spare plan covers the free rows,
which gives 165 groups, and the clock tree leaves the spare flip-flops
out, which brought the power from 67.80 mW to 67.38 mW. Record Sign-off 11
signs off the derivative with +0.907 ns of setup at slow, +0.116 ns of hold
at fast, 67.375 mW, a static drop of 0.093% and no DRC, router or antenna
violation, and record Sign-off 12 repeats those figures in one clean
``make signoff`` of all seven releases. The west column's SRAMs are clocked 0.70 to 0.93 ns ahead of the
registers, not 0.30 ns, because their padding stops at eight buffers
(record Compact 02).

Release 1.7, power and area recovery
------------------------------------

Release 1.7 is release 1.6 for the compact chip with its power and cell
area brought down at their causes. The function (the RTL of release 1.5),
the ports, the pin edges and the pin order, the outline, the macro places
and orientations, the four lanes, the spare groups, the 120 MHz clock and
every limit of 1.6 stay. The limits of 1.7 are those of 1.6 with the power
goal at 67.0 mW instead of 67.5 mW and a goal on the standard-cell area of
at most 636,000 um2. Releases 1.0 to 1.6 stay as they are, and the first
chip keeps release 1.5.

The plan below derives each change from the reports of release 1.6 (record
Sign-off 12, commit 9d3b7ff) and the breakdown and slack comparison of record
Power 02. It was reviewed before the first layout of 1.7 (design review,
Review of the power recovery).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Record Power 02 breaks down the typical-corner power of the workload of
1.5 and 1.6 from their sign-off runs. 1.6 draws 0.816 mW more than 1.5:
+0.469 mW of clock, +0.374 mW of combinational logic, -0.044 mW of
registers and +0.017 mW of SRAMs.

- Clock (+0.469 mW). The leaf drivers of the tree builder draw +0.239 mW
  (1,012 cells against 941), the clock gates +0.149 mW (72 gates and copies
  against 59, since the shorter taps copy more gates), the two runs to the
  west-column taps +0.065 mW, the tap delay buffers +0.058 mW (16 against
  4, eleven of them behind the two west taps, which the short run from the
  strip makes early) and the SRAM delay buffers +0.021 mW (49 against 40;
  24 of them, eight each, behind the geometry table and both weight
  buffers). Every trunk, tap and SRAM branch cell is a ``sg13g2_buf_8``,
  whose internal power is about 8.7 uW at any load. The 37 cells of the
  trunk and taps draw 0.54 mW, and the taps and the seven SRAM branch
  buffers drive less than 3 uW of switching each.
- Combinational (+0.374 mW). The repair buffers draw +0.149 mW, the port
  buffers +0.096 mW and the other logic +0.138 mW. These follow the denser
  placement of the shorter strip and are not changed by this plan. The hold
  buffers draw 0.426 mW in 1.6 and 0.435 mW in 1.5, about the same.
- Hold buffers. 1.6 has 1,562: 176 from the repair of the clock tree
  stage, 250 from that of global routing and 1,136 from the routed ECO. Of
  the ECO's buffers, 1,030 (0.216 mW) drive only pins that met the ECO's
  target of 0.11 ns before it, and 106 (0.040 mW) drive at least one pin
  below it (record Compact 03 traced the same database). By the pins that
  they serve, the 1.6 hold buffers draw 0.092 mW on scan inputs, 0.061 mW
  on data inputs, 0.122 mW on SRAM inputs, 0.077 mW on output ports and
  0.074 mW on logic.

Hold repair
~~~~~~~~~~~

In 1.6 the hold repairs of the clock tree stage (target 0.08 ns on
placement wires), of global routing (0.08 ns on global routes) and of the
routed ECO (0.09 + 0.02 = 0.11 ns on extracted wires) each pad, by the
repair's default, ends that already meet their target. 1.7 turns that
padding off in all three, so each repair adds cells only where an end
misses its target. The setting comes from the tool notes (``tools/``), as
every option of the layout tool that is not one of OpenROAD's. Without the
padding, the repairs before routing no longer lift the ends between 0.08
and 0.11 ns, which would leave them to the ECO (design review P2), so in
1.7 those two repairs take the ECO's target of 0.11 ns as well.

The target that each endpoint class needs follows from the difference
between the flow's timing and sign-off's at the fast corner. On the final
1.6 database, the flow's extracted fast corner and sign-off's fast view
(its SPEF, Liberty and constraints, 5% derate and 50 ps of hold
uncertainty) were timed at every endpoint (``scripts/endpoint_slacks.tcl``).
For the endpoints below 0.3 ns in the flow, sign-off sees up to this much
less hold slack than the flow:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - endpoints below 0.3 ns
     - flow less sign-off, largest (ns)
     - sign-off hold with the flow at 0.11 ns, least (ns)
   * - data inputs (D)
     - 2,092
     - +0.072
     - +0.038
   * - scan inputs (SCD)
     - 3,975
     - +0.070
     - +0.040
   * - SRAM inputs
     - 201
     - +0.040
     - +0.070
   * - clock gate enables
     - (none below 0.3 ns; worst sign-off +0.392 ns)
     -
     -

Shift mode gives the same figures, since the scan inputs are timed in both
modes and the shift clock's hold check is the same edge. Output ports are
timed against the clock latency of the registers in sign-off; the flow's
worst port holds +0.182 ns after the ECO, and sign-off's worst five hold
paths of 1.6 all end at registers. So the ECO's target of 0.11 ns keeps
every class at least +0.038 ns in sign-off, and no class needs more. A
lower target would leave the data inputs at under 0.04 ns, so the target
stays. On the 1.6 database the same ECO call without padding added 73
buffers and 10 resizes (tool notes, Hold repair of the ECO stage), and an
unpadded repair at 0.08 ns on the global route added 176 of the 426
buffers before routing (design review P2). Counted net of the ends that the
ECO then takes over, the saving is 0.28 to 0.30 mW and 8,000 to 9,000 um2
(design review P3), for 1,100 to 1,300 fewer hold buffers. Sign-off hold at
fast is expected near +0.04 to +0.10 ns instead of +0.116 ns, and the
comparison above runs again on the 1.7 layout before its sign-off, with the
output ports taken from sign-off's own slack table (design review P5).

SRAM clock
~~~~~~~~~~

Each SRAM has its own clock buffer beside its pins. In 1.6 it joins the
net ahead of its tap's buffer, and delay buffers then bring it to the lead
before the registers, eight at most. The ring SRAMs reach the lead of 0.30
ns with six or seven each. The west column's tap nets lie about 0.6 ns
earlier, behind the short run from the strip, so the geometry table and
both weight buffers stop at eight buffers and sign-off sees these leads at
the slow corner:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead, slow (ns)
     - read setup, slow (ns)
     - input setup, slow (ns)
     - lead, fast (ns)
     - input hold, fast (ns)
   * - ``u_geometry``
     - 0.767
     - +0.995
     - +3.698
     - 0.333
     - +0.200
   * - ``u_weight_lo``
     - 0.898
     - +2.067
     - +3.772
     - 0.391
     - +0.265
   * - ``u_weight_hi``
     - 0.990
     - +1.595
     - +3.738
     - 0.426
     - +0.204
   * - ring SRAMs
     - 0.26 to 0.37
     - +0.907 to +1.019
     - +3.71 to +4.86
     - 0.13 to 0.18
     - +0.160 to +0.194

(Late clock arrival at the SRAM's clock pins against the mean of the
4,059 registers, from sign-off's views of 1.6 by
``scripts/endpoint_slacks.tcl``.)

A lead of 0.30 ns on the west column would take about 0.47 to 0.69 ns from
its read paths at slow, leaving the geometry reads near +0.53 ns as the
block's worst path, and 0.20 to 0.30 ns from its input hold at fast,
leaving the geometry and weight inputs near or below 0.0 ns. The ECO
would then buffer most of their 244 timed inputs (76 on the geometry
table, 84 on each weight buffer), which costs more power and area than the
24 delay buffers that the lead now takes. The input setup of +3.7 ns would
gain what the reads lose, but it does not bind. So 1.7 keeps the west
column's lead near its 1.6 value: 0.80 ns at the slow corner on placement
wires, where the clock tree stage of 1.6 aimed at 0.30 ns and stopped at
leads of 0.74 to 0.91 ns after eight buffers each. The ring SRAMs keep 0.30
ns.

The lead comes from where the branch joins the tree instead of from
padding. After the taps are balanced, each tap drives a chain: its buffer,
then its delay buffers, then the roots of its leaf tree. Each SRAM's
buffer joins the net of that chain whose arrival, with the SRAM buffer's
own delay, comes nearest below the SRAM's target, and delay buffers make up
the rest, eight at most as before. No net is chosen that brings an SRAM
later than its target, since delay buffers can only add. A chain net keeps
at most three loads, so the second SRAM of a tap may join a net earlier.
The joined net's driver, the tap or a delay buffer, then takes
``sg13g2_buf_8``, the size of the trunk buffers that drove the branches in
1.6. With ``sg13g2_buf_4``, as first planned, the branches' wires made tap
6's registers 0.14 ns later than the balanced target (record Compact 04).
The larger driver makes its tap's registers earlier instead, by up to 0.13
ns on the west taps (design review P1), so the taps are balanced again once
every SRAM has joined, before the SRAMs are padded. Before that balancing,
the delay buffer that feeds a tap's tree roots takes at least
``sg13g2_buf_4``, since the balancing sizes delay buffers for their delay
alone and left a ``sg13g2_buf_1`` driving roots 350 um away (record Compact
04). The west taps
carry five and six delay buffers, so the west column's SRAMs join near the
end of their chain and should need at most two delay buffers each, instead
of eight. With the taps changed as below, the ring SRAMs' six or seven
buffers would give leads of only 0.06 to 0.13 ns, so they need about two
fewer each (design review P4), and each ring lead must reach 0.30 ns within
0.025 ns. Expected: 25 to 35 fewer delay buffers, 0.06 mW less.

Trunk and taps
~~~~~~~~~~~~~~

The last run of each branch of the trunk ends at the place of its tap, and
the tap is one more buffer at the same place: the eight band taps stand on
the last buffer of their level-3 branch, and the two west taps on the last
buffer of their run from the strip. The ten buffers in series with their
taps draw about 0.09 mW of internal power and do nothing that the tap does
not; their wires stay, driven by the buffer before them. In 1.7 the tap takes the place of that last
buffer, so a tap's tree hangs one buffer nearer the root. Every tap loses
the same buffer, so the balance of the taps holds and the insertion delay
falls by about 0.1 ns at slow.

The taps and the seven SRAM branch buffers drive a leaf tree's roots or
one SRAM's clock pins over a few micrometres, 0.5 to 3 uW of switching
each. They take ``sg13g2_buf_4`` instead of ``sg13g2_buf_8``, which halves
their internal power. The runs of the trunk keep ``sg13g2_buf_8``, since
they drive up to 440 um each. Expected: 0.09 mW for the buffers in series
and 0.075 mW for the sizes.

The leaf trees, the clock gate copies and the slew aim of 0.15 ns stay. The
leaf drivers and gates follow the number of taps and registers, which the
outline sets; fewer copies would widen the gated trees beyond a tap.

Expected power and area
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - power (mW)
     - cell area (um2)
   * - release 1.6 (Sign-off 12)
     - 67.375
     - 641,844
   * - hold repair without padding
     - -0.28 to -0.30
     - -8,000 to -9,000
   * - SRAM branches joined at their chain
     - -0.06
     - -250
   * - taps on the last trunk buffer
     - -0.09
     - -240
   * - taps and SRAM branch buffers at ``sg13g2_buf_4``
     - -0.075
     - -150
   * - release 1.7, expected
     - 66.85 to 66.87 (goal 67.0)
     - 632,200 to 633,200 (goal 636,000)

The margin to the power goal is thus 0.13 to 0.15 mW. Should the layout
fall short, the next causes in line are the clock gate copies (+0.149 mW
against 1.5) and the repair buffers (+0.149 mW); each is a further attempt
with its own plan.

Flow
~~~~

The first stage that changes is the clock tree, so 1.7 restarts from the
detailed placement of 1.6 (``8_detail.odb``): ``make compact-lp-gds``
builds 1.6 through detailed placement in ``build/compact``, copies that
database into ``build/compact_lp`` and runs the clock tree, global and
detailed routing, the ECO and the final stage there. The stage scripts are
those of 1.6. The changes are settings of a grade of their own, ``lp2``,
which is ``lp`` with the hold repairs unpadded, the SRAM branches fed from
their tap's chain with the west column's lead, the taps on their last
trunk buffer and the smaller tap and SRAM branch cells. With ``lp`` every
stage script does what it did, so the DEFs of 1.3 to 1.6 stay byte for
byte.

Checks
~~~~~~

The clock tree stage is judged before routing (record Compact 04): the
tree's latency, skew and each SRAM's lead on placement wires, the mean
latency of each tap's registers and the load count of every chain net, the
count of delay buffers and of hold buffers, and the worst setup and hold on
placement wires, against 1.6's database at the same stage. Routing starts
only with setup above +0.5 ns there. After routing, ``make
compact-lp-hold-trace`` repeats the trace of record Compact 03 on 1.7,
which should show every ECO buffer serving a pin below the target. The
spare map is written again from the clock tree of 1.7 (design review P7).
A rebuild of 1.6 with the changed stage scripts must give its DEF of record
Sign-off 12 byte for byte (design review P6). Sign-off
of ``tabby_pwu_compact_lp`` checks power, cell area, setup and hold at
every corner and mode, the clock slew, IR and the frozen outline, pins,
pin order, ports and logic against the routed 1.6 DEF; the own checks of
1.6 run on the new layout.

Outcome
~~~~~~~

The plan held. Record Compact 04 took 1.7 through the clock tree and the
routing in three runs. In the first, a joined tap left at
``sg13g2_buf_4`` made its registers 0.14 ns late under the SRAM branches'
wires, so the joined drivers take ``sg13g2_buf_8``. The second left a
``sg13g2_buf_1`` at the end of tap 9's chain with a clock pin slew of 0.411
ns at slow, so the delay buffer before each tap's tree roots takes at least
``sg13g2_buf_4``. The third run, the released layout, gave a register skew
of 0.231 ns at the clock tree stage (1.6: 0.262 ns), 75 clock buffers
instead of 109, 21 SRAM delay buffers instead of 49, west-column leads of
0.77 to 0.78 ns and ring leads of 0.28 to 0.34 ns, and a worst clock pin
slew of 0.146 ns in the final layout (1.6: 0.254 ns). The three hold
repairs added 181, 86 and 66 buffers (1.6: 176, 250 and 1,136). In record
Sign-off 13, 1.7 draws 66.828 mW against the goal of 67.0 mW (1.6: 67.375
mW) and places 630,651 um2 of cells against 636,000 um2 (641,844 um2),
with +0.934 ns of setup at slow and +0.072 ns of hold at fast. The hold
repairs saved 0.265 mW and the clock network 0.292 mW. Its first sign-off
there failed only on its record rows, which came from the second run; with
the rows written again from the third, ``--release`` passed. Record Sign-off
14 (bb963ba) then passed all eight releases in one ``make signoff``, with
the same layout and figures.

Tree cells of the layout with the repaired RTL. The builder drives most
cluster drivers with ``sg13g2_inv_16`` although the grade names
``sg13g2_inv_2`` to ``_8``: 818 of its 1,025 cells. In 1.7 every tree cell
outside the grade's list takes ``sg13g2_inv_8`` once the trees are built
(``FLOW_TREE_CELLS=1`` in the compact_lp build), before the taps and SRAMs are
balanced. In record Sign-off 17, 1.7 draws 63.272 mW (clock network 8.75)
against the goal of 67.0 mW and places 616,207 um2 of cells, with +0.823 ns
of setup at slow and +0.054 ns of hold at fast, a register skew of 0.315 ns
and a clock pin slew of 78 ps at slow.

Release 1.8, wide derivative
----------------------------

Release 1.8 is release 1.5 for a third reconstruction chip, whose flat panel
has up to 1,024 columns by 128 rows. It keeps the function of 1.5 (extra rows
flagged) with the clock gating of 1.3, the ports, the sample format, the pin
edges and the pin order, the four lanes, the 120 MHz clock, the modes, the
port budgets, the stall rule, the latency limit of 9 cycles, the eight scan
chains and the IR limit. Its seven macros are the kit's larger ones, and its
outline is a new 4:1 strip sized for 52% starting utilization. Releases 1.0
to 1.7 stay as they are: the first chip keeps 1.5 and the compact chip 1.7.

The RTL of 1.8 is a patch (``eco/wide.patch``) that ``make wide-rtl``
applies to a copy of the 1.5 RTL in ``build/wide``, after the patches of
1.1, 1.3 and 1.5, so that ``rtl/`` and the earlier patches stay as
released. The reference model and the vector generator take the column
count as a parameter (``eco/wide_model.patch`` on the copy of the 1.5
model).

Interface changes
~~~~~~~~~~~~~~~~~

Only the configuration packet changes. Every other port, field, format and
rule is that of release 1.5 (Tabby-PWU interface).

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - release 1.5
     - release 1.8
   * - 0
     - 15:8
     - bits 14:8 ``groups_m1`` (``groups`` 1 to 128), bit 15 reserved
     - ``groups_m1``, ``groups`` 1 to 256, columns ``4 * groups`` up to 1,024
   * - 5 + c
     - 31:0
     - ``ra`` and ``rb`` of column ``c``, for ``c`` up to 511
     - ``ra`` and ``rb`` of column ``c``, for ``c`` up to 1,023
   * - 5 + c
     - 63:32
     - reserved, stored in the table, not read
     - reserved, ignored and not stored

A packet with the table flag has ``5 + 4 * groups`` beats, up to 1,029, and
ends on beat ``4 + 4 * groups``. A packet whose beat 0 clears bit 15
configures release 1.8 exactly as it configures release 1.5. For every
input stream whose packets clear bit 15, the outputs and the status of 1.8
equal those of 1.5 cycle for cycle, including ``s_axis_tready``; no output
moves.

The tilt check keeps its rule, ``e = tilt_offset + (groups - 1) *
tilt_slope``, now with ``groups - 1`` up to 255. The product of the 8-bit
count and the 20-bit slope takes 28 bits and the sum 29, so ``e`` is
computed in 30 signed bits without overflow. Along a row the row position
lies between ``tilt_offset`` and ``e``, both within 2.0 rows, so the 20-bit
row-position accumulator of the resampler keeps its width and still adds one
slope a cycle.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - address
     - use
   * - ``u_ring_even_lo``, ``u_ring_even_hi``, ``u_ring_odd_lo``,
       ``u_ring_odd_hi``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - ``{G[2:1], g[7:0]}``
     - row ring, four rows of 256 groups a bank, split by column pair as in
       1.5; port A reads, port B writes
   * - ``u_weight_lo``, ``u_weight_hi``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``{p, g[7:0]}``
     - weight buffer, both view halves of 256 groups; port A reads, port B
       writes under a 16-bit mask
   * - ``u_geometry``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ``c[9:0]``
     - geometry table, ``ra`` (bits 15:0) and ``rb`` (bits 31:16) of each
       column

Each macro stays behind its wrapper: ``pwu_sram_2p1024x32``,
``pwu_sram_2p512x32`` and ``pwu_sram_1p1024x32``, with ``A_DLY`` and
``B_DLY`` tied high and the BIST ports tied off, as in 1.5. The geometry
table is written only while the Parker unit is idle and the ring and the
weight buffer keep the rules of 1.5 (Row ring, Weight buffer), so no read
and write of one address meet.

The wider counters follow from the memories. Group addresses take 8 bits
and column and geometry addresses 10 bits, while the counts that reach 256
groups or 1,024 columns take 9 and 11 bits. The packet unit, the resampler
and the Parker unit gain 20 registers in all, and no register, clock gate
or SRAM enable is added to the pipeline. The weight buffer's wrapper
``pwu_sram_2p512x32`` takes the 16-bit write mask of the 256x32 wrapper of
1.5. The Parker unit
writes one column a cycle, so a pass of 1,024 columns takes about 1,040
cycles. After an arming packet of 1,024 columns ``s_axis_tready`` stays low
for about 1,050 cycles while the weights of view 0 are written, and a view
shorter than one pass is paced by the Parker unit, as in 1.5.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The pipeline of 1.5 stays register for register, so the latency from the
ring read address to the output register stays 7 cycles and the stall rule
holds unchanged. With ``m_axis_tready`` held high and a beat offered every
cycle, a 1,024 x 128 view takes at most 33,568 cycles from its first accepted
beat to its last output beat: 32,768 input beats, three trailing rows of 256
beats and 32 cycles for the pipeline, by the rule of the 16,800 cycles of a
512 x 128 view. The sustained rate is 4 x 32,768 / 33,568 = 3.905 samples
a cycle or more, against a goal of 3.9.

Outline and core
~~~~~~~~~~~~~~~~

The outline follows from the derivative's first synthesis at the start of
global placement, by the measure of the releases:
standard-cell and macro area over core area, on the scan-replaced netlist,
before spares. The floorplan stage counts 563,518 um2 of standard cells
(the 1.5 RTL in release 1.6: 562,684 um2, so +834 um2 for the 20 wider
registers and their adders)
and 1,498,152 um2 of macros, 2,061,670 um2 in all. At 52% that needs a core
of 3,964,700 um2. A 4:1 die of whole 3.78 um rows, with the margins of the
releases (one row and nine sites), gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.8
   * - rows, sites a row
     - 225, 7,132
     - 263, 8,329
   * - core (um)
     - 3,423.36 x 850.50
     - 3,997.92 x 994.14
   * - die (um)
     - 3,432.24 x 858.06
     - 4,006.80 x 1,001.70
   * - die area (um2), aspect
     - 2,945,068, 4.000
     - 4,013,612, 4.000
   * - utilization at the start of global placement
     - 51.82%
     - 51.87%

Synthesis gives 31,747 cells against 31,688 for the 1.5 RTL (sign-off's
size check, records Wide 02 and Sign-off 09): 20 registers of the wider
counts (packet unit 9, resampler 9, Parker unit 2) and 39 cells of the
wider adders and comparators. 262 rows would give 52.27% and 264 rows
51.48%, so 263 rows are nearest to 52%. The die keeps 31,388 um2 under the goal of 4,045,000 um2. The rows
and sites are settings of the wide grade in ``flow/grades.tcl``, and the
floorplan stage stops when the utilization leaves 51.5% to 52.5%.

Macro places
~~~~~~~~~~~~

The derivative keeps the arrangement of releases 1.0 to 1.5 and its data
flow: the ring stacks frame the centre channel, the geometry table and
``u_weight_lo`` stand in the west zone, ``u_weight_hi`` in the east zone,
and each even ring macro stands exactly above its odd partner. The
floorplan script of 1.0 places them by query. The one change is the width
of the west zone, which now follows the wider of the geometry table and
the low weight buffer (685.49 um, against the geometry table's 784.48 um
in 1.5).

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - size (um)
     - pins face
   * - ``u_weight_lo``
     - R0
     - 4.32, 778.15
     - 685.49 x 219.77
     - south, into the west zone
   * - ``u_geometry``
     - MX
     - 4.32, 3.78
     - 416.64 x 336.46
     - north, into the west zone
   * - ``u_ring_even_lo``
     - R0
     - 709.92, 612.55
     - 685.49 x 385.37
     - south, into the lo band
   * - ``u_ring_odd_lo``
     - MX
     - 709.92, 3.78
     - 685.49 x 385.37
     - north, into the lo band
   * - ``u_ring_even_hi``
     - R0
     - 2,611.20, 612.55
     - 685.49 x 385.37
     - south, into the hi band
   * - ``u_ring_odd_hi``
     - MX
     - 2,611.20, 3.78
     - 685.49 x 385.37
     - north, into the hi band
   * - ``u_weight_hi``
     - R0
     - 3,316.32, 778.15
     - 685.49 x 219.77
     - south, into the east zone

The ring macros are 385.37 um high, so the band between the ring rows is
223.40 um high (203.40 um between the keep-outs), against 411 um in 1.5.
The centre channel is 1,215.8 um wide (443.4 um in 1.5). ``u_weight_hi``
ends 0.43 um inside the core's east edge, so its keep-out towards the hi
stack is 19.63 um instead of 20 um. Every macro keeps a 10 um keep-out on
every side, and the rows are cut around it.

Turning the ring macros (R90) would widen the band but spread each macro's
pins over 685 um of a vertical edge, and a single row of four ring macros
would part each even macro from its odd partner by 685 um. Both lengthen
the ring reads, the block's tightest paths, so neither is planned.

Zones and channels
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - zone
     - bounds (um)
     - free area (um2)
     - planned logic
   * - west zone
     - x 4 to 700, y 350 to 768, and x 431 to 700 below it
     - 380,000
     - packet unit, Parker unit, weight paths of lanes 0 and 1, west pins
   * - lo band
     - x 700 to 1,405, y 389 to 613
     - 137,300
     - ring output registers, sample paths of lanes 0 and 1
   * - centre channel
     - x 1,405 to 2,601
     - 1,189,000
     - input and output registers, resampler, output stage, what placement
       spreads from the bands
   * - hi band
     - x 2,601 to 3,307, y 389 to 613
     - 137,300
     - ring output registers, sample paths of lanes 2 and 3
   * - east zone
     - x 3,307 to 4,002, y 4 to 768
     - 531,000
     - weight paths of lanes 2 and 3

The two bands are the tight zones. The lanes' sample paths and the ring
output registers take about 65,000 um2 a band in the placed 1.5 netlist, a
density of about 0.47 in the 137,300 um2 of free rows (0.50 with the
spares), under the placer's target of 0.60,
and placement may spread them into the centre channel, which has room to
spare. Each band holds about 480 horizontal tracks a layer on Metal3 and
Metal5 for the 250 signal pins of its two macros. The east zone takes only
the weight paths of lanes 2 and 3, as in 1.5, and the rest of it is left to
the spare groups. Signals cross the macro rows on Metal5 only.

SRAM reads and leads
~~~~~~~~~~~~~~~~~~~~

Each SRAM read is registered beside its macro with no logic between, as
in 1.5. Its slack at the slow corner follows from release 1.5 (record
Sign-off 09, commit 654d658, lead 0.30 ns), less the larger macro's longer
access with the 5% late derate, plus the lead beyond 0.30 ns. The access
times are the kit's slow-corner figures at the smallest load.

.. list-table::
   :header-rows: 1

   * - read
     - access 1.5, 1.8 (ns)
     - slack in 1.5 (ns)
     - 1.8 at a lead of 0.30 ns
     - 1.8 at a lead of 0.80 ns
   * - ring, into the lanes' sample registers
     - 6.56, 7.41
     - +0.828
     - -0.06
     - +0.44
   * - geometry table, into the Parker unit
     - 6.42, 7.25
     - +1.175
     - +0.30
     - +0.80
   * - weight buffer, into ``weight_1``
     - 5.25, 6.56
     - +1.968 to +2.214
     - +0.59 to +0.83
     - +1.09 to +1.33

A lead of 0.67 ns would leave the ring reads +0.30 ns. Every SRAM takes a
lead of 0.80 ns (the wide grade's ``sram_lead``), the lead that the west
column of release 1.7 reached with its branches joined at the tap chains
(0.77 to 0.82 ns, record Compact 04), so each read closes by its lead and
no register follows a macro. The latency and the outputs stay those of
1.5. In 1.7 the lead counts from the latest tap. The wide strip's taps
spread further, and the hi ring's capture registers sit on a tap about
0.34 ns earlier than the latest, which left those reads about 0.45 ns of
lead and +0.35 ns of slack at the clock tree stage (design review D2). So
the wide grade counts each SRAM's lead from the earliest register that
captures its read data (``lead_reference`` of ``capture``). The lead costs
the SRAM inputs 0.50 ns of setup at slow, which had at least +3.78 ns in
1.5 (``advance`` to the enables). At the fast corner the lead is only
about 0.35 ns, so the SRAM inputs gain about 0.2 ns of hold margin. The
read data leave the macro from 2.35 ns after its clock at fast, far beyond
the lead, so the registers behind the macros keep their hold margin.

Paths across the strip
~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst setup slack at the slow corner of each class in
release 1.5 (record Sign-off 09) and the slack expected in the derivative.
A buffered wire costs about 0.6 ns a millimetre at the slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.5 (ns)
     - change
     - expected (ns)
   * - lane logic, register to register
     - +0.942
     - none; synthesis estimates 0.05 ns to spare on a lane path, as in
       1.5 before layout
     - about +0.9
   * - Parker unit to ``u_weight_hi`` (data, mask, address)
     - +3.686
     - from about 2,900 um to 3,300 um, and 0.50 ns more lead
     - about +2.9
   * - ``advance`` to the SRAM enables and clock gates
     - +3.784
     - the farthest enable from 1,841 um to about 2,100 um, and 0.50 ns
       more lead
     - about +3.1
   * - weight read address, resampler to the weight buffers
     - +5.605
     - from about 1,400 um to about 1,700 um, and 0.50 ns more lead
     - about +4.9
   * - packet unit to the ring writes and the geometry table
     - +5.173 or more
     - the hi stack is about 400 um further, and 0.50 ns more lead
     - about +4.4
   * - operands, resampler to the lanes
     - +5.861
     - about 300 um longer
     - about +5.6
   * - tilt check, packet unit
     - within the packet unit's paths
     - the product gains one bit; synthesis reports its carry chain as the
       packet unit's longest path before repair
     - judged in the trial
   * - input and output ports
     - +1.554, +3.445
     - none, the registers stay at the pins
     - about +1.5, +3.4

The design review measured these classes on its clock tree stage with
propagated clocks and placement wires (design review D4): ``advance`` to a
clock gate enable +2.315 ns and to the ``u_weight_hi`` enable +2.637 ns,
the Parker unit to ``u_weight_hi`` +2.530 ns and the operands to the lanes
+4.399 ns. These lie 0.4 to 1.2 ns under the figures above, and none binds.
``scan_en`` is free in the flow's constraints, so that shift paths get
hold repair, and the flow times its paths at 8.333 ns too (-1.681 ns before
repair, +1.198 ns after). Sign-off holds it low in the functional mode and
times it at 40 ns in the shift mode, so those repairs cost cells but no
margin that binds, as in every release. The block's worst path stays a ring
read, near +0.44 ns. The trial at global placement applies the leads as
ideal latencies and so overstates the ring reads (+0.754 ns against +0.35
ns at the clock tree stage in the review), so the ring reads are judged on
the clock tree stage's ring read report, at +0.44 ns or more.

Supply grid
~~~~~~~~~~~

The supply grid keeps the script and pitches of releases 1.0 to 1.7:
Metal1 rails on every row, TopMetal1 straps 2.2 um wide at a pitch of 75.6
um, which are the block's supply pins, Metal5 straps 2.0 um wide at 30 um
over every macro, down to its Metal4 supply pins, and TopMetal2 left empty
for the top. The strip holds 53 VDD and 53 VSS straps on TopMetal1. The block should draw
about 70 to 76 mW at the typical corner on the sustained workload, 58 to 63
mA, against 55.5 mA in 1.5. The larger macros draw more on each access,
and the sustained rate stays one beat a cycle. A rail between two straps of
its net is fed from both ends as in 1.5, so the drop scales with the
current and stays near 0.10% to 0.15%, against a limit of 3%. Sign-off's ir
check on the routed layout decides it.

Clock tree
~~~~~~~~~~

The tree is that of release 1.7 without its west column (the wide grade's
``west_column`` of 0): the trunk runs from the ``clk`` pin on the west edge
along the middle of the band between the ring rows (y = 500.85 um), and a
balanced binary tree spreads eight taps over the whole core, about 500 um
apart. Each SRAM's branch joins its tap's chain at the net that brings it
0.80 ns ahead of the registers, as in 1.7, with ``sg13g2_buf_8`` join
drivers and a root feed of at least ``sg13g2_buf_4``. The leaf trees take
the inverters of 1.3 with a slew aim of 0.15 ns at slow. The farthest sink
lies about 4,500 um from the pin, against 3,850 um in 1.5, so the insertion
delay at slow should be about 2.9 to 3.2 ns (1.7: 2.655 ns).

Without a west column the trunk starts at the root buffer beside the pin,
which stands in the band, and the spine runs from there.

Hold is repaired without padding, as in 1.7: the repair after the tree and
at global route adds cells only at endpoints below 0.11 ns, and the ECO
after routing repairs to the same target. In 1.7 sign-off kept +0.072 ns
at fast against that target, and the review's tree stage added 171 hold
buffers and left an input port at +0.098 ns in the flow's view, so hold at
fast should come to about +0.02 to +0.07 ns in sign-off (estimate, design
review D5). ``make endpoint-slacks`` on the wide layout compares the flow's
hold with sign-off's by endpoint class before the release run.

Scan chains
~~~~~~~~~~~

The chains keep the stitching of 1.3, eight stripes by height, balanced to
within one flip-flop, with the 16 scan pins on the west edge in the band.
The shift runs at 40 ns, so the chains' length across the strip costs no
margin that binds.

Spare groups
~~~~~~~~~~~~

The spare groups are placed with the logic as in 1.6: after global
placement and scan stitching, ``scripts/compact_spare_plan.py`` covers the
placed function cells and every bin of free rows with groups of the
contents of release 1.4 at a reach of 120 um, and the function cells are
then legalized around them. The free rows of the derivative cover about
2,480,000 um2, 1.8 times those of 1.6, which took 165 groups, so the cover
needs about 300 groups, about 6,900 cells and 78,000 um2 (14% of the
standard-cell area). The wide grade lets the plan take up to 320 groups
(1.6: 180). The spares are tied off and draw only leakage, and the
starting utilization is measured before them.

Sign-off run
~~~~~~~~~~~~

``make signoff`` rebuilds the nine releases and then runs nine sign-off
configurations, four at a time with three cores each. Record Sign-off 14
took 7,515 s for eight, with 8.21 to 10.77 GiB a run and 35.54 GiB for the
machine. The derivative's die is 1.36 times that of 1.5 and its macros hold
1.71 times the bits, so its run may take about 1.4 times as long in the
decks and peak at 13 to 18 GiB (estimate). It holds one of the four slots
throughout and starts first, so the pool should take about 8,700 s and the
whole target about 2.9 hours (design review D3). Beside three other runs
the machine could reach 41 to 46 GiB of 47 GiB. So the wide derivative's
sign-off runs alone once first, and its measured peak decides whether the
pool keeps four runs at a time.

Checks and trials
~~~~~~~~~~~~~~~~~

The arrangement is judged at global placement, before the clock tree
(``make wide-trial``): the placed database with the spares, the scan
flip-flops, the clock gates, the derates, the uncertainty and the SRAM
leads as ideal latencies, the worst paths at the slow corner, a global
route of the placed cells with its overflow and congestion map, and the
picture. The layout goes on when setup at slow lies within 5% of the period
(-0.42 ns) with no overflow, and routing starts only with timing nearly
met after the tree.

Outcome
~~~~~~~

The plan held for the outline, the macro places, the zones and the paths.
The trial at global placement found no overflow and, with the leads as
ideal latencies, a worst path of +0.620 ns on the tilt check (record Wide
01). The clock tree stage, with each lead counted from the earliest capture
register, clocked the lo ring, the weight buffers and the geometry table
0.81 to 0.85 ns and the hi ring 1.065 ns ahead of the register mean, and
kept +0.589 ns on the ring reads against the plan's +0.44 ns. The first
layout routed with no router or antenna violation, 238 hold buffers and
+0.575 ns of setup in the flow. Its first sign-off run failed only the
frozen check, whose start DEF names the 1.5 macros, the power and ir
checks, whose workload named no run, and the record check (record Wide 02).
With a ports view of the 1.5 DEF as the frozen start and the workload's run
named, ``--record`` gave SIGNOFF PASS with +0.583 ns of setup at slow,
+0.062 ns of hold at fast, 74.445 mW, a static drop of 0.088%, 3.9684
samples a cycle and 33,552 cycles for a 1,024 x 128 view. Record Sign-off
15 (commit 282092e) then passed all nine releases in one clean ``make
signoff``, with the DEFs of 1.0 to 1.7 unchanged and the same layout and
figures for 1.8, and ``--release`` passed on it. The whole target took
5,623 s, and the wide derivative's sign-off run 2,001 s with a peak of 9.65
GiB, below the plan's estimate of 13 to 18 GiB; the machine peaked at
38.69 GiB.
