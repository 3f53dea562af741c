LP 05, what each change saved
=============================

Records LP 01 to LP 04 changed the RTL and the physical settings together. To give each change its own
saving and its own cost in setup slack, two more layouts of the LP 04 RTL (commit 00b2fc9) were built from
the same placed database, each with one group of settings taken back, in scratch copies of the stage scripts:

- gates only: the 1.1 clock tree settings (the builder's own cells and slew aim, buffers up to
  ``sg13g2_buf_16`` for tap balancing) and no power recovery;
- gates and tree: the lp tree of inverters with the 0.15 ns slew aim, and no power recovery.

Sign-off's power, slack and electrical checks ran on each final layout.

==========================  =======  ======  ======  =============  =========  ========
layout                      power    clock   seq.    combinational  setup      hold
                            (mW)     (mW)    (mW)    (mW)           slow (ns)  fast (ns)
==========================  =======  ======  ======  =============  =========  ========
1.1 (Sign-off 05)           72.18    14.57   23.74   8.50           +0.999     +0.066
gates only (R1, R2)         67.12    12.69   20.44   8.61           +0.930     +0.123
gates and tree (P1)         65.92    11.48   20.45   8.61           +0.896     +0.119
LP 04, with recovery (P2)   65.87    11.49   20.45   8.56           +0.618     +0.120
==========================  =======  ======  ======  =============  =========  ========

- The gates saved 5.06 mW for 0.07 ns of setup. Of it, 3.30 mW is the flip-flops' own power and 1.88 mW
  the clock network, since the tree branches behind the new gates stop with them.
- The tree saved 1.20 mW for 0.03 ns of setup. Its typical clock pin slew rose from 40 to 85 ps.
- Power recovery saved 0.05 mW and spent 0.28 ns of setup slack: the worst path became the packet unit's
  tilt check, whose cells it had sized down. It saved so little because the logic draws only 8.5 mW and
  most of it is in wide multipliers that the repair leaves alone. The release leaves it out.

Equivalence with release 1.1
----------------------------

Each gate's enable is the old gate's enable narrowed to its register's own load, so each gated register
should keep the next state of release 1.1. The equivalence tool was asked to show it on the 1.3 netlist
against the 1.1 RTL, and decided nothing:

======================================  ====================================================================
job                                     verdict
======================================  ====================================================================
default mode (replace)                  INCONCLUSIVE (exit 2), no relation between the registers found in
                                        60 s, 808 points undecided
registers paired, gates as enables      INCONCLUSIVE (exit 2), 125 golden registers without a partner; the
                                        1.1 netlist against the 1.1 RTL ends the same way
reset mode, ``rst_n`` low 16 cycles     INCONCLUSIVE (exit 2), wall budget of 1,800 s spent
1.3 RTL reference as candidate          REJECTED (exit 3), the candidate must be a netlist
======================================  ====================================================================

The proof of the 1.3 netlist against the 1.3 RTL passes (``make lp-equiv``). What stands in for the
cross-release proof is ``make lp-trace-compare``: every test of the locked testbench runs on both RTL
copies with ``+trace``, which prints every input and output beat with its cycle, and the traces must be
equal. All twelve were equal (50,483 output beats in the workload test), and the target failed, as it
must, on a copy whose lane row-term gate opens only in reset. This is a simulation of twelve tests, not a
proof.
