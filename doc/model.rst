Reference model
===============

The reference model gives the output of Tabby-PWU for a sequence of input
beats. It implements the steps of the Tabby-PWU specification (sections
Arithmetic and Configuration) and the framing and packet outcomes of the
Tabby-PWU interface document, in plain Python 3.11 with integers only. The
floating-point functions ``sin`` and ``sqrt`` are used only to build the two
tables. The RTL must match the model bit for bit.

The model is a function of the beats alone. It starts in the state after a
reset, so it discards every beat up to the first one with ``tuser[1]`` set.
Gaps, stalls and ``m_axis_tready`` do not change its output. It returns the
output beats and the value of ``status_error`` after the last input beat. A
view still open after the last input beat gives no output, so every case ends
with a complete view.

Running the model
-----------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/test_model.py``
     - runs the self-test and ends with a line such as ``25 passed, 0 failed``
   * - ``python3 model/gen_vectors.py``
     - writes every case into ``tests/cases`` and prints one line a case
   * - ``python3 model/gen_vectors.py --directory DIR``
     - writes the cases into another directory

The generator uses fixed seeds, so two runs write identical files. It takes
about two seconds. From your own scripts you can call ``pwu_model.run(beats)``
with a list of ``(tdata, tuser, tlast)`` tuples.

The model raises ``ModelError`` when a view needs a geometry word that no
packet has written since the start of the sequence, because the contents of
the geometry table are undefined after a reset.

Vector files
------------

Each case has an input file ``NAME.in.hex`` and an expected output file
``NAME.out.hex``. Both begin with a comment line that names the generator,
which ``$readmemh`` skips. Every other line holds one beat as 17 hex digits.

.. list-table::
   :header-rows: 1

   * - bits
     - input file
     - output file
   * - 67
     - 0, or 1 on the closing line
     - 0, or 1 on the closing line
   * - 66:65
     - ``s_axis_tuser[1:0]``
     - 0 and ``m_axis_tuser[0]``
   * - 64
     - ``s_axis_tlast``
     - ``m_axis_tlast``
   * - 63:0
     - ``s_axis_tdata``
     - ``m_axis_tdata``

The closing line of an input file is ``80000000000000000``. The closing line of
an output file has bit 67 set and the expected ``status_error`` in bit 0.

Cases
-----

Sizes are given as columns by rows. Unless a case says otherwise, samples are
pseudo-random 16-bit values and the geometry is derived from a source
distance, a pixel pitch and the detector centre, with ``scan_end`` set to pi
plus twice the half fan angle.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``workload``
     - One arming packet for 512 x 128 (``u`` about ±0.25, ``v`` about ±0.1,
       tilt from -0.75 rows to +1.25 rows, first angle 0.05 rad, step pi/360)
       and three back-to-back views. This is the sustained workload.
   * - ``stalls``
     - 64 x 16, six views. A packet without the arm flag after view 3 changes
       the tilt, the geometry table, the angle step and the gain, and views 4
       and 5 use the new weights. It is meant to be run with stalls on both
       sides.
   * - ``tilt``
     - 36 x 12. The filter line runs from exactly -2.0 rows to exactly
       +2.0 rows for two views. A packet at +3.5 rows with another table and
       a packet one step past +2.0 rows at the last group are rejected. Five
       arming packets with fewer rows and groups, other gain, geometry, step
       and table are rejected next: one step past +2.0 rows and one step
       past -2.0 rows at group 0 with the last group inside, one step past
       -2.0 rows at the last group, -2.5 rows at group 0, and 128 groups
       whose end at +7.94 rows would wrap to -1/16 row in 20 bits. Three
       views then use the first configuration and table. A last packet at
       exactly +2.0 rows with no slope is followed by one view.
   * - ``short``
     - 64 x 128. A view of 100 rows ended by a packet, a view of 100 rows ended
       by a full view, a row with an early ``tlast``, a row without ``tlast``
       followed by extra beats, a view of 41 rows ended between rows by the
       next view (its last row is global row 624, in ring slot 0), a view
       cut in row 50 by the next view, an
       arming packet after row 50 followed by the old view's remaining rows
       and a full view, and a view with one row too many.
   * - ``small``
     - 512 x 2 for five views, then 4 x 1, 8 x 3 and 12 x 5 with tilt. These
       views are shorter than a Parker pass.
   * - ``unity``
     - 16 x 8 with ``u`` and ``v`` zero at column 7 and row 3 and every column
       in the flat part of the Parker weight. The centre pixel carries 0xFFFF,
       0xC000 and 0x2345 at gain 0 (passed unchanged) and at gain 1 (doubled
       and saturated).
   * - ``reset_post``
     - An arming packet for 32 x 4 and two views. Its output must follow every
       reset.
   * - ``reset_pre``
     - An arming packet for 32 x 4 with another table and two views, for the
       traffic that a reset interrupts.
   * - ``packets``
     - 32 x 4. Stray beats before the first packet, a view before any arming
       packet, a packet ended by ``tlast`` before its tilt beat, a packet cut
       by the first beat of a view (both cut packets have fewer rows and
       groups), configuration beats inside a view, geometry words ended by
       ``tlast``, geometry words cut by the first beat of a view, by the
       first beat of a packet and by a sample beat (which must not be
       written as word 12), and a packet without ``tlast`` followed by stray
       configuration beats.
   * - ``preload``
     - 24 x 3. Before any arming packet, a packet with a table, a packet
       whose geometry words a view cuts after word 6, and a packet without a
       table, each followed by a view that is discarded. An arming packet
       without a table then starts three views on the rising ramp of the
       Parker weight, which use the preloaded words. A packet of one beat
       with other sizes is rejected and is the only error that the final
       ``status_error`` shows.
   * - ``random_1``
     - Five random configurations, each with three to five views. Sizes,
       tilt, gain, geometry and the arm and table flags are random.
   * - ``random_2``
     - Five random configurations with random register fields and
       reciprocals, so that ``u`` and ``v`` wrap, the angle wraps, the cosine
       weight reaches its floor and outputs saturate.

