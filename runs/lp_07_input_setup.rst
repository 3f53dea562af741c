LP 07, input setup of release 1.3
=================================

Record views_04 found that the slow timing model of release 1.3 needs 0.962 ns of setup at
``s_axis_tvalid`` and 0.332 ns at ``m_axis_tready``, against 0.203 and 0.042 ns in release 1.1. This run
traces the paths behind both figures. At commit b7ae1c8, ``make trace-input-setup`` ran
``scripts/trace_input_setup.tcl`` through the router's command, once for each release. The rule was
run from a make file of its own, before it was added to the Makefile:

::

  make -f build/trace_input/rule.mk trace-input-setup

Each session loads the slow corner alone and reads the final layout (``build/eco/final/tabby_pwu.odb`` for
1.1, ``build/lp/final/tabby_pwu.odb`` for 1.3). It extracts the wires with the flow's rules, scales the
capacitance by 1.12 and reads the constraints of the release's views, all as the slow timing view is
written. The constraints are read with no mode set, as the timing view reads them. A second run with
``TRACE_MODE=func`` gave the same figures to the picosecond. The worst path of each port matches the
flat side of record views_04 exactly (setup at the pin 0.203, 0.042, 0.962 and 0.332 ns).

::

  trace_input: 1.1 s_axis_tvalid #1 u_packet.skid_data[6]$_DFFE_PP_/D (register_D) arrival 8.039, port to endpoint 2.064, clock at endpoint 2.449, setup 0.338, required 10.194, slack 2.155, pin setup 0.203, 10 cells
  trace_input: 1.3 s_axis_tvalid #1 u_packet.skid_data[10]$_DFFE_PP_/D (register_D) arrival 8.567, port to endpoint 2.709, clock at endpoint 2.312, setup 0.315, required 10.081, slack 1.514, pin setup 0.962, 16 cells
  trace_input: 1.3 s_axis_tvalid fan-out tree behind _48467_: 14 buffers and inverters in 8 levels, 89 other sinks
  trace_input: 1.1 s_axis_tvalid fan-out tree behind remap10119: 28 buffers and inverters in 4 levels, 134 other sinks
  trace_input: 1.1 m_axis_tready #1 u_outbuf.m_axis_tdata[60]$_DFFE_PP_/D (register_D) arrival 8.274, port to endpoint 1.849, clock at endpoint 2.412, setup 0.355, required 10.140, slack 1.866, pin setup 0.042, 9 cells
  trace_input: 1.3 m_axis_tready #1 u_outbuf.m_axis_tdata[58]$_DFFE_PP_/D (register_D) arrival 8.287, port to endpoint 1.979, clock at endpoint 2.253, setup 0.356, required 9.980, slack 1.693, pin setup 0.332, 10 cells
  trace_input: 1.3 s_axis_tvalid endpoints: 71 register_D (worst slack 1.514)
  trace_input: 1.3 m_axis_tready endpoints: 135 register_D (worst slack 1.693)

In both releases ``s_axis_tvalid`` reaches 71 flip-flop data pins and ``m_axis_tready`` 135, and
neither port reaches a clock gate enable, an SRAM pin or any other endpoint.
The worst paths of ``s_axis_tvalid`` end at the input skid register, through the load enable of its 64
data bits (the skid entry loads when a beat arrives while the input register cannot take it). Those of
``m_axis_tready`` end at the output register ``m_axis_tdata``, through its load enable.

Paths
-----

Setup at the pin is the time that the pin needs its data before the edge at the ``clk`` pin, as the
model gives it (port to endpoint, minus the clock at the endpoint, plus the setup time and the 0.25 ns
uncertainty). The clock at the endpoint is the early arrival that the check takes, with the 0.95
derate. The mean register arrival is that of the constraints' budget reference in the same session,
midway between early and late. The port budgets count from the register nearest that mean, whose late
arrival starts the input delay. The slack is that of the budget of the section Port timing budgets in
the integration notes.

``s_axis_tvalid``, worst path:

