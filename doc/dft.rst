Tabby-PWU design for test
=========================

Tabby-PWU has full scan. Every flip-flop of the synthesized netlist is
replaced by its scan twin of the same drive after synthesis, and the scan
flip-flops are cut into eight chains by location after global placement. The
clock gates stay in the netlist, and their test input passes the clock during
shift. The counts below come from the run of ``make scan-check`` on the
placed database ``build/flow/8_detail.odb`` that is listed under Results.

Scan architecture
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``scan_en``
     - in
     - 1
     - selects the scan input of every scan flip-flop and forces every clock
       gate open
   * - ``scan_in``
     - in
     - 8
     - serial input of chain ``i`` on bit ``i``, through one input buffer
   * - ``scan_out``
     - out
     - 8
     - serial output of chain ``i`` on bit ``i``, through one output buffer
       placed at the last flip-flop

The RTL declares the scan ports and ties ``scan_out`` low. The layout flow
then makes the scan netlist in two steps:

1. After the netlist is read in, each flip-flop is rebuilt as its scan twin
   (``sg13g2_dfrbpq_1`` as ``sg13g2_sdfrbpq_1``, and the same for the other
   drives). ``SCE`` joins ``scan_en`` at once, so that placement builds the
   enable's buffer tree. ``SCD`` holds the flip-flop's own output until the
   chains are stitched.
2. After global placement, the scan flip-flops are sorted by height and cut
   into eight stripes, so chain 0 lies furthest south. Each chain runs east
   along the lower half of its stripe and back west along the upper half, so
   it starts and ends near its pins on the west edge. The flow writes each
   chain's length and end flip-flops to ``build/flow/7_stitch.chains``.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - scan flip-flops (``sg13g2_sdfrbpq_1`` and ``_2``)
     - 4,056 (4,041 and 15)
   * - flip-flops or latches without a scan input
     - 0
   * - chains
     - 8
   * - length of each chain
     - 507
   * - clock gates (``sg13g2_slgcp_1``)
     - 21
   * - scan flip-flops clocked through a clock gate
     - 3,838
   * - buffers and inverters in the ``scan_en`` tree
     - 798, at most 16 deep

Every ``SCE`` pin, those of the 4,056 scan flip-flops and those of the 21
clock gates, is driven from ``scan_en`` through buffers and an even number of
inverters.
The clock gate ORs ``SCE`` with its enable ahead of its latch, so with
``scan_en`` high it passes every clock edge. The asynchronous reset pin
``RESET_B`` of every scan flip-flop is tied high, since the design's reset
is synchronous.

Shift runs at 25 MHz (40 ns) with ``scan_en`` high, and sign-off times the
shift in the ``shift`` mode of the constraints. That mode leaves ``scan_en``
free, so the paths from ``scan_en`` to every ``SCE`` pin and clock gate test
input are timed for setup and hold at every corner against 16 ns outside the
block (40% of the shift cycle), and the functional paths are timed at 40 ns
as the capture cycle. The ``func`` mode holds ``scan_en`` at 0, as the top must in
functional operation, so it has no ``scan_en`` path and does not read
``scan_in``. The layout flow's own constraints leave ``scan_en`` free at the
functional period, so that the shift paths get hold repair.

Release 1.1
~~~~~~~~~~~

Release 1.1 removes eight scan flip-flops, bit 19 of ``vsq_plus_one`` and
``vsq_plus_one_q`` in every lane (Tabby-PWU design review, finding F1). Its
ECO stage on the routed 1.0 database drops them from chains 4 to 7, bridges
each chain around them, and moves 17 flip-flops between neighbouring chains
so that every chain has 506. A flip-flop moves from the inside of one chain
to the place where its neighbour runs beside it, so no move adds more than
6 um of scan wire, and the first and last flip-flop of every chain stay. The
stage writes each chain's length and end flip-flops to
``build/eco/16_eco.chains``, and record ECO 01 lists the moves.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - scan flip-flops
     - 4,056
     - 4,048
   * - length of each chain
     - 507
     - 506
   * - ``SCE`` pins that ``scan_en`` reaches on the final database
     - 4,056 flip-flops and 46 clock gates
     - 4,048 flip-flops and 46 clock gates

