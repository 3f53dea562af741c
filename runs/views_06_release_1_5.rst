Views 06, release 1.5
=====================

In the clean clone of record Sign-off 09 (commit 654d658), ``make views-fix`` wrote the views of release
1.5 into ``build/views_fix``, each timing view and its parasitics in a session of its own corner, read
every view back, compared the slow model with flat timing, wrote the spare map with the claimed spares
and read it back, and listed the GDS layers that differ from release 1.4. ``make views-spare`` then wrote
the 1.4 views, ``make views-lef-compare-fix`` compared the two abstracts, and ``make
views-chains-broken-fix`` failed on its three broken copies as it must::

  views_check: PASS
  views_check: PASS func constraints
  views_check: PASS shift constraints
  chain_view: PASS build/views_fix/tabby_pwu.chains matches build/views_fix/tabby_pwu.v, 8 chains, 4059 scan flip-flops, lengths 508 508 507 507 508 507 507 507
  views_compare: largest difference 0.002 ns over 30 figures
  spare_check: 4002 of 4002 spares and ties in place, 3992 tied as planned, 10 claimed, 173 of 174 groups complete
  spare_check: PASS
  lef_compare: PASS, outline, pins and obstructions equal; antenna figures are listed above
  lef_compare: antenna figures differ on 0 pins []

The abstract of 1.5 equals that of 1.4 in every section, antenna figures included, so the top needs no
new abstract. The slow model of 1.5 is within 2 ps of flat timing at every compared figure and within
1 ps of the 1.4 model; the largest moves, 1 ps each, are at ``status_error``'s clock-to-output and at
three input ports of the packet unit. The chain view holds the claimed flip-flop ``spare_g72_sdfrbpq``
in chain 4.

The GDS layer list (``make fix-gds-layers``, ``scripts/gds_layers.py``) at commit 654d658 listed the
changed Metal2 to Metal5 shapes of the top cell and 259 differing placements, without telling the
placements of via cells from those of library cells. The script at commit 8dc4ab8 resolves each via
placement into the layers of its via cell; run on the same two GDS files of this clone, it gave::

  gds_layers: 439 and 439 cells below the top, 0 differ
  gds_layers: 462267 and 462344 placements in the top cell, 259 via placements and 0 cell placements differ
  gds_layers: 9 layers differ, 0 cells below the top and 0 cell placements

============  =======================  ========================  ======================
GDS layer     name                     top-cell shapes, -/+      via placements changed
============  =======================  ========================  ======================
8/0           Metal1                   0 / 0                     40
19/0          Via1                     0 / 0                     40
10/0          Metal2                   119 / 125                 175
29/0          Via2                     0 / 0                     135
30/0          Metal3                   61 / 106                  199
49/0          Via3                     0 / 0                     64
50/0          Metal4                   17 / 42                   84
66/0          Via4                     0 / 0                     20
67/0          Metal5                   2 / 12                    20
============  =======================  ========================  ======================

Every other layer, every cell below the top and every cell placement is unchanged, so a 1.5 tape-out over
1.4 reissues the masks of Metal1 to Metal5 and Via1 to Via4 and no other. Metal1 changes only through the
pads of the new Via1 placements at the spare pins.

Not checked: the typical and fast models against flat timing (as for every release), and the GDS of the
views folder against the final GDS beyond the copy that the views target makes.
