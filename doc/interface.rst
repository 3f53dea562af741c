Tabby-PWU interface
===================

This document gives what you see at the ports of ``tabby_pwu`` and in its
configuration registers. It is complete enough to verify the block from its
ports. The arithmetic and the units are in the Tabby-PWU specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 120 MHz (8.333 ns) in ``func``, 25 MHz (40 ns) in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 4 cycles
   * - ``s_axis_tdata``
     - in
     - 64
     - four samples or one configuration word
   * - ``s_axis_tuser``
     - in
     - 2
     - bit 0 marks a configuration beat, bit 1 the first beat of a view or of
       a configuration packet
   * - ``s_axis_tlast``
     - in
     - 1
     - ends a detector row or a configuration packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - input beat accepted when high with ``s_axis_tvalid`` (a register)
   * - ``m_axis_tdata``
     - out
     - 64
     - four weighted samples
   * - ``m_axis_tuser``
     - out
     - 1
     - first beat of an output view
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of an output row
   * - ``m_axis_tvalid``
     - out
     - 1
     - output beat valid (a register)
   * - ``m_axis_tready``
     - in
     - 1
     - the filter takes the beat; enters only registers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, low in functional use before scan insertion
   * - ``status_busy``
     - out
     - 1
     - a register. It rises at the edge at which the block takes the first
       beat of a packet, or of a view while a scan is armed, and stays high
       until the packet is processed, the Parker unit is idle and the last
       beat of every view has been taken at the output. It falls at the edge
       after the one that takes the last output beat, or when a Parker pass
       still running then ends. Beats that the block discards leave it low,
       and a beat offered while ``s_axis_tready`` is low counts only once it
       is taken (``make handshake-bench``)
   * - ``status_error``
     - out
     - 1
     - sticky error flag (a register)

Both streams follow AXI4-Stream. A transfer happens at a rising edge of ``clk``
where ``tvalid`` and ``tready`` are both high. The block never lowers
``m_axis_tvalid`` or changes ``m_axis_tdata``, ``m_axis_tuser`` or
``m_axis_tlast`` while a beat waits for ``m_axis_tready``. The source must hold
an input beat until the block takes it.

Timing budgets at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 3.3 ns input delay
   * - ``s_axis_tready``
     - 3.3 ns output delay
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - 3.3 ns output delay
   * - ``m_axis_tready``
     - 3.75 ns input delay, registered at the port
   * - ``rst_n``
     - 4.2 ns input delay

Every budget counts from the mean clock arrival at the block's registers. The
ports are driven by ``sg13g2_buf_4`` and loaded with 10 fF.

Sample beats
------------

Sample ``k`` of a beat (``tdata[16k+15:16k]``) is column ``4g + k`` of group
``g``, an unsigned Q4.12 value. A row is ``groups`` beats, groups 0 upwards.
A view is ``rows`` rows, row 0 upwards. The first beat of a view has
``tuser[1]`` set and ``tuser[0]`` clear. The last beat of each row has
``tlast`` set.

On the output, a view has as many rows as the input view received, each of
``groups`` beats. ``m_axis_tuser[0]`` is set on row 0, group 0 of every output
view, and ``m_axis_tlast`` on the last group of every row.

Configuration packet
--------------------