Release 1.2
~~~~~~~~~~~

Release 1.2, the 140 MHz grade, is built afresh from the patched RTL, so its
chains are stitched by location in its own placement, as those of release 1.0
were. It has the same eight chains of 506 flip-flops as release 1.1, but not
the same order: chain 1, for example, begins at
``u_parker.u_fall.high_product[3]`` in the grade and at
``u_parker.rise_reciprocal[5]`` in 1.0 and 1.1. Test patterns must therefore
be made for each release. The stitch stage writes each chain's length and end
flip-flops to ``build/grade140/7_stitch.chains``. ``scan_en`` reaches the
``SCE`` pins of the 4,048 flip-flops and of the tree's 45 copies of the clock
gates.

Release 1.3
~~~~~~~~~~~

Release 1.3, the low-power build, is also stitched by location in its own
placement. Its ten new flip-flops count the first cycles after reset for the
row-term clock gates, so it has 4,058 scan flip-flops in chains of 508 (chains
0 and 1) and 507 (chains 2 to 7). ``scan_en`` reaches the ``SCE`` pins of the
4,058 flip-flops and of 59 clock gates and their copies, and the 12 new gates
pass every clock edge in shift as the others do. Its own checks take no fixed
chain length (``make lp-scan-check``, ``make lp-check-floorplan``).

Release 1.4
~~~~~~~~~~~

Release 1.4 keeps the chains of release 1.3 as they are and adds one spare
``sg13g2_sdfrbpq_1`` flip-flop in each spare group (specification, section
Spare cells), 162 in the layout of record Sign-off 16. Their ``SCE``, ``SCD``, ``D`` and ``CLK`` pins are tied
low and ``RESET_B`` high, so they join no chain and never clock. The scan
check, the floorplan check and the chain view leave out exactly the spare
flip-flops whose ``SCE`` is still driven by a ``sg13g2_tielo``; a claimed
spare counts as any other flip-flop. ``make spare-scan-check`` and ``make
spare-check-floorplan`` found the same eight chains as in 1.3 and ``scan_en``
at all 4,117 ``SCE`` pins of the chains and the clock gates (record
Spare 01). ``make spare-xcheck`` runs the four-state check on the final 1.4
netlist with its spares, whose flip-flop outputs stay unknown and drive
nothing.

Release 1.5
~~~~~~~~~~~

Release 1.5 is stitched by location in its own placement. Its
``after_view`` register is a scan flip-flop like the others, so the chains
are three of 508 and five of 507 flip-flops. Its 167 spare flip-flops, one
in each spare group, stay out of the chains as in 1.4. ``make
fix-scan-check`` shifts through all eight chains of the final 1.5 database,
and ``make fix-scan-check-broken`` must fail on the usual broken netlists.

Release 1.8
~~~~~~~~~~~

Release 1.8, the wide derivative, is stitched by location in its own
placement. Its wider counts add 20 flip-flops, so it has 4,079 scan
flip-flops in seven chains of 510 and one of 509. Its 293 spare flip-flops
stay out of the chains as in 1.4. ``scan_en`` reaches the ``SCE`` pins of
the 4,079 flip-flops and of 61 clock gates and their copies (``make
wide-scan-check`` and ``make wide-check-floorplan``, record Wide 02), and
``make wide-scan-check-broken`` must fail on the usual broken netlists.

Chain views
~~~~~~~~~~~

Each release hands its chains off as the view ``tabby_pwu.chains``
(Tabby-PWU integration notes, section Scan chains), which its views target
writes from the stitch or ECO stage's chain file and ``make views-check``
reads back against the netlist view. ``make views-chains-broken`` must fail
on a view with two flip-flops swapped, a chain one flip-flop short and a
netlist with chain 3 cut (``views-chains-broken-lp`` for release 1.3 and
``views-chains-broken-spare`` for release 1.4 and ``views-chains-broken-fix``
for release 1.5).

Checks
------

You run three checks of your own besides the sign-off command. Each writes
its output under ``build/dft``.

