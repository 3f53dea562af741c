Tabby-PWU testbench guide
=========================

The testbench ``tabby_pwu_tb`` drives ``tabby_pwu`` through its ports and
checks every output beat against the expected vectors of the reference model.
It was written from the Tabby-PWU specification and the Tabby-PWU interface
document, and it does not look inside the design. Each run is chosen by
plusargs and ends with the line ``BENCH PASS`` or ``BENCH FAIL``. A failing
run also raises ``$error``.

The bench reads its cases from ``tests/cases`` in the format given in the
Reference model document, section Vector files. It builds one more view
itself (see the ``tilt`` run). All paths are relative to the project root, so
you start every run from there.

Building and running
--------------------

The bench builds in Verilator together with the RTL, the kit's SRAM models and
the kit's model of the clock-gate cell. From the project root:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     -j 4 -DFUNCTIONAL --top-module tabby_pwu_tb -Mdir build/tb/obj -o tabby_pwu_tb \
     tb/tabby_pwu_tb.sv rtl/*.sv \
     $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v
   build/tb/obj/tabby_pwu_tb +test=stalls +seed=1 +period_ns=8.333

``-DFUNCTIONAL`` selects the functional body of the SRAM models. The cell model
of ``sg13g2_slgcp_1`` needs ``sg13g2_udp.v`` for its latch primitive. The build
takes about 15 seconds, and all runs together take about 2 seconds.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
     - default
   * - ``+test=NAME``
     - ``workload``, ``tilt``, ``reset``, ``packets`` (the ``packets`` and
       ``preload`` cases), or case names joined by ``+``
     - ``workload``
   * - ``+seed=N``
     - seed of the random stalls, gaps and reset instants
     - 1
   * - ``+period_ns=P``
     - clock period in ns
     - 8.333
   * - ``+cases=DIR``
     - folder of the vector files
     - ``tests/cases``
   * - ``+max_cycles=N``
     - cycle limit of the run
     - 2,000,000
   * - ``+trace``
     - prints every transfer on both ports
     - off

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - run
     - what it does
     - covers
   * - ``+test=workload``
     - Plays the ``small`` case, resets, then the ``workload`` case (an arming
       packet and three 512 x 128 views) with ``m_axis_tready`` held high and a
       beat offered every cycle. The earlier 512-column scan leaves distinct
       weights in both halves of the weight buffer, so a view 0 that reads
       weights before the Parker unit writes them fails the comparison.
       Prints the figures below.
     - R1, throughput and view time
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - The ``stalls`` case under random output stalls (random, alternating and
       long low stretches that fill the output skid entry) and random input
       gaps.
     - S1, S3, R7 (function of the stall enable only)
   * - ``+test=tilt``
     - The ``tilt`` case under light stalls (the tilt check at both ends of
       the line and on both sides, and rejected packets of other sizes), a
       reset, then one 512 x 128 view
       whose filter line runs from -2.0 rows at group 0 to exactly +2.0 rows at
       group 127, at full rate. That view has unity weights, so the bench
       computes its expected output from the interpolation alone, and its
       view time must be at most 16,800 cycles.
     - R5, S2
   * - ``+test=short +seed=1``, ``+seed=2``
     - The ``short`` case under two different stall patterns, which must give
       the same output.
     - R4, S3, S4
   * - ``+test=small``
     - The ``small`` case at full rate.
     - R1 (views shorter than a Parker pass)
   * - ``+test=unity``
     - The ``unity`` case under light stalls.
     - R6
   * - ``+test=packets +seed=1``
     - The ``packets`` case, a reset, then the ``preload`` case, both under
       random stalls. The two cases are split so that the final
       ``status_error`` of ``preload`` shows the one error that it raises.
     - packet outcomes
   * - ``+test=reset +seed=1``, ``+seed=2``
     - 52 resets, all but one of the minimum length (see Reset runs).
     - R2, R3, reset rules
   * - ``+test=random_1+random_2 +seed=1``
     - Both random cases under random stalls, with a reset between them.
     - random scans

