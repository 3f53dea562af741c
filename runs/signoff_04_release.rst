Sign-off 04 and release 1.0
===========================

Changes
-------

The locked limits now hold the frozen die area as a goal (at most 2,945,068 um2) and state the cell count
of 62,000 as a ceiling with a size ratio of 1.0. The project's own pending row on the cell count no longer
described a failing item and was removed, so ``signoff/pending`` is empty. No RTL, constraint or flow stage
changed after Sign-off 03. The commits since then add the constraints view of the shift mode, the
model comparison, the zone census, a shared file of the view-finding code of the hand-off and layout
scripts, and documents.

Runs
----

A clean clone of commit ebd4472, with an empty build folder, ran three steps in turn at 8 threads:

- ``make signoff THREADS=8`` rebuilt every stage from synthesis to the GDS in under a minute and ran
  ``signoff run signoff/tabby_pwu.toml``, which gave SIGNOFF PASS (30 passed, the lock among them, and
  not applicable: frozen, rebuilt, levels, faults). The DRC deck with the extra rules took 30 minutes,
  most of the run. The floorplan check, the shift through the eight chains and the four-state check of the RTL
  and the netlist passed after it.
- ``signoff run signoff/tabby_pwu.toml --release -j 8 --out build/signoff_release`` on that layout gave
  SIGNOFF PASS with the same 30 checks in 9 minutes. At a release of over 10,000 cells the DRC deck
  leaves out the kit's extra rules, which the whole run above had passed. No bar failed, so none is
  listed in ``signoff/pending``. The excerpt of its report is in ``runs/signoff_report.txt``::

      PASS  drc          3 of 3 items passed, 544 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
              note: density was not checked
      PASS  goals        5 of 5 items passed, 0 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS tabby_pwu: 30 passed; not applicable: frozen, rebuilt, levels, faults
- ``make views THREADS=8`` wrote every hand-off view, read each back and compared the slow model with
  flat timing (record views_01).

The layout equals that of Sign-off 03: every figure of ``runs/signoff.csv`` came out the same, and the
``record`` check passed with 19 of 19 items. The record was therefore not renewed. The routed picture
that the run drew equals the committed one byte for byte. The same three steps ran before on commit
5d9ec70, which differs from ebd4472 only in that each script kept its own copy of the view-finding code.
They gave the same verdicts, figures, views, census and picture. An earlier trial on commit e5fdf7f, in a
clone outside the project's folder, gave the same figures with the lock check not applicable, since the
clone had no locked files beside it.

Release 1.0 is commit ebd4472. The later commits change only documents and run records.

==============================  ================  ================
Figure                          Sign-off 03       Sign-off 04
==============================  ================  ================
setup slack, slow (ns)          +0.999            +0.999
hold slack, slow (ns)           +0.154            +0.154
hold slack, fast (ns)           +0.066            +0.066
shift setup slack, slow (ns)    +18.21            +18.21
standard-cell area (um2)        585,599           585,599
synthesized cells               32,058            32,058
utilization after repair        52.58%            52.58%
die area (um2)                  2,945,068         2,945,068
power on the workload (mW)      72.2              72.2
static drop, worst rail         0.103%            0.103%
mutants caught                  28/30, 20/20      28/30, 20/20
pending rows                    1                 0
==============================  ================  ================

Thinnest margins
----------------

The five worst hold paths at the fast corner and the five worst setup paths at the slow corner, from
sign-off's ``timing/func`` reports of this run. The shift mode's worst hold path at fast is the first
path below with the same slack (+0.066 ns).

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 8 8 30

   * - check
     - start
     - end
     - class
     - slack ns
     - what limits it
   * - hold, fast
     - ``u_lane0.weight_2[0]``
     - ``u_lane0.weight_3[3]``, pin ``SCD``
     - scan
     - +0.066
     - a chain hop between two copies of lane 0's weight clock gate, launched at 0.970 ns and captured
       at 1.174 ns
   * - hold, fast
     - ``u_lane0.weight_2[3]``
     - ``u_lane0.weight_3[3]``, pin ``D``
     - core
     - +0.067
     - the same 0.20 ns of skew on the weight pipeline's copy path
   * - hold, fast
     - ``u_lane0.weight_2[1]``
     - ``u_lane0.weight_3[1]``, pin ``D``
     - core
     - +0.067
     - as above
   * - hold, fast
     - ``u_lane0.weight_2[0]``
     - ``u_lane0.weight_3[0]``, pin ``D``
     - core
     - +0.070
     - as above
   * - hold, fast
     - ``u_lane0.weight_2[9]``
     - ``u_lane0.weight_3[9]``, pin ``D``
     - core
     - +0.070
     - as above
   * - setup, slow
     - ``u_parker.rise_reciprocal[4]``
     - ``u_parker.u_rise.low_product[23]``
     - core
     - +0.999
     - 6.69 ns of data path: the register drives a fanout chain of small inverters, then the
       multiplier's partial products and a ripple of 20 carry cells
   * - setup, slow
     - ``u_geometry.u_macro`` (``A_CLK``)
     - ``u_parker.rise_reciprocal[5]``
     - SRAM
     - +1.005
     - the 512x64 macro's read access, 6.93 ns with its output buffer
   * - setup, slow
     - ``u_ring.u_ring_even_hi.u_macro`` (``B_CLK``)
     - ``u_ring.even_hi_q[8]``
     - SRAM
     - +1.007
     - the 512x32 ring macro's read access, 6.91 ns
   * - setup, slow
     - ``u_ring.u_ring_even_hi.u_macro`` (``B_CLK``)
     - ``u_ring.even_hi_q[6]``
     - SRAM
     - +1.009
     - as above
   * - setup, slow
     - ``u_ring.u_ring_odd_hi.u_macro`` (``B_CLK``)
     - ``u_ring.odd_hi_q[12]``
     - SRAM
     - +1.010
     - as above

No port path is among them. The hold paths at fast all sit in lane 0, where the weight registers are
split between the gate copies of tap 0 and tap 1. The copy of tap 1 fires 0.08 ns after that of tap 0
and drives its registers through four inverter levels instead of two, so the capturing registers are
clocked about 0.20 ns after the launching ones. The flow's hold repair, with its margin of 0.08 ns,
left one ``sg13g2_buf_1`` on each path, and sign-off reads 0.066 ns of what remains.

The worst setup path spends 0.41 ns in the register and 1.58 ns in a chain of three ``sg13g2_inv_1`` and
two ``sg13g2_buf_1`` that fan ``rise_reciprocal[4]`` out to the multiplier, before 28 cells of partial
products and carry logic. Each SRAM path is the macro's read access, 6.91 to 6.93 ns from the clock pin
to the capturing register.

If a later change eats the hold margin, first rebuild the subtrees below the gate copies of lane 0 to the
same depth, which removes the skew on all five paths. Raising the flow's hold margin on scan data pins
alone would mend the first path without touching functional timing. If a later change eats the setup
margin, first clock the SRAMs earlier than the present 0.30 ns and upsize the fanout chain on
``rise_reciprocal``. A one-off ``report_checks`` at the slow corner on the hand-off netlist with its slow
parasitics (record views_01, functional mode) gives the SRAMs' input pins at least 2.40 ns of setup
slack (``u_weight_hi.u_macro/A_MEN``), and 4.24 ns or more on the ring and geometry macros, so an earlier
SRAM clock is affordable.