.. list-table::
   :header-rows: 1

   * - command
     - what it runs
     - passes when
   * - ``make scan-check``
     - Writes the netlist of the newest of ``build/flow/final/tabby_pwu.odb``
       and ``build/flow/8_detail.odb``, traces the chains through it and
       simulates a shift of every chain at 40 ns with ``scan_en`` high
       (testbench ``tests/scan/scan_tb.sv``).
     - every chain is traced from ``scan_in[i]`` to ``scan_out[i]`` without
       a fork or inversion, its length and end flip-flops equal those of the
       chains file, the eight lengths differ by one at most, and each chain's
       pattern leaves ``scan_out[i]`` exactly one chain length after it
       entered
   * - ``make xcheck``
     - Runs ``tests/xcheck/xcheck_tb.sv`` in the simulator in four states, on
       the RTL and on ``build/flow/synth/tabby_pwu.v``, from an unknown
       state.
     - no control output is unknown in any cycle from the end of a
       minimum-length reset, the whole input case is taken and output beats
       leave
   * - ``signoff run signoff/tabby_pwu.toml --only gatesim --out build/signoff_gatesim``
     - The testbench on the synthesized netlist and on the final layout's
       netlist, from three random starts and from all ones.
     - every run passes on both netlists

To check another database, give it as ``make scan-check
SCAN_DATABASE=FILE``. The chains file stays ``build/flow/7_stitch.chains``.

Each own check has a target that runs it on a broken copy and passes only
when the check fails there:

.. list-table::
   :header-rows: 1

   * - command
     - broken copy
   * - ``make scan-check-broken``
     - The placed netlist with the scan input of the middle flip-flop of
       chain 3 tied low, then a second copy with two flip-flops of chain 5
       moved to the head of chain 6 (505 and 509 flip-flops).
   * - ``make xcheck-broken``
     - The RTL with the reset of ``status_error`` removed. Set
       ``XCHECK_BAD_RESET`` and ``XCHECK_BAD_FILE`` to remove another
       register's reset.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The netlist runs in four states with the kit's cell and SRAM models and
