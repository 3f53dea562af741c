Power 02: where release 1.6 draws more than release 1.5
=======================================================

Release 1.6 draws 67.375 mW against the goal of 67.5 mW, and 0.816 mW more than release 1.5 for the same
function. Before release 1.7 is planned, this run breaks that difference down by cause: the clock network
by tree level and cell class, with the switching power of its nets split by wire and pin capacitance, the
hold buffers by the endpoint class that they serve, and the rest of the cells by class.

Run
---

``scripts/power_causes.py`` read the sign-off power runs of ``tabby_pwu_fix`` (1.5) and
``tabby_pwu_compact`` (1.6) of record Sign-off 12 (clean clone of 9d3b7ff): each run's per-instance power
(``power/instances.tsv``, workload of the locked testbench at the typical corner), its routed netlist and its
typical SPEF, with the typical standard-cell Liberty for pin capacitance. The hold traces of record
Compact 03 (1.6 and 1.3, whose ECO buffers 1.4 and 1.5 keep) name the buffers of each routed ECO and the
hold slack of the pins that they drive before it. The equivalent target is::

  make power-causes CAUSES_OLD=1.5=<build>/signoff/tabby_pwu_fix CAUSES_NEW=1.6=<build>/signoff/tabby_pwu_compact \
    CAUSES_OLD_TRACE=<build>/lp/reports/hold_trace CAUSES_NEW_TRACE=<build>/compact/reports/hold_trace

where ``<build>`` is the build folder of Sign-off 12; the script was run directly on it, with the script of
the commit that adds this record. The clock network of each run sums to sign-off's clock group exactly
(11.928 and 12.398 mW), and every table together to ``power_mw`` (66.559 and 67.375 mW).

Output
------

The text below is the script's output from its first section on, unedited. It was written again once the
script shared its Liberty reading with ``scripts/power_breakdown.py``: the first version took the
capacitance of a macro's bus groups as that of the pin before them, and the shared reading moves 0.001 mW
of the SRAM delay buffers' switching from pin to wire capacitance and changes no total.

Sign-off groups
---------------

======================  ======  ======  ==========
figure                  1.5     1.6     difference
======================  ======  ======  ==========
clock_power_mw          11.928  12.398  +0.469
sequential_power_mw     20.642  20.598  -0.044
combinational_power_mw  8.610   8.983   +0.374
macro_power_mw          25.379  25.396  +0.017
power_mw                66.559  67.375  +0.816
======================  ======  ======  ==========

Clock network
-------------

Every cell reached from the clock port through buffers, inverters and clock gate clock pins, by its place in the tree. Switching power is that of the net that a cell drives, split by the net's wire capacitance in the typical SPEF against the input capacitance of its loads in the typical Liberty. The clock pins of registers and SRAMs draw their internal power in the sequential and macro groups, not here.

===================================  =========  =========  ============  ============  ============  ============  ===========  ===========  =========  =========  ==========
class                                cells 1.5  cells 1.6  internal 1.5  internal 1.6  wire sw. 1.5  wire sw. 1.6  pin sw. 1.5  pin sw. 1.6  total 1.5  total 1.6  difference
===================================  =========  =========  ============  ============  ============  ============  ===========  ===========  =========  =========  ==========
trunk: root, lead, strip and spine   5          7          0.045         0.063         0.045         0.055         0.009        0.015        0.098      0.133      +0.034
trunk: branches to the band taps     16         16         0.142         0.141         0.114         0.059         0.044        0.039        0.301      0.239      -0.061
trunk: runs to the west-column taps  0          4          0.000         0.035         0.000         0.019         0.000        0.011        0.000      0.065      +0.065
taps                                 8          10         0.071         0.087         0.020         0.006         0.045        0.008        0.136      0.101      -0.035
tap delay buffers                    4          16         0.013         0.053         0.017         0.020         0.013        0.027        0.043      0.100      +0.058
SRAM branch buffers                  7          7          0.061         0.061         0.001         0.001         0.003        0.003        0.065      0.065      +0.000
SRAM delay buffers                   40         49         0.096         0.111         0.013         0.014         0.025        0.029        0.134      0.155      +0.021
leaf drivers (tree builder)          941        1012       3.164         3.268         1.577         1.621         5.926        6.016        10.668     10.906     +0.239
clock gates (originals and copies)   59         72         0.176         0.222         0.014         0.018         0.295        0.393        0.485      0.633      +0.149
total                                1080       1193       3.769         4.042         1.800         1.814         6.359        6.541        11.928     12.398     +0.469
===================================  =========  =========  ============  ============  ============  ============  ===========  ===========  =========  =========  ==========

Hold buffers
------------

Every cell named by the hold repair (``hold<N>``), from the clock tree stage and the routed ECO. A buffer is shared among the pins that it reaches through any hold buffers behind it, by their count.

