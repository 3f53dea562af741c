views_07: hand-off views of release 1.6
=======================================

``make views-compact`` ran in the clean clone of record Sign-off 11 (commit e387911), after the
layout of release 1.6 was built there, and wrote every view into ``build/views_compact``: the merged
GDS, the abstract, the netlist, the SDC of each mode, the Liberty model and SPEF of the slow, typical
and fast corners, the chain view, the pin order files of the derivative's outline (``views/compact``)
and the spare map. Each view was read back in a fresh session, and ``make views-compare-corners``
compared the model of each corner with flat timing of the netlist at that corner, on the 15 ports of
the earlier comparisons. Every step passed::

    views_check: abstract is 2745.60 by 858.06 um with 158 signal pins
    views_check: abstract blocks Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    views_check: supply pin VDD (POWER) on TopMetal1, 36 shapes
    views_check: supply pin VSS (GROUND) on TopMetal1, 37 shapes
    chain_view: PASS wrote build/views_compact/tabby_pwu.chains, 8 chains, lengths 508 508 508 507 507 507 507 507
    views_compare: slow model against flat timing at the slow corner
    views_compare: largest difference 0.002 ns over 30 figures
    views_compare: typ model against flat timing at the typ corner
    views_compare: largest difference 0.003 ns over 30 figures
    views_compare: fast model against flat timing at the fast corner
    views_compare: largest difference 0.002 ns over 30 figures
    spare_check: 3795 of 3795 spares and ties in place, 3795 tied as planned, 0 claimed, 165 of 165 groups complete
    spare_check: 39002 function cells, farthest 113.2 um from every cell of its nearest complete group

The comparison now fails above 10 ps at any corner. Before this release it judged only that both sides
were complete and ran under the same settings, and a typical model with one arc scaled by 1.10 (0.217
ns off) passed; with the limit it fails. ``make views-chains-broken-compact`` passed (each broken chain
view failed as it must).

The spare map lists 165 groups; 157 have a clock leaf with fewer than eight sinks within 120 um, whose
gate it names, against 141 of 174 in release 1.5 (record views_06). At the routed margin of the flow,
+0.886 ns, ``make spare-reach SPARE_MARGIN=0.886`` gives a reach of 130 um for the slowest common fix,
so the plan's 120 um holds.

Not compared: ports beyond the 15, and the models of releases 1.0 to 1.5 at typical and fast.