Every run that plays cases by name starts with 40 idle cycles after its
first reset, with ``m_axis_tready`` high and no input beat offered.

R7 is a timing finding. The bench only shows that the block holds every beat
correctly when ``m_axis_tready`` changes in every cycle. The reach of
``advance`` is covered by the timing report named in the Tabby-PWU design
review.

Checks
------

Every run makes these checks.

.. list-table::
   :header-rows: 1

   * - check
     - failure message begins with
   * - every output beat in order, with ``tdata``, ``m_axis_tuser`` and
       ``m_axis_tlast``
     - the case name and ``output beat``
   * - no output beat after the last expected one, with ``m_axis_tready``
       held high for 600 cycles (150 in the reset runs)
     - ``extra output beat``
   * - ``status_error`` equal to the expected value after each case
     - ``final status_error``
   * - ``status_busy`` low after each case, and high in the middle of every
       output view
     - ``status_busy``
   * - a waiting output beat keeps ``m_axis_tvalid`` and its data until it is
       taken
     - ``output beat ... changed``
   * - no output bit and no control output unknown once the first reset has
       acted
     - ``unknown``
   * - some transfer at least every 20,000 cycles while work is left
     - ``watchdog``
   * - in the idle cycles after the first reset of a run that plays cases
       by name, ``status_busy``, ``status_error`` and ``m_axis_tvalid`` low,
       and ``s_axis_tready`` high at the end
     - ``idle after reset``

The input driver follows AXI4-Stream and holds each beat until the block takes
it. All decisions are made at the falling edge of ``clk``. Because
``s_axis_tready`` and ``m_axis_tvalid`` are registers, the values read there
are the ones that the next rising edge samples.

Reset runs
----------

Every reset is held for exactly 4 cycles, the minimum in the Tabby-PWU
interface document, section Reset, except one reset of 7 cycles. Each run
makes these trials.

.. list-table::
   :header-rows: 1

   * - trial
     - count
   * - reset alone, with no traffic
     - 1
   * - reset at a random instant of random traffic, with the interrupted
       stream and the post-reset stream drawn at random
     - 8, and one of 7 cycles
   * - ``m_axis_tready`` held low for 20 to 80 cycles with a beat waiting and
       input still offered, so that the output register and skid entry fill,
       then the reset with ready still low
     - 3
   * - reset ending at each beat of the 37-beat configuration packet of
       ``reset_pre``, and after its last beat
     - 38

After each reset the interrupted stream goes on up to its next beat with
``s_axis_tuser[1]`` set, and then the whole ``reset_post`` case follows. The
expected output is that of ``reset_post`` alone. The first post-reset beat is
offered in the first cycle after ``rst_n`` rises.

At every reset the bench checks the rules of the Tabby-PWU specification,
section Reset:

- ``s_axis_tready``, ``m_axis_tvalid``, ``status_busy`` and ``status_error``
  are low from the third edge after ``rst_n`` is first sampled low until the
  end of the reset,
- ``s_axis_tready`` stays low for the first three edges after ``rst_n`` is
  sampled high, so no beat is accepted while the logic is in reset,
- no output beat leaves after the reset has acted until a sample beat of the
  post-reset stream has been accepted, and every later beat matches
  ``reset_post``,
- every reset had ``s_axis_tvalid`` high in its first cycle after the reset.

Output beats taken in the first three edges of a reset are compared with the
interrupted stream.

Figures
-------

The ``workload`` run prints these lines, and fails when a target is missed.

.. list-table::
   :header-rows: 1

   * - line
     - definition
     - target
   * - ``FIGURE samples_per_cycle``
     - output samples of the three views over the cycles from the first
       accepted sample beat to the last output beat
     - at least 3.9
   * - ``FIGURE view_cycles``
     - the largest over the views, view 0 included, of the cycles from the
       view's first accepted input beat to its last output beat
     - at most 16,800
   * - ``FIGURE workload_start_ns``, ``FIGURE workload_end_ns``
     - the window of the workload, for power analysis
     -