===================  ===========  ===========  ======  ======  ==========
endpoint class       buffers 1.5  buffers 1.6  mW 1.5  mW 1.6  difference
===================  ===========  ===========  ======  ======  ==========
scan inputs (SCD)    569          633          0.067   0.092   +0.024
data inputs (D)      520          390          0.118   0.061   -0.057
other register pins  0            0            0.000   0.000   +0.000
SRAM inputs          316          205          0.164   0.122   -0.042
output ports         94           185          0.038   0.077   +0.039
logic                99           148          0.048   0.074   +0.026
total                1597         1562         0.435   0.426   -0.010
===================  ===========  ===========  ======  ======  ==========

1.5: of the routed ECO's 1170 buffers, 982 (0.195 mW) drive only pins that met the repair target of 0.11 ns before the ECO, and 188 (0.061 mW) drive at least one pin below it.

1.6: of the routed ECO's 1136 buffers, 1030 (0.216 mW) drive only pins that met the repair target of 0.11 ns before the ECO, and 106 (0.040 mW) drive at least one pin below it.

Other cells
-----------

=====================================================  =========  =========  =============  =============  =========  =========  ==========
class                                                  cells 1.5  cells 1.6  switching 1.5  switching 1.6  total 1.5  total 1.6  difference
=====================================================  =========  =========  =============  =============  =========  =========  ==========
SRAM macros                                            7          7          0.047          0.063          25.379     25.396     +0.017
fill and decap cells                                   105838     64189      0.000          0.000          0.000      0.000      +0.000
logic: top level                                       26057      26534      3.708          3.828          6.276      6.413      +0.138
logic: u_geometry                                      207        207        0.000          0.000          0.000      0.000      +0.000
logic: u_lane0                                         84         84         0.000          0.000          0.000      0.000      +0.000
logic: u_lane1                                         88         85         0.000          0.000          0.000      0.000      -0.000
logic: u_lane2                                         80         85         0.000          0.000          0.000      0.000      +0.000
logic: u_lane3                                         87         84         0.000          0.000          0.000      0.000      -0.000
logic: u_outbuf                                        22         23         0.000          0.000          0.000      0.000      +0.000
logic: u_packet                                        113        121        0.000          0.000          0.000      0.000      +0.000
logic: u_parker                                        43         49         0.000          0.000          0.000      0.000      +0.000
logic: u_resampler                                     62         60         0.000          0.000          0.000      0.000      -0.000
logic: u_reset_pipe                                    3          1          0.000          0.000          0.000      0.000      -0.000
logic: u_ring                                          1044       1043       0.000          0.000          0.000      0.000      -0.000
logic: u_weight_hi                                     222        222        0.000          0.000          0.000      0.000      +0.000
logic: u_weight_lo                                     222        222        0.000          0.000          0.000      0.000      +0.000
port buffers (input, output)                           157        157        0.055          0.164          0.112      0.208      +0.096
registers                                              4058       4059       1.672          1.629          20.637     20.598     -0.039
repair buffers (rebuffer, fanout, load_slew, max_cap)  3196       3211       1.506          1.657          1.787      1.936      +0.149
spare cells                                            4002       3795       0.000          0.000          0.006      0.000      -0.005
=====================================================  =========  =========  =============  =============  =========  =========  ==========

1.5: the tables sum to 66.559 mW, instances.tsv to 66.559 mW, sign-off gives 66.559 mW.

1.6: the tables sum to 67.375 mW, instances.tsv to 67.375 mW, sign-off gives 67.375 mW.


Findings
--------

- Clock, +0.469 mW. The leaf drivers of the tree builder add 0.239 mW (1,012 cells against 941) and the clock
  gates and their copies 0.149 mW (72 against 59): the taps of 1.6 are 243 um apart instead of 428 um, so
  more gates are copied. The west-column runs (0.065 mW), and the tap delay buffers (16 against 4, 0.058 mW),
  eleven of which sit behind the two west taps, follow from the west column's own taps, which the short run
  from the strip makes early. The SRAM delay buffers add 0.021 mW (49 against 40); the geometry table and the
  weight buffers take eight each and still stop short of their lead.
- Every trunk, tap and SRAM branch cell is a ``sg13g2_buf_8`` with about 8.7 uW of internal power at any
  load. The taps and the SRAM branch buffers drive 0.5 to 3 uW of switching each, and each tap stands at the
  place of the last buffer of its branch.
- Combinational, +0.374 mW: the repair buffers add 0.149 mW, the port buffers 0.096 mW and the other logic
  0.138 mW, with the denser placement of the shorter strip. The hold buffers draw about the same in both
  (0.435 and 0.426 mW).