Every case checks ``status_error`` only once, after its last beat. The errors
that the first items of ``short`` raise are cleared by its later arming
packet, so a testbench that wants to see them must sample ``status_error``
during the run.

Readings of the interface
-------------------------

Where the Tabby-PWU interface document gives no outcome, the model does the
following.

- A beat with ``tuser[0]`` clear or ``tuser[1]`` set during the geometry words
  ends the packet like an early ``tlast``. The registers stay loaded, the
  words received are written, ``status_error`` is set, and the beat is then
  handled as a new beat.
- A beat with ``tuser[0]`` clear or ``tuser[1]`` set in place of the tilt beat
  rejects the packet.
- ``tlast`` on the tilt beat of a packet with the table flag loads the
  registers, writes no geometry word and sets ``status_error``.
- An arming packet clears ``status_error`` at its tilt beat. An early end of
  a view that the packet's first beat caused is therefore cleared too, and an
  error later in the packet sets the flag again.
- While the rest of a row without ``tlast`` is discarded, only a sample beat
  with ``tlast`` ends the discard. A beat with ``tuser[1]`` set starts a view
  or a packet as usual, and configuration beats are discarded.
- A beat with ``tuser[1]`` set between two rows of an unfinished view ends the
  view with the rows received and sets ``status_error``, with no zero fill.
- The angle of view ``n`` is the angle of view ``n-1`` plus the
  ``beta_step`` that was in force when view ``n-1`` began.

Release 1.5
-----------

The patch of release 1.5 changes the model with the RTL. The model keeps a
flag ``after_view``, set when a view is emitted and cleared by every beat
with ``tuser[1]``. The clear comes after an early view end and before a new
view starts, so a view of one row of one group leaves the flag set. A sample
beat without ``tuser[1]`` that arrives while the model waits for a first beat
and the flag is set raises ``status_error`` ("sample beat after the last
row"); configuration beats there still set nothing. The unit test
``test_extra_rows_and_clear`` now expects that error and its clearing by an
arming packet, and seven tests cover the other discards. Make writes the
vectors of 1.5 into ``build/fix/tests/cases``. Of the existing cases only
``short`` changes, in its final ``status_error``, and four cases are new
(testbench guide, section Cases of release 1.5). The committed
``tests/cases`` stay those of releases 1.0 to 1.4.