Every run also prints ``FIGURE cycles`` with its total cycle count.

The figures count cycles, so they hold at every clock period. Sign-off's power
check of the 140 MHz grade runs the workload with ``+period_ns=7.142``, and
the other runs keep the default of 8.333 ns.

Limits of the bench
-------------------

- ``status_error`` is compared only after each case, because the vector files
  hold only its final value. An error that is set and then cleared by an
  arming packet within a case is not seen.
- The bench cannot see whether the output skid entry is full. It holds
  ``m_axis_tready`` low with a beat waiting and input offered, which fills the
  skid entry whenever the pipeline holds a second beat.
- Resets at random instants land where the random traffic happens to be.
  Only the configuration packet positions are covered one by one.
- The bench compares with the reference model, so a fault that the model
  shares is not found, except in the tilt-limit view that the bench computes
  itself.
- A packet outcome whose only effect is ``status_error`` is seen only where
  it is the sole error of its case. The ``preload`` case holds one such
  outcome (a packet of one beat). The errors of the other cut packets are
  hidden by earlier errors of their cases, so the bench checks only their
  effect on the output.

Cases of release 1.5
--------------------

The bench itself is the same for release 1.5. Make writes the 1.5 vectors
into ``build/fix/tests/cases`` with the patched model, and every run takes
them with ``+cases=build/fix/tests/cases``. Only ``short`` changes there, in
its final ``status_error``, since its last view carries one row more than
configured. Four cases are new, and two runs play them after their own
cases, since the bench takes at most twelve runs:

.. list-table::
   :header-rows: 1

   * - case
     - content
     - final flag
   * - ``extra_rows``
     - a 32 x 4 view with whole extra rows, an extra row cut by ``tlast`` and
       three extra rows at the end
     - 1
   * - ``extra_rows_cleared``
     - extra rows, an arming packet and views, then a 4 x 1 setting, views
       of one beat and one extra beat
     - 1
   * - ``discard_clear``
     - stray beats before arming, configuration beats after a view, a
       rejected packet with rows behind it, then a view with one extra row
     - 1
   * - ``discard_quiet``
     - discards that must leave the flag clear, after the last arming packet
     - 0

The first three fail on the RTL of release 1.4 and pass on 1.5. ``discard_quiet``
passes on both, since its flag stays low; it guards against a 1.5 RTL that
flags too much.

The locked bench sees only the final flag. The directed bench
``extra_rows_tb`` (in the patch, ``tests/fix/extra_rows_tb.sv``) checks it
after every edge, in six cases: ``ready_high``, ``stalls`` (16 trials with
input gaps and ``m_axis_tready`` low spells), ``first_cycle`` (an extra beat
in the first cycle that can carry one, also after a view of one beat),
``clear``, ``discards`` and ``reset``. Each case fails on 1.4 and passes on
1.5. Sign-off runs it as an extra bench of ``tabby_pwu_fix``, ``make
fix-bench`` runs it with the new cases on the RTL, ``make
fix-netlist-bench`` on the final netlist in four states, and ``make
fix-bench-broken`` must fail on the 1.4 RTL. Where an extra row directly
follows the last row, which may wait for ring room, ``stalls`` checks only
that the flag rises after the beat is accepted, not the edge.

Testbench of release 1.8
------------------------

The wide derivative has its own testbench, ``tabby_pwu_wide_tb``
(``tb/tabby_pwu_wide_tb.sv``). It drives the same ports from the same vector
format, makes every check in the Checks table above, and holds 262,144 beats
for each stream, enough for three 1,024 x 128 views. You build it as above,
with ``--top-module tabby_pwu_wide_tb``, the RTL files of release 1.8 and the
models of ``RM_IHPSG13_2P_1024x32_c2_bm_bist``,
``RM_IHPSG13_2P_512x32_c2_bm_bist`` and ``RM_IHPSG13_1P_1024x32_c2_bm_bist``.

