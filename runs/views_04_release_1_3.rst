Views 04, release 1.3 and the chain views
=========================================

On the layout of record LP 06 (commit 478c765, the build of commit c903872), ``make views-lp`` wrote the
views of release 1.3 into ``build/views_lp``, each timing view and its parasitics in a session of its own
corner, and read every view back, the new chain view included. ``make views`` did the same for release
1.1 at commit 2eba1e4, whose layout is byte-identical to that of record Sign-off 05. ``make
views-lef-compare-lp`` compared the two abstracts::

  chain_view: PASS wrote build/views_lp/tabby_pwu.chains, 8 chains, lengths 508 508 507 507 507 507 507 507
  views_check: PASS
  views_check: PASS func constraints
  views_check: PASS shift constraints
  chain_view: PASS chain 0 scan_in[0] -> scan_out[0], 508 cells in the view, 508 traced, 508 in place, ...
  views_compare: largest difference 0.002 ns over 30 figures
  lef_compare: pin shapes differ on 0 pins []
  lef_compare: antenna figures differ on 62 pins ['m_axis_tdata[0]', 'm_axis_tdata[10]', ...]
  lef_compare: obstructions equal (12 / 12 lines)
  lef_compare: PASS, outline, pins and obstructions equal; antenna figures are listed above

The 1.1 chain view holds eight chains of 506, that of 1.3 two of 508 and six of 507. ``make
views-chains-broken`` on the 1.1 views and ``make views-chains-broken-lp`` on those of 1.3 each failed,
as they must, on a view with two flip-flops of chain 2 swapped, a view with chain 5 one flip-flop short
and a netlist with chain 3 cut::

  chain_view: FAIL chain 2: order differs at 2 of 507 positions, first at cell 254 from scan_in ...
  chain_view: FAIL chain 5: 506 cells in the view, 507 traced
  chain_view: FAIL chain 3: 507 cells in the view, 253 traced
  make: the three broken cases failed the chain view check as they must

The abstracts differ only in the antenna figures of 62 output pins, since other wires and drivers sit
behind those pins in the release's own placement.

The slow model of release 1.3 against flat timing of its netlist, with release 1.1's flat figures
(build of this record) beside it:

====================  ===================  =======  ========  ===============  ==========
port                  figure               flat ns  model ns  model - flat ns  1.1 flat ns
====================  ===================  =======  ========  ===============  ==========
``s_axis_tvalid``     setup                  0.962     0.962           +0.000       0.203
``s_axis_tvalid``     hold                   1.822     1.822           +0.000       1.805
``s_axis_tdata[0]``   setup                 -0.868    -0.868           +0.000      -1.134
``s_axis_tdata[0]``   hold                   1.805     1.805           +0.000       2.091
``s_axis_tdata[63]``  setup                 -0.968    -0.968           +0.000      -0.968
``s_axis_tdata[63]``  hold                   1.884     1.884           +0.000       2.018
``s_axis_tuser[1]``   setup                 -0.837    -0.837           +0.000      -1.006
``s_axis_tuser[1]``   hold                   1.791     1.791           +0.000       1.998
``m_axis_tready``     setup                  0.332     0.332           +0.000       0.042
``m_axis_tready``     hold                   1.715     1.715           +0.000       2.146
``rst_n``             setup                 -0.889    -0.889           +0.000      -1.315
``rst_n``             hold                   1.623     1.623           +0.000       2.061
``scan_en``           setup                  1.085     1.085           +0.000       1.040
``scan_en``           hold                   1.385     1.385           +0.000       1.996
``scan_in[0]``        setup                 -0.912    -0.912           +0.000      -1.433
``scan_in[0]``        hold                   1.668     1.668           +0.000       2.141
``s_axis_tready``     clock_to_output        3.592     3.594           +0.002       3.830
``s_axis_tready``     clock_to_output_min    3.202     3.202           +0.000       3.388
``m_axis_tvalid``     clock_to_output        3.592     3.593           +0.002       3.651
``m_axis_tvalid``     clock_to_output_min    3.208     3.207           -0.001       3.246
``m_axis_tdata[0]``   clock_to_output        3.716     3.718           +0.002       3.386
``m_axis_tdata[0]``   clock_to_output_min    3.342     3.342           +0.000       3.043
``m_axis_tdata[63]``  clock_to_output        3.483     3.485           +0.002       3.444
``m_axis_tdata[63]``  clock_to_output_min    3.131     3.129           -0.001       3.095
``status_busy``       clock_to_output        4.167     4.168           +0.000       4.115
``status_busy``       clock_to_output_min    3.657     3.657           +0.000       3.633
``status_error``      clock_to_output        3.915     3.915           +0.000       4.216
``status_error``      clock_to_output_min    3.465     3.465           +0.000       3.715
``scan_out[0]``       clock_to_output        3.589     3.591           +0.002       3.390
``scan_out[0]``       clock_to_output_min    3.203     3.201           -0.001       3.043
====================  ===================  =======  ========  ===============  ==========

The model stays within 2 ps of flat timing. The input setup of ``s_axis_tvalid`` and ``m_axis_tready`` at
the pins grew by 0.76 and 0.29 ns against release 1.1; sign-off's port budgets still pass. The chain view of
1.0 and 1.2 was written and read back on the netlists of their builds by the same script (eight chains of
507, and eight of 506), not by their views targets.
