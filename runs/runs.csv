run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,utilization_pct,record,commit
place_01,detailed placement,0.695,0.000,-0.605,n/a,n/a,,52.20,place_01_kit_views.rst,before f94c112
place_02,detailed placement,0.842,0.000,-0.526,0 (trial global route),n/a,554330,51.82,place_02_placement_timing.rst,f94c112
clock_01,clock tree (stock builder trial),0.468,n/a,-0.040,n/a,n/a,n/a,n/a,clock_01_clock_tree.rst,before d698bb1
clock_02,clock tree (own trunk and taps unbalanced),-0.862,-16.039,-0.627,n/a,n/a,n/a,n/a,clock_01_clock_tree.rst,before d698bb1
clock_03,clock tree (balanced taps and repair),0.360,0.000,0.081,n/a,n/a,584252,52.53,clock_01_clock_tree.rst,d698bb1
route_01,routed ECO and final views (flow extraction),0.634,0.000,0.105,0,0,588758,52.69,route_01_first_route.rst,d698bb1
signoff_01,sign-off (whole run; func worst of corners),0.771,0.000,0.086,0,0,588758,52.69,signoff_01_first_signoff.rst,d698bb1
signoff_01b,sign-off with --record on the layout of signoff_01,0.771,0.000,0.086,0,0,588758,52.69,signoff_01_first_signoff.rst,d698bb1
signoff_02,sign-off at the frozen outline (whole run),0.771,0.000,0.086,0,0,588758,52.69,signoff_02_freeze.rst,3ce1595
signoff_03,sign-off with the kit's SRAM views (whole run; func worst of corners),0.999,0.000,0.066,0,0,585599,52.58,signoff_03_kit_sram_views.rst,ffc5df7
signoff_04_trial,sign-off trial from a clean clone outside the project folder (lock not applicable),0.999,0.000,0.066,0,0,585599,52.58,signoff_04_release.rst,e5fdf7f
signoff_04_candidate,sign-off from a clean clone before the shared view code (whole run; func worst of corners),0.999,0.000,0.066,0,0,585599,52.58,signoff_04_release.rst,5d9ec70
release_candidate,sign-off --release on the layout of signoff_04_candidate,0.999,0.000,0.066,0,0,585599,52.58,signoff_04_release.rst,5d9ec70
views_candidate,hand-off views of the candidate (equal to views_01),n/a,n/a,n/a,n/a,n/a,n/a,n/a,views_01_handoff.rst,5d9ec70
signoff_04,sign-off from a clean clone (whole run; func worst of corners),0.999,0.000,0.066,0,0,585599,52.58,signoff_04_release.rst,ebd4472
release_1_0,sign-off --release on the layout of signoff_04,0.999,0.000,0.066,0,0,585599,52.58,signoff_04_release.rst,ebd4472
views_01,hand-off views of release 1.0 (model within 3 ps of flat timing),n/a,n/a,n/a,n/a,n/a,n/a,n/a,views_01_handoff.rst,ebd4472
eco_01_trial,release ECO trial with moves at the chain ends (sign-off timing only),0.835,0.000,0.038,n/a,n/a,n/a,n/a,eco_01_release_1_1.rst,before b7de5af
eco_01,release ECO stage and sign-off --record of tabby_pwu_eco (func worst of corners),0.999,0.000,0.066,0,0,585019,52.56,eco_01_release_1_1.rst,fc4e5a1
signoff_05_1_0,sign-off of release 1.0 in the clean run of both releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585599,52.58,signoff_05_release_1_1.rst,2799424
signoff_05,sign-off of release 1.1 in the clean run of both releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585019,52.56,signoff_05_release_1_1.rst,2799424
release_1_1,sign-off --release of tabby_pwu_eco on the layout of signoff_05,0.999,0.000,0.066,0,0,585019,52.56,signoff_05_release_1_1.rst,2799424
views_02,hand-off views of release 1.1 and 1.0 (model within 2 ps of flat timing; equal abstracts),n/a,n/a,n/a,n/a,n/a,n/a,n/a,views_02_release_1_1.rst,2799424
grade_01,release 1.1 layout timed at 7.142 ns (flow extraction and constraints),-0.204,-24.922,0.072,n/a,n/a,585019,n/a,grade_01_start.rst,9a3a1c5
grade_02,first layout of the 140 MHz grade (flow extraction and constraints),0.300,0.000,0.068,0,0,584436,51.81,grade_02_first_layout.rst,before 0fbeedf
grade_02_signoff,sign-off of the grade_02 layout (func worst of corners; power and DRC not run),0.239,0.000,0.060,0,n/a,n/a,51.81,grade_02_first_layout.rst,before 2f035bd
grade_03,operand fanouts rebuilt through buffers (flow extraction and constraints),0.284,0.000,0.067,0,0,584906,51.81,grade_03_operands.rst,0fbeedf
grade_04,gate copies balanced after the taps (flow extraction and constraints),0.302,0.000,0.079,0,0,584701,51.81,grade_04_gate_copies.rst,2f035bd
grade_05,operand rebuild through inverters and SRAMs fed ahead of the taps (flow extraction and constraints),0.293,0.000,0.081,0,0,587940,51.81,grade_05_inverters.rst,before 9a3a1c5
grade_06,SRAM lead of 0.90 ns (flow extraction and constraints),0.415,0.000,0.086,0,0,587938,51.81,grade_06_lead.rst,9a3a1c5
grade_06_record,sign-off --record of tabby_pwu_140 on the grade_06 layout (func worst of corners),0.429,0.000,0.064,0,0,587938,51.81,grade_06_lead.rst,9a3a1c5
grade_07_trial,gate copies of every lane balanced (sign-off slack check only; not kept),0.392,n/a,0.067,0,n/a,588049,51.81,grade_07_all_lane_copies.rst,08c75e1 with a changed setting
signoff_06_1_0,sign-off of release 1.0 in the clean run of all three releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585599,52.58,signoff_06_release_1_2.rst,08c75e1
signoff_06_1_1,sign-off of release 1.1 in the clean run of all three releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585019,52.56,signoff_06_release_1_2.rst,08c75e1
signoff_06,sign-off of release 1.2 in the clean run of all three releases (whole run; func worst of corners),0.429,0.000,0.064,0,0,587938,51.81,signoff_06_release_1_2.rst,08c75e1
release_1_2,sign-off --release of tabby_pwu_140 on the layout of signoff_06,0.429,0.000,0.064,0,0,587938,51.81,signoff_06_release_1_2.rst,08c75e1
views_03,hand-off views of release 1.2 (model within 2 ps of flat timing; abstract equal to 1.1 but for antenna figures),n/a,n/a,n/a,n/a,n/a,n/a,n/a,views_03_release_1_2.rst,08c75e1
power_01,sign-off power check of the routed 1.1 layout (72.18 mW) broken down by group and unit,n/a,n/a,n/a,n/a,n/a,n/a,n/a,power_01_breakdown.rst,28c9106 (tables by the script of 2eba1e4)
lp_01,first layout of 1.3 (buffer tree; sign-off power 70.31 mW; flow extraction before the routed ECO),0.738,0.000,0.066,0,0,n/a,n/a,lp_01_first_layout.rst,2eba1e4 without its report_power calls
lp_02,1.3 with an inverter tree (sign-off power 65.79 mW; sign-off slack; clock tap fanout 9),0.717,0.000,0.123,0,0,n/a,n/a,lp_02_inverter_tree.rst,before 00b2fc9
lp_03,1.3 with the SRAM buffers ahead of the taps (sign-off power 65.85 mW; one load 307.7 fF over 300),0.637,0.000,0.122,0,0,n/a,n/a,lp_03_sram_feed.rst,before 00b2fc9
lp_04,1.3 with load and slew repaired after power recovery (sign-off power 65.87 mW),0.618,0.000,0.120,0,0,n/a,n/a,lp_04_release_layout.rst,00b2fc9
lp_05_gates,1.3 RTL with the 1.1 tree settings and no power recovery (sign-off power 67.12 mW),0.930,0.000,0.123,0,0,594911,n/a,lp_05_savings.rst,00b2fc9
lp_05_tree,1.3 RTL with the inverter tree and no power recovery (sign-off power 65.92 mW),0.896,0.000,0.119,0,0,592057,n/a,lp_05_savings.rst,00b2fc9
lp_06,1.3 with primed row-term gates and without power recovery (sign-off power 66.54 mW),0.837,0.000,0.120,0,0,593430,n/a,lp_06_four_state.rst,478c765
views_04,hand-off views of release 1.3 with chain views (model within 2 ps of flat timing; abstract equal to 1.1 but for antenna figures of 62 pins),n/a,n/a,n/a,n/a,n/a,n/a,n/a,views_04_release_1_3.rst,c903872
lp_record,whole sign-off of 1.3 with --record on the layout of lp_06 (SIGNOFF PASS 30; 66.54 mW; IR drop 0.086%),0.837,0.000,0.120,0,0,593430,n/a,signoff_07_release_1_3.rst,975771d (layout equal to 09a2a0e)
signoff_07_1_0,sign-off of release 1.0 in the clean run of all four releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585599,52.58,signoff_07_release_1_3.rst,09a2a0e
signoff_07_1_1,sign-off of release 1.1 in the clean run of all four releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585019,52.56,signoff_07_release_1_3.rst,09a2a0e
signoff_07_1_2,sign-off of release 1.2 in the clean run of all four releases (whole run; func worst of corners),0.429,0.000,0.064,0,0,587938,51.81,signoff_07_release_1_3.rst,09a2a0e
signoff_07,sign-off of release 1.3 in the clean run of all four releases (whole run; func worst of corners; 66.54 mW),0.837,0.000,0.120,0,0,593430,n/a,signoff_07_release_1_3.rst,09a2a0e
release_1_3,sign-off --release of tabby_pwu_lp on the layout of signoff_07,0.837,0.000,0.120,0,0,593430,n/a,signoff_07_release_1_3.rst,09a2a0e
lp_07,input setup paths of s_axis_tvalid and m_axis_tready on the 1.1 and 1.3 layouts (slow corner; chained skid enable and hold repair),n/a,n/a,n/a,n/a,n/a,n/a,n/a,lp_07_input_setup.rst,b7ae1c8 (script added in b2600cf)
lp_08,k-induction proofs of the lane; resampler; packet unit and output buffer of 1.3 against their 1.1 form (all pass; five broken copies fail),n/a,n/a,n/a,n/a,n/a,n/a,n/a,lp_08_module_equivalence.rst,b7ae1c8 (files added in a78defd)
lp_09,sign-off rtl check of the routed 1.3 netlist against the 1.1 RTL (PASS; 648 multiplier registers on random runs),n/a,n/a,n/a,n/a,n/a,n/a,n/a,lp_09_rtl_against_1_1.rst,b7ae1c8 (configuration added in b2600cf)
spare_01,first layout of 1.4: 174 spare groups in the routed 1.3 layout (sign-off subset; 66.55 mW; 1458 nets rerouted),0.839,0.000,0.120,0,0,638892,n/a,spare_01_first_layout.rst,35e0efe
views_05,hand-off views of release 1.4 with the spare map (model within 2 ps of flat timing; abstract equal to 1.3),n/a,n/a,n/a,n/a,n/a,n/a,n/a,views_05_release_1_4.rst,35e0efe
spare_record,whole sign-off of 1.4 with --record on the layout of spare_01 (SIGNOFF PASS 30; 66.55 mW; IR drop 0.093%; DRC 40 minutes),0.839,0.000,0.120,0,0,638892,n/a,spare_01_first_layout.rst,a0740f4 (layout equal to spare_01)
signoff_08_1_0,sign-off of release 1.0 in the clean run of all five releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585599,52.58,signoff_08_release_1_4.rst,6f82ca9
signoff_08_1_1,sign-off of release 1.1 in the clean run of all five releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585019,52.56,signoff_08_release_1_4.rst,6f82ca9
signoff_08_1_2,sign-off of release 1.2 in the clean run of all five releases (whole run; func worst of corners),0.429,0.000,0.064,0,0,587938,51.81,signoff_08_release_1_4.rst,6f82ca9
signoff_08_1_3,sign-off of release 1.3 in the clean run of all five releases (whole run; func worst of corners; 66.54 mW),0.837,0.000,0.120,0,0,593430,n/a,signoff_08_release_1_4.rst,6f82ca9
signoff_08,sign-off of release 1.4 in the clean run of all five releases (whole run; func worst of corners; 66.55 mW; IR drop 0.093%; 1458 nets rerouted),0.839,0.000,0.120,0,0,638892,n/a,signoff_08_release_1_4.rst,6f82ca9
release_1_4,sign-off --release of tabby_pwu_spare on the layout of signoff_08,0.839,0.000,0.120,0,0,638892,n/a,signoff_08_release_1_4.rst,6f82ca9
fix_01,metal fix of release 1.5 on the routed 1.4 database (flow figures; 0 router and 0 antenna violations; 30 nets rerouted),0.828,0.000,0.147,0,0,638892,n/a,fix_01_first_layout.rst,f728a2b
fix_record,whole sign-off of 1.5 with --record on the layout of fix_01 and a renewal of bench power ir (66.56 mW; IR drop 0.093%),0.839,0.000,0.120,0,0,638892,n/a,fix_01_first_layout.rst,1fdea45 (layout equal to fix_01)
signoff_09_1_0,sign-off of release 1.0 in the clean run of all six releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585599,52.58,signoff_09_release_1_5.rst,654d658
signoff_09_1_1,sign-off of release 1.1 in the clean run of all six releases (whole run; func worst of corners),0.999,0.000,0.066,0,0,585019,52.56,signoff_09_release_1_5.rst,654d658
signoff_09_1_2,sign-off of release 1.2 in the clean run of all six releases (whole run; func worst of corners),0.429,0.000,0.064,0,0,587938,51.81,signoff_09_release_1_5.rst,654d658
signoff_09_1_3,sign-off of release 1.3 in the clean run of all six releases (whole run; func worst of corners; 66.54 mW),0.837,0.000,0.120,0,0,593430,n/a,signoff_09_release_1_5.rst,654d658
signoff_09_1_4,sign-off of release 1.4 in the clean run of all six releases (whole run; func worst of corners; 66.55 mW; IR drop 0.093%; 1458 nets rerouted),0.839,0.000,0.120,0,0,638892,n/a,signoff_09_release_1_5.rst,654d658
signoff_09,sign-off of release 1.5 in the clean run of all six releases (whole run; func worst of corners; 66.56 mW; IR drop 0.093%; 0 cells changed; 30 nets rerouted),0.839,0.000,0.120,0,0,638892,n/a,signoff_09_release_1_5.rst,654d658
compact_01_plan,trial of 1.6 at global placement (plan as reviewed; geometry reads; trial global route),0.212,0.000,-0.588,1 (trial global route),n/a,,64.78,compact_01_trial.rst,f7aa439
compact_01_regions,trials 2 to 5 of 1.6 with a placement region for the Parker unit (worst of the four at placement; trial global route 492 to 18896 edges),-2.643,n/a,-0.628,492 (trial global route),n/a,,64.78,compact_01_trial.rst,working copy of f7aa439
compact_01,trial of record of 1.6 at global placement (165 spare groups; trial global route +0.271 ns),0.212,0.000,-0.588,0 (trial global route),n/a,,64.78,compact_01_trial.rst,650cdd9
compact_02,1.6 routed with spare flip-flops as tree sinks (flow; extracted),0.862,0.000,0.138,0,0,640198,n/a,compact_02_layout.rst,5616455
signoff_10_1_5,sign-off of release 1.5 in the clean run of all seven releases (whole run; no swap; 66.56 mW),0.839,0.000,0.120,0,0,638892,n/a,signoff_10_release_1_6.rst,a82ca39
signoff_10_1_6,sign-off of release 1.6 in the clean run of all seven releases (whole run; FAIL: 67.799 mW over 67.5 and no record row),0.884,0.000,0.113,0,0,640198,n/a,signoff_10_release_1_6.rst,a82ca39
signoff_11,sign-off of release 1.6 alone (whole run with --record at e387911; --release at 0b7dcc5 passed 31 checks; 67.375 mW; IR drop 0.093%),0.907,0.000,0.116,0,0,641844,n/a,signoff_11_release_1_6.rst,e387911
signoff_12,sign-off of releases 1.0 to 1.6 in one clean make signoff (no swap; 7 of 7 SIGNOFF PASS; 7527 s; machine peak 34.32 GiB; 1.6: 67.375 mW; --release passed 31 checks),0.907,0.000,0.116,0,0,641844,n/a,signoff_12_release_1_6.rst,9d3b7ff
compact_03,trace of the ECO hold buffers of 1.6 and 1.3 on the build of Sign-off 12 at 9d3b7ff (1.6: 82 endpoints below 0.11 ns; 1136 buffers on 903 pins; 73 of them below the target),n/a,n/a,0.063,n/a,n/a,n/a,n/a,compact_03_hold_buffers.rst,edbbbb8
power_02,power of 1.6 against 1.5 by cause and hold slack by endpoint class on the build of Sign-off 12 at 9d3b7ff (clock +0.469 mW; combinational +0.374 mW; 1030 of 1136 ECO hold buffers pad pins that met the target; sign-off hold at least +0.038 ns with the flow at 0.11 ns),n/a,n/a,0.116,n/a,n/a,641844,n/a,power_02_compact_causes.rst,9d3b7ff
compact_04,clock tree and routing of release 1.7 from the placement of 1.6 (two runs; register skew 0.231 ns at the clock tree stage; 299 hold buffers; sign-off 66.807 mW and 631466 um2; --record gave SIGNOFF PASS with 30 checks),0.950,0.000,0.064,2 tracks on 2 edges at global route,0,631466,n/a,compact_04_power_recovery.rst,7b00488
signoff_13,sign-off of releases 1.0 to 1.7 in one clean make signoff (no swap; 7 of 8 SIGNOFF PASS with 1.0 to 1.6 DEFs unchanged; 1.7 failed only its record check on rows from an earlier layout; 8064 s; machine peak 35.53 GiB; 1.7: 66.828 mW and 630651 um2; --record then --release at 1b1811c),0.934,0.000,0.072,0,0,630651,n/a,signoff_13_release_1_7.rst,11fc05d
signoff_14,sign-off of releases 1.0 to 1.7 in one clean make signoff (no swap; 8 of 8 SIGNOFF PASS with the DEFs of 1.0 to 1.6 equal to Sign-off 12 and of 1.7 equal to Sign-off 13; 7515 s; machine peak 35.54 GiB; 1.7: 66.828 mW and 630651 um2; --release passed 31 checks at bb963ba),0.934,0.000,0.072,0,0,630651,n/a,signoff_14_one_run_1_7.rst,bb963ba
wide_01,trial of release 1.8 at global placement (leads of 0.80 ns as ideal latencies; 293 spare groups; no overflow; ring reads judged at the clock tree stage +0.589),0.620,0.000,n/a,0 (trial global route),n/a,563518,51.87,wide_01_trial.rst,e3677ac
wide_02,first layout of release 1.8 to GDS and its sign-off (first run 27 passed with frozen power ir record failed; --record at 8caa431 gave SIGNOFF PASS with 30 checks; 74.445 mW; 238 hold buffers),0.583,0.000,0.062,0,0,666132,51.87,wide_02_layout.rst,2ed1295
signoff_15,sign-off of releases 1.0 to 1.8 in one clean make signoff (no swap; 9 of 9 SIGNOFF PASS with the DEFs of 1.0 to 1.7 equal to Sign-off 14 and of 1.8 equal to Wide 02; 5623 s; machine peak 38.69 GiB; 1.8: 74.445 mW and 666132 um2; --release passed 31 checks at 282092e),0.583,0.000,0.062,0,0,666132,51.87,signoff_15_release_1_8.rst,282092e
repair_01,repair of the output handshake and status_busy and scan_en timed in the shift mode; every release laid out again and signed off with --record on the development build (figures of 1.5; 1.3 and 1.4 at 67.98 and 67.99 mW over 67.5; 1.7 at 67.048 mW over 67.0; 1.1 frozen names and 1.7 frozen logic mended),0.940,0.000,0.119,0,n/a,637125,54.35,repair_01_handshake.rst,8d04c35
signoff_16,sign-off of releases 1.0 to 1.8 with the handshake repair in one clean make signoff (no swap; SIGNOFF PASS on 6 and OPEN on lp spare and compact_lp for power; DEFs equal to Repair 01; 13202 s; machine peak 35.20 GiB; figures of 1.5),0.940,0.000,0.119,0,0,637125,54.35,signoff_16_repair.rst,3032df9
repair_02,clock trees of 1.3/1.4 (free registers behind buffers) and 1.7 (tree cells in the grade list) to meet the power goals; --record on the development build (figures of 1.7; 1.3 67.147 mW and 1.4 67.162 mW against 67.5; 1.7 63.272 mW against 67.0),0.823,0.000,0.054,0,n/a,616207,67.08,repair_02_power.rst,354c91e
signoff_17,sign-off of releases 1.0 to 1.8 with the new clock trees of 1.3 1.4 and 1.7 in one clean make signoff (no swap; 9 of 9 SIGNOFF PASS; DEFs equal to Repair 02; 15216 s; machine peak 35.62 GiB; figures of 1.7),0.823,0.000,0.054,0,0,616207,67.08,signoff_17_power.rst,354c91e