The vectors come from the patched generator, which with ``--columns 1024``
writes the cases of release 1.5, byte for byte as in ``build/fix/tests/cases``,
and the wide cases into one folder:

.. code-block:: sh

   python3 build/wide/model/gen_vectors.py --directory build/wide/tests/cases --columns 1024

``+cases`` defaults to that folder. The plusargs are those of the release 1.5
bench, except that ``+test`` takes any list of the items below joined by
``+``, and ``+max_cycles`` defaults to 4,000,000. Each item after the first
starts with a reset of 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - what it plays
   * - ``wide_workload``
     - ``wide_geometry`` at full rate, which leaves weights of another
       1,024-column scan in both halves of the weight buffer, a reset, then
       ``wide_workload`` (an arming packet and three 1,024 x 128 views) at
       full rate. Prints ``FIGURE samples_per_cycle``, ``FIGURE view_cycles``,
       ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, and fails
       below 3.9 samples per cycle or above 33,568 cycles.
   * - ``workload``
     - The ``workload`` run of release 1.5. Its two figures are printed as
       plain lines, held to 3.9 and 16,800, so that the bench figures come
       from the wide workload alone.
   * - ``tilt``, ``wide_tilt``
     - The case under light stalls, a reset, and a 128-row view with unity
       weights whose expected output the bench computes. The wide view has
       256 groups, its line runs from -262,136 to exactly +262,144 (Q3.17,
       slope 2,056), and its geometry words carry nonzero reserved halves.
       The view must take at most 16,800 or 33,568 cycles.
   * - ``reset``, ``wide_reset``
     - The reset trials of release 1.5 on ``reset_pre`` and ``reset_post``,
       or on ``wide_reset_pre`` and ``wide_reset_post``. The 1,029-beat
       packet of ``wide_reset_pre`` is cut at beats 0 to 9, at six random
       geometry words, at the middle word, at its last two beats and after
       it: 33 resets, every one with a beat offered in its first cycle.
   * - ``packets``
     - ``packets``, then ``preload``.
   * - a case name
     - The case, at full rate (``small``, ``wide_geometry``,
       ``wide_groups_128``, ``wide_groups_129``, ``wide_groups_256``), under
       light stalls (``unity``, ``wide_extra_rows``), or under heavy stalls
       and gaps (all others).

The bench adds these checks to those of release 1.5. The first three apply to
the workload and tilt-limit views, which are one packet and whole views of its
size with both sides at full rate.

.. list-table::
   :header-rows: 1

   * - check
     - failure message contains
   * - a sample beat accepted in every cycle of an input view, and an output
       beat in every cycle of an output view
     - ``gap of``
   * - output row ``i``, group ``g``, leaves after input row
       ``min(i + 3, rows - 1)``, group ``g``, was accepted
     - ``left before``, ``left at the edge``
   * - the first sample beat after the packet comes at least ``4 * groups``
       cycles after its last beat, one Parker column a cycle
     - ``less than a pass``
   * - at most one input beat accepted while the pipeline holds, that is at
       edges with ``m_axis_tvalid`` high before them and ``m_axis_tready``
       low at the edge before
     - ``taken while the pipeline holds``
   * - no output changes between the falling edge, where the bench drives
       its inputs, and the next rising edge
     - ``outputs changed between edges``

After the 600 quiet cycles the bench waits up to 1,200 cycles in all for
``status_busy`` to fall, since a view shorter than a Parker pass of 1,024
columns (about 1,040 cycles) ends while the next view's pass still runs.
``scan_out`` is not checked, because it is low in functional use only before
scan insertion.

Every case of release 1.5 runs here. Its packets clear bit 15 of beat 0, so
they configure release 1.8 exactly as release 1.5. The bench takes these
twelve runs:

