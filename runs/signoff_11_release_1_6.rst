Sign-off 11 and release 1.6
===========================

Release 1.6 failed its sign-off in the clean run of record Sign-off 10 on its power goal and its missing
record row. Commit e387911 builds its clock tree without the spare flip-flops as sinks (record Compact
02). A clean clone of e387911, with an empty build folder, then ran in turn:

- ``make fix-gds`` (release 1.5, whose routed DEF the frozen check of 1.6 reads; 254 s) and ``make
  compact-gds image-compact`` (release 1.6 from the 1.5 RTL to GDS; 100 s at 8 threads).
- ``signoff run signoff/tabby_pwu_compact.toml --record -j 8``, which gave SIGNOFF PASS with 30 checks in
  about 30 minutes and wrote the record rows of ``tabby_pwu_compact`` (commit 0b7dcc5)::

      PASS  goals        5 of 5 items passed, 0 s
      SIGNOFF PASS tabby_pwu_compact: 30 passed; not applicable: rebuilt, levels, faults, record
      figures: ... cell_area_um2=6.4184e+05 wire_length_um=1.746e+06 power_mw=67.375 period_ns=8.333
               setup_slack_ns=0.90733 hold_slack_ns=0.11586 timed_endpoints=17424 ...

- beside it, ``make compact-checks`` (all passed: floorplan with the new outline, scan shift of 3 x 508 and
  5 x 507, four-state check, both proofs EQUIVALENT, spare check of 165 groups with the farthest function
  cell 113.2 um away), ``make compact-negatives`` (each broken input failed as it must), ``make
  views-compact`` and ``make views-chains-broken-compact`` (record views_07), and ``make spare-reach
  SPARE_MARGIN=0.886`` (reach 130 um).
- after the row was committed, the clone was brought to commit 0b7dcc5, whose build inputs equal those
  of e387911, and ran ``signoff run signoff/tabby_pwu_compact.toml --release -j 8``: gave SIGNOFF PASS with 31 checks in 761 s, the record among them (19 of 19), the frozen check (2 of 2) and the goals (5 of 5: 67.375 mW, at most 67.5), excerpt in ``runs/signoff_report_1_6.txt``.

The figures of release 1.5 are sign-off's in the clean run of record Sign-off 10 (a82ca39), equal to
those of Sign-off 09; those of 1.6 are sign-off's in the ``--record`` run above.

==================================================  ==============================  ==============================
figure                                              release 1.5                     release 1.6                   
==================================================  ==============================  ==============================
setup, func, slow / typical / fast (ns)             +0.839 / +2.658 / +3.218        +0.907 / +2.623 / +3.201      
hold, func, slow / typical / fast (ns)              +0.387 / +0.244 / +0.120        +0.402 / +0.223 / +0.116      
setup, shift, slow (ns)                             +18.143                         +17.937                       
hold, shift, fast (ns)                              +0.120                          +0.116                        
power, workload, typical (mW)                       66.559                          67.375                        
clock / sequential / combinational / macros (mW)    11.93 / 20.64 / 8.61 / 25.38    12.40 / 20.60 / 8.98 / 25.40  
static IR drop (mV, %)                              1.115 / 0.093                   1.119 / 0.093                 
die (um)                                            3432.24 / 858.06                2745.60 / 858.06              
die area (um2)                                      2945068                         2355890                       
utilization, sign-off measure (%)                   54.41                           68.18                         
placed cells, cell area (um2)                       42424 / 638892                  42797 / 641844                
synthesized cells, registers                        31688 / 4059                    31688 / 4059                  
wire length (um)                                    1672869                         1746033                       
vias                                                276110                          279241                        
DRC, router violations                              0 / 0                           0 / 0                         
clock latency, skew at slow (ns)                    2.526 / 0.479                   2.734 / 0.288                 
clock pin slew (ps), port skew (ns)                 81.431 / 0.092                  79.558 / 0.125                
timed endpoints                                     17398                           17424                         
bench samples a cycle, view cycles                  3.968 / 1.678e+04               3.968 / 1.678e+04             
==================================================  ==============================  ==============================

Global routing of 1.6 left 3 gcell edges of overflow on Metal4 after repair and detailed routing none;
the ECO stage added 1,136 hold buffers and rerouted 116 nets (the flow's logs). Power by group against
1.5: clock network +0.47 mW, combinational +0.37 mW (not broken down further), sequential -0.04 mW,
macros +0.02 mW. The static drop is that of 1.5 within 4 uV, 0.093% of 1.20 V.

Open: no single ``make signoff`` has given SIGNOFF PASS on all seven configurations at once. Sign-off 10
passed six, and 1.6 passes here alone. The power margin of 1.6 is 0.125 mW.