without their specify blocks, so every flip-flop starts unknown. The
testbench shifts 64 bits into every chain at once: a walking 1 at a position
of the chain's own, 24 alternating bits in the chain's own phase, and a
24-bit word of the chain's own. Bit ``n`` is driven at the falling edge
before rising edge ``n + 1`` and must be read at ``scan_out[i]`` at falling
edge ``n + L`` (``L`` is the chain's length). A chain that is one flip-flop
shorter or longer, cut, inverted or joined to another chain's port fails.

The simulator was chosen over Verilator because it reads the kit's own cell
models, the clock gate's latch primitive included, and runs in four states,
so a flip-flop that the chain doesn't reach stays visibly unknown.

Four-state check
~~~~~~~~~~~~~~~~

The testbench holds ``rst_n`` low for four cycles, the specification's
minimum, and checks the control outputs at the falling edge after the fourth
rising edge and at every falling edge after that. It then plays the ``small``
case with gaps in the input and ``m_axis_tready`` low in about one cycle in
eight. The input data is unknown in every gap. The control outputs are
``s_axis_tready``, ``m_axis_tvalid``, ``status_busy`` and ``status_error``,
and ``m_axis_tuser`` and ``m_axis_tlast`` while ``m_axis_tvalid`` is high.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``make scan-check``
     - ``build/flow/8_detail.odb``
     - pass, eight chains of 507 traced and shifted, 64 bits each
   * - ``make scan-check-broken``, chain 3 cut
     - mutated copy of the same netlist
     - fails as required, since chain 3 ends after 253 flip-flops, 254
       flip-flops are on no chain and 25 of 64 bits at ``scan_out[3]`` are
       wrong
   * - ``make scan-check-broken``, chains 5 and 6 unbalanced
     - mutated copy of the same netlist
     - fails as required, since the traced lengths are 505 and 509 and 12
       and 18 of 64 bits are wrong
   * - ``make xcheck``, RTL
     - RTL
     - pass, 1,887 input beats taken, 1,331 output beats, 5,785 cycles checked
   * - ``make xcheck``, netlist
     - ``build/flow/synth/tabby_pwu.v``
     - pass, with the same counts
   * - ``make xcheck-broken``
     - RTL copy without the reset of ``status_error``
     - fails as required, since ``status_error`` is unknown in 22 checked
       cycles, the first in reset
   * - gate-level simulation
     - ``build/flow/synth/tabby_pwu.v``
     - all 12 runs pass from each of the four starts
   * - gate-level simulation
     - final layout
     - all 12 runs pass from each of the four starts (record Sign-off 03)
   * - ``make scan-check``
     - ``build/flow/final/tabby_pwu.odb`` (record Sign-off 03)
     - pass, eight chains of 507 traced and shifted; ``scan_en`` reaches the
       ``SCE`` pins of 4,056 flip-flops and 46 clock gates (the tree copies the
       21 gates of the netlist per tap)

The checks of release 1.1 run the same scripts on the ECO's database and
files, through ``make eco-checks`` and the negative targets beside it.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``make eco-scan-check``
     - ``build/eco/final/tabby_pwu.odb``
     - pass, eight chains of 506 traced and shifted, 64 bits each, and every
       chain exactly 506 long
   * - ``make eco-scan-check-broken``, chain 3 cut
     - mutated copy of the same netlist
     - fails as required, since chain 3 ends after 253 flip-flops, 253
       flip-flops are on no chain and 25 of 64 bits at ``scan_out[3]`` are
       wrong
   * - ``make eco-scan-check-broken``, chains 5 and 6 unbalanced
     - mutated copy of the same netlist
     - fails as required, since the traced lengths are 504 and 508
   * - ``make eco-check-floorplan``
     - ``build/eco/final/tabby_pwu.def``
     - pass, with eight chains of exactly 506 traced through the hold
       repair's delay cells on the scan paths
   * - ``make eco-xcheck``, RTL and netlist
     - ``build/eco/rtl``, ``build/eco/synth/tabby_pwu.v``
     - pass, 1,887 input beats taken, 1,331 output beats, 5,785 cycles
       checked
   * - ``make eco-xcheck-broken``
     - patched RTL copy without the reset of ``status_error``
     - fails as required, with ``status_error`` unknown in 22 checked cycles

The checks of release 1.2 run the same scripts on the grade's build through
``make grade-checks`` and the negative targets beside it (record Sign-off 06).

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``make grade-scan-check``
     - ``build/grade140/final/tabby_pwu.odb`` and ``8_detail.odb``
     - pass, eight chains of 506 traced and shifted, 64 bits each
   * - ``make grade-scan-check-broken``, chain 3 cut
     - mutated copy of the same netlist
     - fails as required, since chain 3 ends after 253 flip-flops and 253
       flip-flops are on no chain
   * - ``make grade-scan-check-broken``, chains 5 and 6 unbalanced
     - mutated copy of the same netlist
     - fails as required, since the traced lengths are 504 and 508
   * - ``make grade-check-floorplan``
     - ``build/grade140/final/tabby_pwu.def``
     - pass, with eight chains of exactly 506 and ``scan_en`` reaching all
       4,093 ``SCE`` pins
   * - ``make grade-xcheck``, RTL and netlist
     - ``build/eco/rtl``, ``build/grade140/synth/tabby_pwu.v``
     - pass, 1,887 input beats taken, 1,331 output beats, 5,785 cycles
       checked
   * - ``make grade-xcheck-broken``
     - patched RTL copy without the reset of ``status_error``
     - fails as required, with ``status_error`` unknown in 22 checked cycles

Limits
------

- The shift simulation has no delays. It proves the chains' order, length,
  polarity and ports, and that every clock gate passes the clock with
  ``SCE`` high, but not shift timing. Hold on the shift paths is left to the
  ``shift`` mode of the timing sign-off.
- Only shift is simulated. Capture with ``scan_en`` low and any test pattern
  set are not checked here. The function with ``scan_en`` low is covered by
  the equivalence check.
- On the final database the count of flip-flops clocked through a clock
  gate reads 0, because the count follows direct connections only and the
  clock tree puts buffers between the gates and the flip-flops. The shift
  itself passes through the gates and buffers.
- The chain trace follows only the kit's buffers, delay cells and inverters.
  Any other cell on a scan path is reported as a broken chain.
- The four-state check plays one case with one fixed pattern of gaps and
  stalls. In RTL an unknown ``if`` condition takes the else branch, as
  Verilog defines, which can hide an unknown value, so the netlist run is the
  stronger of the two. The netlist checked is the synthesized one, before
  scan insertion.