.. list-table::
   :header-rows: 1

   * - plusargs
   * - ``+test=wide_workload +cases=build/wide/tests/cases``
   * - ``+test=workload +cases=build/wide/tests/cases``
   * - ``+test=stalls+wide_stalls +seed=1 +cases=build/wide/tests/cases``
   * - ``+test=stalls+wide_stalls +seed=2 +cases=build/wide/tests/cases``
   * - ``+test=tilt+wide_tilt +cases=build/wide/tests/cases``
   * - ``+test=short+wide_short +seed=1 +cases=build/wide/tests/cases``
   * - ``+test=short+wide_short +seed=2 +cases=build/wide/tests/cases``
   * - ``+test=small+extra_rows+extra_rows_cleared+unity+wide_extra_rows
       +cases=build/wide/tests/cases``
   * - ``+test=packets+wide_geometry+wide_groups_128+wide_groups_129+wide_groups_256
       +seed=1 +cases=build/wide/tests/cases``
   * - ``+test=reset+wide_reset +seed=1 +cases=build/wide/tests/cases``
   * - ``+test=reset+wide_reset +seed=2 +cases=build/wide/tests/cases``
   * - ``+test=random_1+random_2+discard_clear+discard_quiet+wide_random_1
       +seed=1 +cases=build/wide/tests/cases``

On the RTL and vectors of ``eco/wide.patch`` and ``eco/wide_model.patch``,
all twelve runs pass in sign-off's bench check (record Sign-off 15, commit
282092e, and again at commit 0bcca50 after the two workload runs were
folded into one task, with the same figures). The ``wide_workload`` run gives
``samples_per_cycle`` 3.9684 and ``view_cycles`` 33,552 (each of the three
views), with 1,036 cycles from the arming packet to view 0. The 1,024 x 128
tilt-limit view also takes 33,552 cycles. The bench fails on copies of that
RTL with the tilt limit one step wider (``tilt`` and ``wide_tilt``), with
``groups_m1`` read from bits 14:8 (10 of the 12 runs), with a 7-bit group
count in the tilt product (``wide_tilt``) and with ``s_axis_tready`` high in
reset (``wide_reset``).

The limits of the release 1.5 bench hold here too. The bench does not see the
7-cycle latency from the ring read address to the output register, or the
stall enable inside the block, only their effects at the ports. It compares
``status_error`` with the model only at the end of each case, and it cuts
the 1,029-beat packet of a reset case at 20 of its beats (beats 0 to 9, six
random words, the middle, the last two and after it), not at every beat. It
does not compare release 1.8 with release 1.5 cycle for cycle; ``make
wide-compat`` does that on the 1.5 streams. Its driver, scoreboard and
checks repeat those of the locked bench, which cannot change, since the
derivative's bench is a file of its own.

Handshake bench
---------------

The directed bench ``handshake_tb`` (``tests/handshake/handshake_tb.sv``)
checks the output handshake and ``status_busy`` after every edge, at the
ports alone. Each case is chosen by ``+case=NAME``, and all run without one.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``wait_valid_reset``
     - from power-up a receiver that raises ``m_axis_tready`` only in a
       cycle with ``m_axis_tvalid`` high, an arming packet of 2 groups and 2
       rows with the table, then a 2 x 2 view
   * - ``wait_valid_views``
     - the same receiver over views back to back and with gaps
   * - ``wait_valid_packet``
     - the same receiver while a packet and its Parker pass run, then a view
   * - ``busy_pass_end``
     - packet B (arm, table, 15 groups, 4 rows) cut at its first geometry
       word by the first beat of packet C, so that B's pass ends with C's
       first two beats in the input register and the input skid entry
   * - ``busy_no_tlast``
     - B's last geometry beat without ``tlast``, then C
   * - ``busy_view_cut``
     - a view's first beat cuts B before its tilt beat, with a scan armed
   * - ``busy_sample_cut``
     - a sample beat cuts B's table, with the next view's first beat behind
       it in the input skid entry
   * - ``busy_ready_low``
     - ``busy_pass_end`` with ``m_axis_tready`` low at the hand-over

