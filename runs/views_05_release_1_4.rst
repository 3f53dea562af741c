Views 05, release 1.4 and the spare map
=======================================

On the layout of record Spare 01 (commit 35e0efe), ``make views-spare`` wrote the views of release 1.4
into ``build/views_spare``, each timing view and its parasitics in a session of its own corner, read every
view back, compared the slow model with flat timing, and then wrote the spare map
``tabby_pwu.spares`` from the final DEF and read it back against it with the spare check. ``make
views-lef-compare-spare`` compared the abstract with that of release 1.3 (record views_04)::

  views_check: PASS
  views_check: PASS func constraints
  views_check: PASS shift constraints
  chain_view: 174 unclaimed spare scan flip-flops (spare_*, SCE tied low) left out
  chain_view: PASS build/views_spare/tabby_pwu.chains matches build/views_spare/tabby_pwu.v, 8 chains, 4058 scan flip-flops, lengths 508 508 507 507 507 507 507 507
  views_compare: largest difference 0.002 ns over 30 figures
  spare_check: 352 clock leaf nets with fewer than 8 sinks
  spare_check: 4002 of 4002 spares and ties in place, 4002 tied as planned, 174 of 174 groups complete
  spare_check: 38422 function cells, farthest 113.9 um from every cell of its nearest complete group
  spare_check: PASS
  lef_compare: 160 pins in both, 0 in one only []
  lef_compare: pin shapes differ on 0 pins []
  lef_compare: antenna figures differ on 0 pins []
  lef_compare: obstructions equal (12 / 12 lines)
  lef_compare: PASS, outline, pins and obstructions equal; antenna figures are listed above

The abstract of 1.4 equals that of 1.3 in every section, antenna figures included. The chain view equals
that of 1.3 line for line but for its header, which names the netlist it was read from, and the pin
order files and both constraints views are equal byte for byte. The netlist view holds 42,431 instances,
the 4,002 spares and ties among them. ``make views-chains-broken-spare`` failed, as it must, on a view
with two flip-flops of chain 2 swapped, a view with chain 5 one flip-flop short and a netlist with
chain 3 cut.

The slow model of 1.4 against flat timing and against the model of 1.3, in ns:

====================  ===================  =======  ========  ===============  ==========
port                  figure               flat     model     model - flat     1.3 model
====================  ===================  =======  ========  ===============  ==========
``s_axis_tvalid``     setup                  0.961     0.961           +0.000       0.962
``m_axis_tready``     setup                  0.332     0.332           +0.000       0.332
``rst_n``             setup                 -0.889    -0.889           +0.000      -0.889
``s_axis_tready``     clock_to_output        3.592     3.594           +0.002       3.594
``m_axis_tdata[63]``  clock_to_output        3.484     3.486           +0.002       3.485
``status_busy``       clock_to_output        4.170     4.170           +0.000       4.168
``status_error``      clock_to_output        3.915     3.916           +0.000       3.915
``scan_out[0]``       clock_to_output        3.590     3.592           +0.002       3.591
====================  ===================  =======  ========  ===============  ==========

Every one of the 30 compared figures lies within 3 ps of the 1.3 model. The spares change no path at a
pin; the small shifts come from the 414 neighbour nets whose wires the router moved (record Spare 01).
The typical and fast models were read back but not compared with flat timing, as in the earlier records.
