LP 08, each changed module of 1.3 against its 1.1 form
======================================================

The equivalence tool could not decide the release 1.3 netlist against the release 1.1 RTL (record LP 05).
This run proves the RTL instead, module by module, with the formal tools: for each module that the
low-power patch changes, a miter instantiates the 1.1 module and the 1.3 module side by side on the same
inputs and asserts in every cycle that each output of the two is equal. The proofs are unbounded, by
k-induction on SymbiYosys with Z3. They ran at commit b7ae1c8 with the files of this record added, from
the rules in ``formal/lp_equiv.mk``::

  make -f formal/lp_equiv.mk formal-lp-equiv           (bash formal/run_lp_equiv.sh build/formal_lp prove)
  make -f formal/lp_equiv.mk formal-lp-equiv-broken    (bash formal/run_lp_equiv.sh build/formal_lp broken)

The script patches its own copies of both releases from ``rtl/`` and the two patches in ``eco/``, as make
does, into ``build/formal_lp``, and renames each changed 1.3 module with the suffix ``_lp`` so that both
elaborate together. Each task must end in PASS by k-induction, and each broken copy in FAIL on an
assertion of its miter. Anything else, an undecided proof or a time-out included, fails the target.

How the miters are built
------------------------

- Ports. Both releases have the same ports on every changed module, so nothing is tied beyond
  ``scan_en = 0``, as the top ties it in functional mode. Scan shift is not compared.
- Reset. ``rst`` is held for the first four clock edges, as the section Reset of the specification gives
  it at each region, and is free after that, so a later reset of any length is covered. The packet
  unit's ``reset_early`` leads its ``rst`` by one cycle, as in the reset pipeline. ``advance`` and ``rst``
  change only at clock edges, and every other input is free at every solver step.