=========================================  ===================  ====================  ========
item                                       1.1                  1.3                   change
=========================================  ===================  ====================  ========
endpoint                                   ``skid_data[6]``     ``skid_data[10]``
port buffer                                0.255 (``buf_2``)    0.166 (``buf_4``)     -0.089
logic, 3 cells                             0.627                0.481                 -0.146
load enable buffers                        0.976 (4 cells)      1.650 (8 cells)       +0.674
hold buffers at the D pin                  0.206 (2 cells)      0.413 (4 cells)       +0.207
port to endpoint                           2.064                2.709                 +0.645
clock at the endpoint, early               2.449                2.312                 +0.137
setup time                                 0.338                0.315                 -0.023
setup at the pin                           0.203                0.962                 +0.759
mean register arrival                      2.550                2.449                 -0.101
endpoint clock, midway, from the mean      +0.028               -0.015                -0.043
budget reference, late                     2.675                2.558                 -0.117
data arrival                               8.039                8.567
required                                   10.194               10.081
slack against the 3.3 ns budget            2.155                1.514                 -0.641
=========================================  ===================  ====================  ========

``m_axis_tready``, worst path:

=========================================  ======================  ==========================  ========
item                                       1.1                     1.3                         change
=========================================  ======================  ==========================  ========
endpoint                                   ``m_axis_tdata[60]``    ``m_axis_tdata[58]``
port buffer                                0.112 (``buf_8``)       0.311 (``dlygate4sd1_1``)   +0.199
logic                                      0.723 (4 cells)         0.663 (5 cells)             -0.060
load enable buffers                        1.014 (4 cells)         1.005 (4 cells)             -0.009
port to endpoint                           1.849                   1.979                       +0.130
clock at the endpoint, early               2.412                   2.253                       +0.159
setup time                                 0.355                   0.356                       +0.001
setup at the pin                           0.042                   0.332                       +0.290
mean register arrival                      2.550                   2.449                       -0.101
endpoint clock, midway, from the mean      -0.011                  -0.077                      -0.066
budget reference, late                     2.675                   2.558                       -0.117
data arrival                               8.274                   8.287
required                                   10.140                  9.980
slack against the 3.75 ns budget           1.866                   1.693                       -0.173
=========================================  ======================  ==========================  ========

All figures are in ns, at the slow corner. The cells of the two ``s_axis_tvalid`` paths, from the
session reports (``build/trace_input/1.1_paths.rpt`` and ``1.3_paths.rpt``)::

  1.1  buf_2, and3_2, buf_2, inv_1, buf_1, buf_1, a22oi_1, inv_1, buf_1, buf_1
  1.3  buf_4, and4_1, inv_2, buf_2, buf_2, inv_2, buf_2, buf_2, buf_2, buf_2, a22oi_1, inv_1,
       buf_1, buf_1, buf_1, buf_1

The five worst endpoints of each port:

=================  ====  ======================  =========  =========  ======================  =========  =========
port               rank  1.1 endpoint            slack      pin setup  1.3 endpoint            slack      pin setup
=================  ====  ======================  =========  =========  ======================  =========  =========
``s_axis_tvalid``  1     ``skid_data[6]``        2.155      0.203      ``skid_data[10]``       1.514      0.962
``s_axis_tvalid``  2     ``skid_data[17]``       2.246      0.113      ``skid_data[9]``        1.591      0.884
``s_axis_tvalid``  3     ``skid_data[12]``       2.247      0.111      ``skid_data[3]``        1.592      0.883
``s_axis_tvalid``  4     ``skid_data[11]``       2.262      0.097      ``skid_data[4]``        1.607      0.868
``s_axis_tvalid``  5     ``skid_data[48]``       2.351      0.007      ``skid_data[2]``        1.639      0.836
``m_axis_tready``  1     ``m_axis_tdata[60]``    1.866      0.042      ``m_axis_tdata[58]``    1.693      0.332
``m_axis_tready``  2     ``m_axis_tdata[59]``    1.873      0.036      ``m_axis_tdata[59]``    1.694      0.332
``m_axis_tready``  3     ``m_axis_tdata[32]``    1.883      0.026      ``m_axis_tdata[52]``    1.697      0.329
``m_axis_tready``  4     ``m_axis_tdata[53]``    1.890      0.018      ``m_axis_tdata[49]``    1.699      0.326
``m_axis_tready``  5     ``m_axis_tdata[63]``    1.910      -0.002     ``m_axis_tdata[60]``    1.701      0.324
=================  ====  ======================  =========  =========  ======================  =========  =========

