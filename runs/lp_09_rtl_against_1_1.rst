LP 09, the 1.3 netlist against the 1.1 RTL by sign-off's rtl check
===================================================================

The equivalence tool could not decide the release 1.3 netlist against the release 1.1 RTL in any mode
(record LP 05). This run asks sign-off's own ``rtl`` check the same question. It compares the final
netlist with the design's Verilog register by register, proves clock gates as enables, and leaves what it
cannot prove to random cycles. A scratch configuration, ``signoff/scratch/tabby_pwu_lp_vs_1_1.toml``, is
the 1.3 configuration with the design of release 1.1 (``eco/design.json``, the RTL with only the 1.1
patch). It is run only with ``--only rtl`` and its own output folder, at commit b7ae1c8 with the files of
this record added, on the routed 1.3 layout of record LP 06 (equal to that of Sign-off 07)::

  make lp-rtl-1-1 THREADS=4
  signoff run signoff/scratch/tabby_pwu_lp_vs_1_1.toml --only rtl -j 4 --out build/lp_rtl_1_1

The check passed in 217 s::

  PASS  rtl          7 of 7 items passed, 217 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 648 of 14362 compare points rest on 20000 random cycles (u_lane0.cross_product[10], ...)

======================  ===========================================================================
item                    result
======================  ===========================================================================
ports                   the same port bits as the RTL
outputs                 70 of 70 outputs proved equal to the RTL
registers               3,400 of 4,048 registers' next states proved equal to the RTL
clocks                  4,048 of 4,048 registers' clocks and edges proved equal to the RTL
resets                  4,048 of 4,048 registers' resets and sets proved equal to the RTL
macros                  2,148 of 2,148 macro inputs proved equal to the RTL
random                  0 differences from the RTL in 64 random runs of 20,000 cycles
======================  ===========================================================================

The 648 registers left to the random runs (``points.txt`` of the check) are all products of the
multipliers: ``cross_product``, ``high_square``, ``low_square`` and ``interpolated`` in each lane, the
partial products of ``u_combine``, ``u_scale`` and ``u_rsqrt`` in each lane, those of ``u_parker``
(``u_fall``, ``u_rise``, ``u_sine``) and the resampler's ``b_square`` terms. Every release's own rtl check
leaves the same class of register to random runs (647 points in 1.0, 650 in 1.1), and none of them sits
behind a new or narrowed clock gate. The ten ``row_term_primed`` and ``vsq_primed`` flip-flops of 1.3 are
listed as only in the final netlist; they feed only the row-term gate enables.

So every register behind a gate that release 1.3 added or narrowed (the packet unit's configuration and
field registers, the resampler's row registers, the output buffer's view registers and the lanes' row
terms) has its next state proved equal to that of the 1.1 RTL, with its gate taken as an enable. This
settles what signoff/pending listed as ``open_lp_gate_reasoning``. What stays unproved is the next
state of the 648 product registers, which rests on the random runs, as in every release, and the
equivalence tool's own verdict, which stays undecided (``open_lp_cross_equivalence``).

The check compares from matching start states, so it says nothing of power-up before the reset, which
record LP 06's four-state runs cover. A negative run of this configuration was not made; the rtl check is
sign-off's own, and its failing cases are its own.