- Start state. Both copies start in one power-up state: each register of 1.1 and its namesake in 1.3 are
  assumed equal in the first step, and the registers that only 1.3 has (the ten ``row_term_primed`` and
  ``vsq_primed`` bits and the new gates' latches) start free. Registers without a reset value would
  otherwise differ between the copies for reasons the patch has nothing to do with.
- Clock gates. Every gate is the kit cell's model from the existing proofs, with its latch, so the gated
  clocks are real clocks of the proof (``multiclock on``).
- Strengthening. Besides the outputs, every register pair is asserted equal in every cycle. A script
  pairs the registers of both releases by name from Yosys's view of each module, arrays element by
  element, and writes the lists into the build folder on every run. Tables and arrays are mapped to
  logic and registers before the proof, because the solver would see them as memories whose contents
  induction leaves free. An early lane run failed induction exactly there, on ``u_rsqrt.addend``.

Results
-------

The base case ran 16 solver steps (8 clock cycles) and the induction closed at its first step in every
task. Times are wall clock, with two tasks side by side on four threads.

==========  ============  ================  ==========  ========  =====  =======
module      task          register pairs    engine      depth     time   verdict
==========  ============  ================  ==========  ========  =====  =======
lane        prove_rows    3 asserted        smtbmc z3   16 steps  8 s    PASS
lane        prove         40 (585 bits)     smtbmc z3   16 steps  5 s    PASS
lane        prove_offset  40 (585 bits)     smtbmc z3   16 steps  8 s    PASS
resampler   prove         71 (412 bits)     smtbmc z3   16 steps  29 s   PASS
packet      prove         65 (812 bits)     smtbmc z3   16 steps  3 s    PASS
outbuf      prove         15 (168 bits)     smtbmc z3   16 steps  1 s    PASS
==========  ============  ================  ==========  ========  =====  =======

::

  lp_equiv: tabby_pwu adds 13 assertions and no logic
  lp_equiv: lp_equiv_lane prove_rows ... PASS in 8 s, as expected
  lp_equiv: lp_equiv_resampler prove ... PASS in 29 s, as expected
  lp_equiv: all 6 tasks gave the expected result

The resampler (its row registers ``v`` and ``v_magnitude`` and its row term ``token_vsq``, with the
``b_square`` products), the packet unit (field and configuration registers, ``cfg_beta0`` on its own gate)
and the output buffer (``views_delivered``) are proved directly, outputs and all register pairs.

The lane is proved in two steps. Asserting all 40 pairs at once left Z3's induction step without an
answer: at depth 16 and at depth 6 it ran 4 to 7 minutes on one step before it was stopped, ``abc pdr``
had no result after 5 minutes, and Yices stayed on the first base-case step for over a minute. The
solver has to show that two copies of each multiplier give equal products for equal operands. So
``prove_rows`` proves, on the full lanes, that the three registers behind the new gate (``token_vsq_q``,
``vsq_plus_one``, ``vsq_plus_one_q``) equal their 1.1 namesakes in every cycle.
``prove`` (lane 0) and ``prove_offset`` (lane 1, with the column offset adder of lanes 1 to 3) then drive
the 1.3 copies of these three registers from the 1.1 ones, which ``prove_rows`` justifies, and merge
equal cells, flip-flops included. Yosys merges every other register and multiplier of the two lanes, so
the model keeps 10 of its 20 multipliers and 42 of its 80 flip-flops, and the output and pair assertions
are proved on what remains. The equality of the lanes' unchanged logic therefore rests on that
structural merge, not on the solver.

Negative runs
-------------

Each proof was run on a copy of the 1.3 module with one gate enable cut. The outputs are compared in the
same miters, so the output buffer's failure on ``views_delivered`` also shows that the output
assertions take effect.

==============  ===================================================  ============================  ====  =====
task            break                                                first failed assertion        step  time
==============  ===================================================  ============================  ====  =====
lane broken     row gate enable ``rst`` only                         ``token_vsq_q`` pair          9     3 s
lane            sample gate enable without ``rst`` (a gate that      ``u_sample_gate`` latch pair  2     1 s
broken_shared   1.3 leaves alone, for the merged tasks)
resampler       row gate without ``config_reload``                   ``v`` pair                    9     2 s
broken
packet broken   angle gate at beat 2 instead of beat 1               ``packet_angle`` pair         1     2 s
outbuf broken   views gate without ``pipe_view_last[DEPTH-1]``       output ``views_delivered``    25    2 s
==============  ===================================================  ============================  ====  =====

::

  lp_equiv: lp_equiv_lane broken ... failed assert (u_old.token_vsq_q == u_new.token_vsq_q); at step 9
  lp_equiv: lp_equiv_outbuf broken ... failed assert (views_delivered_1_1 == views_delivered_1_3); at step 25
  lp_equiv: all 5 tasks gave the expected result

The output buffer's broken task runs 40 steps, since the flags take seven ``advance`` cycles to reach
the counter. The packet unit's break fails at the first reset edge, from a start state in the header
with ``capture_field`` set. A deeper break of the packet unit, the start-angle gate without
``packet_arm``, gives no failure within 16 steps, because a configuration load needs four header beats
and ten tilt-check cycles after the reset. Run once on a scratch copy with a depth of 80 steps, outside
the target, it failed on the output ``cfg_beta0`` at step 41, after 137 s.

What stays unproved
-------------------

- ``tabby_pwu``: its change is 13 concurrent assertions on the new gate enables and no logic, and every
  other module file is the same in both releases. The script checks both before it proves anything.
  No miter of the whole top was built, with its SRAM models and nine modules, so the step from the
  four module proofs to the top is an argument: each register of the 1.3 RTL equals its 1.1 namesake
  in every cycle from one start state.
- Scan shift mode (``scan_en = 1``), and power-up before the first reset from start states that differ
  between the releases. Record LP 06's four-state runs cover the reset from an unknown state.
- Netlists. These proofs compare RTL with RTL. ``make lp-equiv`` proves the 1.3 netlist equal to the
  1.3 RTL, and the equivalence tool's own verdict on the 1.3 netlist against the 1.1 RTL stays
  undecided.
- In the lanes, the equality of the registers outside the row term comes from Yosys's merge of equal
  cells once the row terms are proved equal, as described above, and not from a solver comparison.