Every output beat must equal that of a run of the same stream with
``m_axis_tready`` held high in the same simulation, and a case with no
output beat within 20,000 edges fails. A waiting output beat must keep its
value, and ``m_axis_tvalid`` is never high while ``status_busy`` is low.
``status_busy`` must rise at the edge that takes a first beat and stay high
until the case has drained. The only low edges allowed inside a case follow
a packet that ended with ``tlast`` and its pass, before the next first beat
is taken, and at most one of them with ``s_axis_tready`` low.

``make handshake-bench`` runs the bench on the RTL of releases 1.0, 1.3, 1.5
and 1.8, and sign-off runs it as an extra bench of every configuration, in
its coverage and mutant checks. ``make handshake-bench-broken`` restores the
old global enable or the old busy term in copies of the 1.5 RTL
(``tests/handshake/before_advance.patch``, ``before_busy.patch``). The
``wait_valid`` cases must fail on the first (no output beat), and the busy
cases on the second, which also rises one edge late after every first beat.

The bench compares with its own run at ``m_axis_tready`` high, not with the
model. A receiver that waits for ``m_axis_tvalid`` never fills the output
skid entry, so each receiver case adds a run with random ``m_axis_tready``.
The end of a Parker pass is seen only as the input port opening again, and
``busy_ready_low`` finds the moment to drop ``m_axis_tready`` by a first run
of the same stream. The bench does not measure throughput.

Known survivors
---------------

The mutant check of release 1.1, on the patched RTL in record Sign-off 05,
leaves one of its 30 mutants over all modules alive, mutant 12, and none of
the 20 in control logic. The check of release 1.3, on its own RTL, leaves the
same mutant 12 and catches 29 of 30 and 20 of 20 (record LP 06). The check of release 1.0 in record Sign-off 04 left
mutants 12 and 18. Mutant 18 struck bit 19 of ``vsq_plus_one``, which the
patch of release 1.1 removes, so its draw now falls elsewhere. Neither
survivor changes anything that you can see at the ports, so no test can catch
them, and the locked bench needs no test of its own beside it. The check of
release 1.8, on its own RTL under its own bench, draws the same change in
the wrapper of its geometry table as mutant 13 and leaves only that one,
catching 29 of 30 and 20 of 20 (record Wide 02). Without the handshake bench,
the locked bench leaves two control mutants of the busy term alive in every
release (``s_axis_tuser[0]`` stuck at 0 in ``in_config_after``, and
``in_valid_after`` inverted), since it never checks the edge at which
``status_busy`` rises; with the handshake bench as an extra bench both are
caught (record Repair 01).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no port shows it
   * - 12 (1.0, 1.1 and 1.3)
     - ``A_REN`` of the geometry table macro stuck at 1, so every write also
       reads the written word back on ``A_DOUT``
     - The top asserts in every bench run that a table write and a Parker
       read never share a cycle. The Parker unit registers ``A_DOUT`` on every
       edge of its gated clock, but its pipeline marks the registered
       reciprocals valid only in the cycle after its own read
       (``stage_valid``), and only valid stages write weights. The word read
       back after a write is therefore never marked valid. The assertion
       settles the first part. The second part is a reading of the RTL, not a
       proof.
   * - 13 (1.8)
     - ``A_REN`` of the 1,024-word geometry table macro stuck at 1, the same
       change as mutant 12 in the wrapper ``pwu_sram_1p1024x32``
     - As for mutant 12: the wide RTL keeps the Parker unit's ``stage_valid``
       and the top's assertion that a table write and a Parker read never
       share a cycle.
   * - 18 (1.0 only)
     - bit 19 of ``vsq_plus_one`` in lane 2 stuck at 0
     - ``token_vsq`` is at most 262,144, so the sum with 65,536 is at most
       327,680, below 2^19, and bit 19 is always 0 once the register has been
       loaded after reset. The bound is proved by k-induction (Tabby-PWU
       design review, section Range of the row term). The bit was a redundant
       register, finding F1, and release 1.1 removes it.
