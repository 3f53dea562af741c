Placement 01: kit views
=======================

This was the first run of the layout flow on the full RTL, through detailed placement, followed by
sign-off's early checks on the placed DEF (``make place``, then ``make early``, in ``build/flow``).
Synthesis gave 32,221 cells, 4,001 of them registers, against the 31,000 cells of the plan (3.9% over).

The run used the flow scripts as first written, before commit f94c112; that commit holds the fix
that this record describes, so the run's own scripts were never committed.

What failed
-----------

Every early check that reads the layout stopped while reading the DEF::

    error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow had read the technology LEF and the cell Liberty files from the kit's ``libs.ref`` folders.
Sign-off reads the platform's copies instead, and the platform's technology LEF names its via rules
``viagen56`` and ``viagen67``, not ``viaTop1Array``. The grid's vias in the DEF then referred to a rule
that sign-off's technology lacks. The two cell Liberty sets also differ in footprints and in one SRAM
capacitance limit, and the platform's ``RM_IHPSG13_1P_512x64`` LEF has other bus characters.

Fix
---

Synthesis, every layout stage, the floorplan check and the picture now take each view as sign-off does:
the platform's copy first and the kit's SRAM folder second.

Results
-------

======================================  =================  ==============================
Figure                                  before (kit views) after (platform views)
======================================  =================  ==============================
setup WNS at slow, placed (ns)          +0.695             +0.841
setup TNS (ns)                          0.000              0.000
hold WNS at fast, placed, ideal clock   -0.605             -0.645
early checks                            4 checks in error  only ``sdc`` fails (port entries)
======================================  =================  ==============================

Both runs had ideal clocks and placement parasitics. The hold misses are the SRAMs' data-input hold at
the fast corner, which the clock tree stage must repair. The ``sdc`` failure that remains is covered in
the record of the next run.
