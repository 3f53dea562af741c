Placement 02: placement timing
==============================

This run took the RTL through synthesis, scan replacement, floorplan, pins, power grid, global placement,
chain stitching and detailed placement with ``make place`` in ``build/flow``, with the files of ``rtl/``
given as ``RTL_FILES``, since the design's file list then lacked ``pwu_rsqrt_table.sv`` and
``pwu_sin2_table.sv``. All timing below is at the slow corner with 5% derates, 250 ps setup uncertainty,
ideal clocks and placement parasitics. No clock tree or route exists yet, so hold and DRC are not judged
here. A trial global route of the placed database, outside the flow, had no overflow (12.9% of the
Metal2 to Metal5 tracks in use, the fullest area at 89%) and read the same setup slack (+0.843 ns).

The run used the flow of commit f94c112 and the RTL that commit bf62d56 holds.

Floorplan
---------

==============================  ================================================
Figure                          Value
==============================  ================================================
synthesized cells               32,065 (4,056 registers), 3.4% over the plan
die                             3,432.24 x 858.06 um (4.000 to 1)
core                            3,423.36 x 850.50 um, 225 rows
utilization at placement start  51.82% (563,464 um2 of cells and 945,236 um2 of macros)
centre channel                  443.5 um between the ring stacks
placed cells                    36,492 (2,277 tie cells, 5,759 buffers and inverters)
placed standard-cell area       554,330 um2
scan chains                     8 of 507 flip-flops
==============================  ================================================

Worst paths
-----------

The 40 worst endpoints are all ring reads. The SRAM's clock-to-output takes most of the cycle, and the
read registers sit beside the macro pins, with no logic or buffer between::

     1    0.008    0.076    6.906    6.906 ^ u_ring.u_ring_even_hi.u_macro/A_DOUT[26] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                   0.057    0.000    6.906 ^ u_ring.even_hi_q[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                           -0.250    8.083   clock uncertainty
                           -0.335    7.748   library setup time
                                     0.842   slack (MET)

The next are the geometry table reads into the Parker unit's reciprocal registers (0.863 ns), and all
logic paths have more than 0.89 ns.

Enable reach
------------

The ``advance`` register (``u_outbuf.ready_q``) sits at the south port. Its farthest load is the read
enable of ``u_weight_hi``, 1,855 um away by Manhattan distance, reached in 4.55 ns with 3.03 ns of slack.
The clock gate enables lie within 450 um of it, with at least 4.47 ns of slack.

======================================  ========  =========
Endpoint                                reach um  slack ns
======================================  ========  =========
``u_weight_hi.u_macro/A_MEN``           1,855.0   3.027
``u_weight_hi.u_macro/B_MEN``           1,824.6   3.682
``u_weight_lo.u_macro/B_MEN``           1,748.3   4.285
``u_lane0.u_weight_gate.u_cell/GATE``   448.9     6.012
``u_ring.u_even_lo_gate.u_cell/GATE``   445.7     5.247
======================================  ========  =========

The path to ``u_weight_hi`` crosses the band on single-strength inverters with slews of 0.7 to 0.9 ns,
within the cells' 2.5 ns limit. The timing repair after the clock tree should strengthen it, because
the clock gates then see their clock early and the reach report of the design review is due there.

Hold
----

The worst hold endpoints are SRAM data inputs at the fast corner, such as
``u_weight_lo.u_macro/B_DIN[21]`` at -0.526 ns, whose hold requirement is about 0.9 ns. They are left to
the hold repair after the clock tree.

Checks
------

``make ci-flow`` passed, and the netlist of global placement was proved equal to the RTL with ``scan_en``
held low. The same target failed, as it must, on an SDC without the status output delays (two outputs
missing a delay, two unconstrained endpoints), on an SDC that names a port that does not exist (synthesis
could not apply it, and the layout stage log showed the unmatched name), and on a database with one SRAM
left unfixed and one cell's supply pin open. The floorplan check passed all 35 items on this layout and
failed on a copy of the DEF in which ``u_ring_even_lo`` was flipped to MX (orientation and pin side, exit
code 1). Sign-off's early run failed only in ``sdc``, because the sign-off configuration gives no
``[[timing.port]]`` entry for the scan and status ports, for the clock's driver, or for any port in the
shift mode. With those entries added in a test configuration, the same layout and SDC passed ``lock``,
``sdc``, ``constrained`` and ``exceptions``.