Every beat of a packet has ``tuser[0]`` set. The first has ``tuser[1]`` set as
well, and the last has ``tlast`` set. Reserved fields must be sent as zero and
are ignored.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
     - format and meaning
   * - 0
     - 0
     - ``arm``
     - 1 starts a scan at view 0 after this packet
   * - 0
     - 1
     - ``table``
     - 1 if geometry words follow the tilt beat
   * - 0
     - 2
     - ``gain``
     - 1 doubles every output (see the specification, Combined weight)
   * - 0
     - 14:8
     - ``groups_m1``
     - beats per row minus one (``groups`` 1 to 128, columns ``4 * groups``)
   * - 0
     - 22:16
     - ``rows_m1``
     - rows per view minus one (``rows`` 1 to 128)
   * - 1
     - 23:0
     - ``beta0``
     - view angle of view 0, unsigned Q3.21 rad, used only with ``arm``
   * - 1
     - 47:24
     - ``beta_step``
     - view angle step, unsigned Q3.21 rad
   * - 1
     - 63:48
     - ``scan_end``
     - pi plus twice the half fan angle, unsigned Q3.13 rad
   * - 2
     - 23:0
     - ``u0``
     - ``u`` of column 0, signed Q2.22
   * - 2
     - 47:24
     - ``u_step``
     - ``u`` step per column, signed Q2.22
   * - 3
     - 23:0
     - ``v0``
     - ``v`` of row 0, signed Q2.22
   * - 3
     - 47:24
     - ``v_step``
     - ``v`` step per row, signed Q2.22
   * - 4
     - 19:0
     - ``tilt_offset``
     - filter-line offset at group 0, signed Q3.17 rows
   * - 4
     - 39:20
     - ``tilt_slope``
     - filter-line slope, signed Q3.17 rows per group
   * - 5 + c
     - 15:0
     - ``ra`` of column ``c``
     - unsigned Q4.12, 1/(2 (delta - gamma))
   * - 5 + c
     - 31:16
     - ``rb`` of column ``c``
     - unsigned Q4.12, 1/(2 (delta + gamma))
   * - 5 + c
     - 63:32
     - reserved
     - stored in the table, not read

A packet without the table flag has five beats and ends on beat 4. A packet
with it has ``5 + 4 * groups`` beats, one geometry word for each column, and
ends on beat ``4 + 4 * groups``.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The fields above are the block's configuration registers. They are loaded from
the packet and cannot be read back. After reset no scan is armed, and every
register is zero. The registers of a packet take effect together when its tilt
check passes, which happens on the tilt beat, before any geometry word is
written.

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - taken from a packet
   * - ``armed``
     - 0
     - set by ``arm``; never cleared by a packet
   * - ``gain``, ``groups``, ``rows``, ``scan_end``, ``u0``, ``u_step``,
       ``v0``, ``v_step``, ``tilt_offset``, ``tilt_slope``
     - 0 (``groups`` and ``rows`` 1)
     - every accepted packet
   * - ``beta_step``
     - 0
     - every accepted packet, for the views after the next one
   * - next view angle
     - 0
     - ``beta0`` with ``arm``, else kept

Tilt check
~~~~~~~~~~

With ``e = tilt_offset + (groups - 1) * tilt_slope`` computed without
overflow, a packet is accepted when ``|tilt_offset| <= 2^18`` and
``|e| <= 2^18`` (2.0 rows). Otherwise it is rejected.

Packet outcomes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - normal packet
     - registers and table loaded, next view's weights written while a scan
       is armed, then samples accepted from the next beat with ``tuser[1]``
   * - tilt beyond 2.0 rows
     - rejected: later beats of the packet discarded, registers and table
       unchanged, ``status_error`` set, no hang
   * - ``tlast`` before the tilt beat, or a beat with ``tuser[1]`` or
       ``tuser[0]`` clear in place of any beat up to the tilt beat
     - rejected as above; a beat with ``tuser[1]`` or ``tuser[0]`` clear is then
       handled as a new beat
   * - ``tlast`` on the tilt beat of a packet with the table flag
     - registers loaded, no word written, ``status_error`` set
   * - ``tlast``, a beat with ``tuser[1]`` or a beat with ``tuser[0]`` clear
       during the geometry words
     - registers loaded, the words received written, the rest of the table
       unchanged, ``status_error`` set; a beat with ``tuser[1]`` or
       ``tuser[0]`` clear is then handled as a new beat
   * - no ``tlast`` on the expected last beat
     - packet ends there and is used, ``status_error`` set, following beats
       with ``tuser[0]`` set and ``tuser[1]`` clear discarded
   * - packet while a view is open
     - the view ends early (see Views ending early), then the packet waits
       until the view has left the output

``status_error`` is sticky. It is cleared by reset and by an arming packet
whose tilt check passes, which also clears an error that the packet's own
first beat raised by ending a view early. An error later in the same packet
sets it again.

