Sign-off 03: SRAM timing views from the kit
===========================================

Cause
-----

The flow read the SRAMs' Liberty views from the routing platform's folder first. Its copy of the 512x64
view differs from the kit's in one line, the limit on ``A_DOUT``::

    platform:   max_capacitance  : "6.4e-14" ;
    kit:        max_capacitance  : 0.064 ;

Read in pF, the platform's figure is a limit that no wire meets. Sign-off judged the pins at 64 fF and
passed, but the flow's repair saw 32 violations and hung a ``sg13g2_buf_1`` on every geometry data output
that the Parker unit reads. The buffers served no function, and the flow's own electrical report listed
64 false capacitance misses.

Fix
---

Synthesis and every layout stage now read the three SRAM views from the kit's own folder. The LEF views
still come from the platform, which sign-off reads too.

Runs
----

``make signoff THREADS=8`` at commit ffc5df7 rebuilt every stage and passed every check but ``record``,
since the setup slack had moved beyond the recorded band::

    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: 0.99895, recorded as 0.77081 (within 0.167)

The floorplan and scan check, the shift through the eight chains of the final database and the
four-state check passed after it. The same layout was then signed off again with
``signoff run signoff/tabby_pwu.toml --record -j 8``, which gave SIGNOFF PASS (29 passed) and wrote its
figures to ``runs/signoff.csv``.

==============================  ================  ================
Figure                          Sign-off 02       Sign-off 03
==============================  ================  ================
buffers on geometry ``A_DOUT``  32                0
setup slack, slow (ns)          +0.771            +0.999
hold slack, slow (ns)           +0.242            +0.154
hold slack, fast (ns)           +0.086            +0.066
standard-cell area (um2)        588,758           585,599
placed cells                    38,078            37,681
utilization after repair        52.69%            52.58%
power on the workload (mW)      72.1              72.2
static drop, worst rail         0.10%             0.10%
==============================  ================  ================

The worst setup path at slow is now ``u_parker.beta`` into the first stage of the Parker unit's
multiplier. Hold at fast fell by 20 ps but keeps 66 ps of slack. The DRC deck ran in 24 minutes.
