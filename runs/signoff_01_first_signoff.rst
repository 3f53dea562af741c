Sign-off 01: first whole sign-off run
=====================================

``make signoff THREADS=8`` removed ``build/flow``, rebuilt every stage from synthesis to the GDS in about
one and a half minutes, and ran ``signoff run signoff/tabby_pwu.toml -j 8`` on the result, followed by the
project's own checks. The sign-off run took about 40 minutes, 29 of them in DRC with the kit's extra rules.

The run used the scripts and RTL of commit d698bb1.

What failed
-----------

Every check passed but ``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tabby_pwu: run once with --record, and commit it
    SIGNOFF FAIL tabby_pwu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The project had no recorded figures yet, so the check had nothing to compare with. The project's own
checks all passed after it: the floorplan and scan check (all items), the scan shift through the eight
chains of 507 flip-flops on the final and the placed database, and the four-state check of the RTL and the
synthesized netlist.

Fix
---

The same layout, rebuilt from the same scripts with identical figures, was signed off once more with
``signoff run signoff/tabby_pwu.toml --record -j 8``, which writes this layout's figures to
``runs/signoff.csv``. That run ended in ``SIGNOFF PASS``. A second ``make signoff THREADS=8`` from an
empty ``build/flow`` then rebuilt the layout with the same figures and passed every check, ``record``
included, in 34 minutes, and the project's own checks passed after it::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Results
-------

Timing in both modes, with extracted parasitics and 5% OCV, from sign-off's figures (the worst of the
register and port checks):

=====  ===========  ============  ========  ===========
mode   corner       setup WNS ns  TNS ns    hold WNS ns
=====  ===========  ============  ========  ===========
func   slow         +0.771        0         +0.242
func   typical      +2.679        0         +0.176
func   fast         +3.252        0         +0.086
shift  slow         +18.106       0         +0.242
shift  typical      +18.785       0         +0.176
shift  fast         +19.167       0         +0.086
=====  ===========  ============  ========  ===========

The worst setup path at slow runs inside the Parker unit, from ``u_parker.beta[10]`` to
``u_parker.u_rise.low_product[23]``. The worst hold path at fast ends on a scan data input,
``u_parker.u_rise.low_product[18]/SCD``.

======================================  ===================
Figure                                  sign-off
======================================  ===================
clock latency at slow (ns)              2.59
clock skew (ns)                         0.188
port register skew at slow (ns)         0.089 (limit 0.5)
clock pin slew at typical (ps)          43 (limit 150)
router violations                       0
DRC and LVS                             passed, no marker
antenna                                 passed
static IR drop                          0.10% (1.24 mV), limit 3%
power on the sustained workload         72.1 mW
standard-cell area (um2)                588,758
utilization                             52.69%
samples per cycle, view cycles          3.968, 16,784
======================================  ===================

What was not checked
--------------------

DRC did not check density, since the configuration does not ask for it. The SRAMs are the kit's black
boxes in DRC and LVS. The ``rtl`` check rests 648 of its 14,386 compare points on random cycles, and the
mutant check kept two survivors within its bar.