- Hold padding: of the 1,136 buffers of the 1.6 ECO, 1,030 (0.216 mW) drive only pins that met the ECO's
  target of 0.11 ns before it; in 1.5, 982 of 1,170 (0.195 mW).

The specification's section Release 1.7, power and area recovery takes its plan from these figures.

Hold slack by endpoint class, and the SRAM leads
------------------------------------------------

The plan of 1.7 drops the hold repair's padding, so it needs to know how much less hold slack sign-off sees
than the flow at each class of endpoint. ``scripts/endpoint_slacks.tcl`` timed every endpoint of the final
1.6 database of the same build in two views: the flow's (``15_final`` with the flow's constraints and the
wires extracted as the ECO extracts them, run by the layout tool) and sign-off's (the database, SPEF,
Liberty and effective constraints of sign-off's timing runs at fast, slow, and fast in shift mode, run by
OpenROAD). ``scripts/slack_offsets.py`` compared the hold slacks (``make endpoint-slacks`` with
``SLACKS_BUILD`` and ``SLACKS_RUN`` on that build does both). Its output for the functional mode::

  slack_offsets: 8712 sign-off endpoints, 6268 of them below 0.300 ns in the flow
  slack_offsets: 78 output ports not compared: sign-off's view of their delays is not reproduced
  slack_offsets: SRAM inputs            201 endpoints, flow less sign-off -0.036 to +0.040 ns, sign-off at a flow target of 0.110 ns: at least +0.070 ns
  slack_offsets: data inputs (D)       2092 endpoints, flow less sign-off -0.039 to +0.072 ns, sign-off at a flow target of 0.110 ns: at least +0.038 ns
  slack_offsets: scan inputs (SCD)     3975 endpoints, flow less sign-off -0.047 to +0.070 ns, sign-off at a flow target of 0.110 ns: at least +0.040 ns

and for the shift mode::

  slack_offsets: 8712 sign-off endpoints, 6268 of them below 0.300 ns in the flow
  slack_offsets: 78 output ports not compared: sign-off's view of their delays is not reproduced
  slack_offsets: SRAM inputs            201 endpoints, flow less sign-off -0.036 to +0.040 ns, sign-off at a flow target of 0.110 ns: at least +0.070 ns
  slack_offsets: data inputs (D)       2092 endpoints, flow less sign-off -0.039 to +0.072 ns, sign-off at a flow target of 0.110 ns: at least +0.038 ns
  slack_offsets: scan inputs (SCD)     3975 endpoints, flow less sign-off -0.047 to +0.070 ns, sign-off at a flow target of 0.110 ns: at least +0.040 ns

So with the ECO's target of 0.11 ns and no padding, every class keeps at least +0.038 ns in sign-off on this
layout. The output ports were not compared: sign-off times them against a reference pin's clock latency,
which this view does not reproduce (it gives them about 14.7 ns). The flow's worst port holds +0.182 ns
after the ECO, and sign-off's five worst hold paths at fast end at registers.

The same views gave each SRAM's clock arrival against the mean of the 4,059 registers, and the worst
slacks of its read and input paths (``sram.tsv``):

=============================  =========  ===============  ================  =========  ===============
SRAM                           lead slow  read setup slow  input setup slow  lead fast  input hold fast
=============================  =========  ===============  ================  =========  ===============
u_geometry.u_macro             0.767      +0.995           +3.698            0.333      +0.200
u_ring.u_ring_even_hi.u_macro  0.299      +0.985           +3.857            0.148      +0.194
u_ring.u_ring_even_lo.u_macro  0.264      +0.907           +4.769            0.137      +0.182
u_ring.u_ring_odd_hi.u_macro   0.368      +1.019           +3.713            0.177      +0.176
u_ring.u_ring_odd_lo.u_macro   0.263      +0.973           +4.858            0.133      +0.160
u_weight_hi.u_macro            0.990      +1.595           +3.738            0.426      +0.204
u_weight_lo.u_macro            0.898      +2.067           +3.772            0.391      +0.265
=============================  =========  ===============  ================  =========  ===============

Leads in ns are the registers' mean late arrival less the SRAM's late arrival at its clock pins, at the slow
and the fast corner; slacks in ns.

Both scripts stop on what they cannot read. ``make power-causes-broken``, a target added after record
Sign-off 13, ran the breakdown on a copy of the 1.6 run whose power table lost its last line, and it
failed as it must::

  power_causes: FAIL: broken: instances.tsv lacks the netlist instance u_weight_lo.u_macro_5758

``make endpoint-slacks-broken`` ran the comparison on a copy of the flow's slacks of 1.7 with one slack
made unreadable, and it failed as it must::

  slack_offsets: FAIL: build/power/slacks_compact_lp/flow_broken_hold.tsv line 2 does not parse
