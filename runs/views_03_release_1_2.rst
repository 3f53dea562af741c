Views 03, release 1.2
=====================

In the clean clone of record Sign-off 06 (commit 08c75e1), ``make views-140`` wrote the views of the
140 MHz grade into ``build/views_140`` in 28 s, each timing view and its parasitics in a session of its
own corner, and read every view back: the abstract, the netlist, the models at slow, typical and fast,
the parasitics and the constraints of both modes, whose clock periods are 7.142 and 40 ns. ``make views``
did the same for release 1.1, and ``make views-lef-compare-140`` compared the two abstracts::

  views_check: PASS
  views_check: PASS func constraints
  views_check: PASS shift constraints
  views_compare: largest difference 0.002 ns over 30 figures
  lef_compare: 160 pins in both, 0 in one only []
  lef_compare: pin shapes differ on 0 pins []
  lef_compare: antenna figures differ on 30 pins ['m_axis_tdata[25]', 'm_axis_tdata[31]', ...]
  lef_compare: obstructions equal (12 / 12 lines)
  lef_compare: PASS, outline, pins and obstructions equal; antenna figures are listed above

The abstracts differ only in the partial metal areas of 30 output pins (``ANTENNAPARTIALMETALAREA``
0.053 against up to 1.313 um2 on Metal4), since other wires and drivers sit behind those pins in the
grade's own placement. The comparison script was seen to fail on a copy of the 1.1 abstract with one
pin shape widened.

The slow model of the grade against flat timing of its netlist, in the compact table of ``make
views-compare``, with the figures of release 1.1 beside it (record views_02):

====================  ===================  =======  ========  ===============  ==========
port                  figure               flat ns  model ns  model - flat ns  1.1 flat ns
====================  ===================  =======  ========  ===============  ==========
``s_axis_tvalid``     setup                  0.169     0.171           +0.002       0.203
``s_axis_tdata[0]``   setup                 -1.034    -1.034           +0.000      -1.134
``m_axis_tready``     setup                 -0.261    -0.261           +0.000       0.042
``rst_n``             setup                 -1.398    -1.398           +0.000      -1.315
``scan_en``           setup                  0.556     0.556           +0.000       1.040
``s_axis_tready``     clock_to_output        3.646     3.646           +0.000       3.830
``m_axis_tdata[63]``  clock_to_output        3.420     3.422           +0.002       3.444
``status_error``      clock_to_output        4.008     4.008           +0.000       4.216
``scan_out[0]``       clock_to_output        3.233     3.234           +0.001       3.390
====================  ===================  =======  ========  ===============  ==========

Nine of the 30 rows are shown; the model is within 2 ps of flat timing on all 30. Not run: a comparison
at the typical and fast corners, and a top-level timing run with the views.

At commit 08c75e1, ``make views-140`` passed the grade's variables without its build folder, so its check
of the pin order files rebuilt the 1.0 stages up to pin placement in ``build/flow`` with the grade's
settings, and the ``make views`` that followed rebuilt them again with the 1.0 settings. The pin order
files passed both times, since pin placement does not depend on the netlist, and the 1.0 layout was
already signed off by then. The target now passes the grade's build folder as well. A second ``make
views-140`` on a copy of the grade's build then left ``build/flow`` untouched and gave the same read-back
and comparison.