The ``skid_data`` registers are those of ``u_packet``, and the ``m_axis_tdata`` registers those of
``u_outbuf``. Every endpoint is a flip-flop data pin.

Cause
-----

No new clock gate lies on these paths, and their RTL is that of release 1.1. The growth comes from
the layout and has three parts.

The load enable of the input skid register is buffered as a chain in release 1.3. In 1.1 the tree
behind the enable gate has 28 buffers and inverters in four levels. In 1.3 it has 14 in eight levels,
and the worst path passes eight of them in a row (six ``sg13g2_buf_2`` and two ``sg13g2_inv_2``), most
of them driving eight pins, one of which is the next cell. The buffers of the path take 1.650 ns
against 0.976 ns for four in 1.1. The chain is present from global placement on, and the clock tree
stage only sized some of its cells up. The later repairs leave it, since
these paths keep more than 1.5 ns of slack.

The routed ECO stage of release 1.3 repairs hold below 0.09 ns (plus its 0.02 ns step), where that
of 1.0 repairs below 0.03 ns. In 1.3 it inserted 1,170 hold buffers at 153 endpoints, and two of them
sit at the D pin of ``skid_data[10]``, which every path into that register shares. It also
turned the port buffer of ``m_axis_tready`` from ``sg13g2_buf_8`` into ``sg13g2_dlygate4sd1_1``
(+0.199 ns). The 1.0 routed ECO stage, which 1.1 started from, changed nothing::

  eco: before setup 0.823 ns, hold 0.043 ns, 0 router violations, 0 antenna violations   (build/lp/14_eco.log)
  [INFO RSZ-0046] Found 153 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1170 hold buffers.
  eco: before setup 0.987 ns, hold 0.072 ns, 0 router violations, 0 antenna violations   (build/flow/14_eco.log)
  eco: nothing to fix, the design is unchanged

A query of the stage databases of each build looked up the buffers and enable gates of the four worst
paths by name and read their cell type at each stage. In 1.3, ``hold10441`` came in at the clock tree
stage, ``hold10927`` at global routing, and ``hold11406`` and ``hold11977`` at the routed ECO stage,
where ``input9160`` also became the delay cell. The eight chain cells ``rebuffer7810`` to
``rebuffer7820`` were present after global placement. In 1.1 the two hold buffers came in at the
global routing stage of 1.0, and no later stage changed the type of a cell that was looked up.

The clock tree of 1.3 reaches the registers 0.101 ns sooner on average (2.550 to 2.449 ns in this
session, 2.627 to 2.526 ns in sign-off's count). The model's figures count from the ``clk`` pin, so
this adds about 0.10 ns at both pins. The endpoints also sit further ahead of the mean than in 1.1, by 0.043 ns
(skid register) and 0.066 ns (output register), since 1.3 spreads its register arrivals wider. Against
the mean, the setup that each pin needs grew by about 0.66 ns (``s_axis_tvalid``) and 0.19 ns
(``m_axis_tready``). The slack against the budgets fell by 0.641 and 0.173 ns.

At the neighbours
-----------------

The budgets of both ports are unchanged and still met. A neighbour whose tree is balanced to the
block's mean register arrival, as the integration notes ask, may take 3.3 + 1.514 = 4.81 ns from its
register to ``s_axis_tvalid`` (5.46 ns with release 1.1) and 3.75 + 1.693 = 5.44 ns to ``m_axis_tready``
(5.62 ns). A top that is timed with the 1.3 models sees the setup figures of record views_04 at the pins
directly, and must use those models. The ready still enters only registers at the south port.

Not run
-------

Only the slow corner was traced, and only the two ports. The hold paths that the added hold buffers and
the delay cell serve, and why placement built the skid enable as a chain, were not traced. The stage
query read ``build/flow``, from whose final layout the 1.1 ECO starts, and is not part of the script.

The script failed, as it must, on a port name that does not exist (``make trace-input-setup-broken``,
run in the same way), and on ``scan_en`` with ``TRACE_MODE=func``, where case analysis leaves no path::

  trace_input: FAIL no port s_axis_tvalidd
  make: the unknown port failed the trace as it must
  trace_input: FAIL no path from scan_en