Views ending early
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``tlast`` before the last group of a row
     - rest of the row written as zeros, ``status_error`` set
   * - no ``tlast`` on the last group of a row
     - row ends there, ``status_error`` set, sample beats discarded up to and
       including the next ``tlast``
   * - beat with ``tuser[1]`` before the last row of a view
     - the open row, if any, is completed with zeros, the view ends with the
       rows received, ``status_error`` set, and the beat starts a view or a
       packet
   * - beat with ``tuser[1]`` while sample beats are discarded up to ``tlast``
     - the discard ends and the beat starts a view or a packet; configuration
       beats without ``tuser[1]`` are discarded and do not end it
   * - more rows than configured
     - rows after the last configured one are discarded. Release 1.5 sets
       ``status_error`` for each sample beat without ``tuser[1]`` between the
       end of a view and the next beat with ``tuser[1]``; releases 1.0 to 1.4
       set no error. Configuration beats without ``tuser[1]`` there are
       discarded without an error in every release

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write and ring read of one address
     - cannot meet. A row is written only when no output row still needs its
       slot, and a group is read only after its newest row was written there.
   * - weight write and weight read of one address
     - cannot meet. The Parker unit writes the half of view ``v+1`` only after
       the last read of view ``v-1``, and the resampler reads a group only
       after the Parker unit has written it.
   * - geometry load and Parker read
     - cannot meet. The table is loaded only while the Parker unit is idle.
   * - configuration packet during a view
     - the view ends early as above, then the packet waits for the output to
       drain and the Parker unit to finish
   * - reset in the middle of a packet
     - the packet is lost, though geometry words that it sent before the
       reset may already be written. Beats are discarded up to the next beat
       with ``tuser[1]``, and the next whole packet takes effect
   * - reset in the middle of a view
     - the views in flight are lost, no old beat leaves after the reset, and
       sample beats are discarded until a packet arms a scan
   * - ``m_axis_tready`` low
     - the block holds in exactly the cycles in which ``m_axis_tvalid`` is
       high and ``m_axis_tready`` was low in the cycle before, and advances
       in every other cycle out of reset. While it holds, every pipeline
       register, clock gate and SRAM enable, the input register and write
       path of the packet unit and the Parker unit keep their state. The
       block advances while the output is empty, so ``m_axis_tvalid`` never
       waits for ``m_axis_tready``, and the first beat of a view reaches the
       output register while ``m_axis_tready`` is low. The beat already on
       its way when the block holds goes into the output skid entry.

Reset
-----

Hold ``rst_n`` low for at least 4 cycles. From the third edge after ``rst_n``
is first sampled low until the end of the reset, ``s_axis_tready``,
``m_axis_tvalid``, ``status_busy`` and ``status_error`` are low. After
``rst_n`` rises, ``s_axis_tready`` stays low for at least 3 cycles. A beat that
you offer in the first cycle after reset waits until ``s_axis_tready`` rises,
and is then taken by the rules of Configuration packet and Sample beats.

Performance
-----------

With ``m_axis_tready`` held high and a beat offered every cycle:

- one beat leaves every cycle once a view is under way, for rows of 4 groups
  or more,
- output row ``i`` starts once input row ``min(i + 3, rows - 1)`` has reached
  the same group,
- a 512 x 128 view takes at most 16,800 cycles from its first accepted beat to
  its last output beat,
- the arming packet is followed by about 530 cycles with ``s_axis_tready`` low
  while the Parker unit writes the weights of view 0.

Wide derivative, release 1.8
----------------------------

Release 1.8 takes views of up to 1,024 columns. Its ports and every rule
above stay; only these packet fields change.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
     - format and meaning
   * - 0
     - 15:8
     - ``groups_m1``
     - beats per row minus one (``groups`` 1 to 256, columns ``4 * groups``
       up to 1,024)
   * - 5 + c
     - 15:0
     - ``ra`` of column ``c``
     - unsigned Q4.12, for ``c`` up to 1,023
   * - 5 + c
     - 31:16
     - ``rb`` of column ``c``
     - unsigned Q4.12, for ``c`` up to 1,023
   * - 5 + c
     - 63:32
     - reserved
     - ignored and not stored

A packet with the table flag has ``5 + 4 * groups`` beats, up to 1,029. The
tilt check keeps its rule with ``groups`` up to 256. A packet that sends bit
15 of beat 0 as zero, as a release 1.5 packet must, configures release 1.8
exactly as release 1.5, and the block then behaves as release 1.5 cycle for
cycle.

With ``m_axis_tready`` held high and a beat offered every cycle, a 1,024 x
128 view takes at most 33,568 cycles from its first accepted beat to its
last output beat, and the arming packet of a 1,024-column scan is followed
by about 1,050 cycles with ``s_axis_tready`` low.
