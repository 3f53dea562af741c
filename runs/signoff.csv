name,figure,value
tabby_pwu,bench_cycles,55890
tabby_pwu,bench_samples_per_cycle,3.9677
tabby_pwu,bench_view_cycles,16784
tabby_pwu,bench_workload_end_ns,460732
tabby_pwu,bench_workload_start_ns,47823.1
tabby_pwu,cell_area_um2,585599
tabby_pwu,core_area_um2,2.91157e+06
tabby_pwu,die_area_um2,2.94507e+06
tabby_pwu,excepted_endpoints,0
tabby_pwu,exceptions,2
tabby_pwu,hold_slack_ns,0.066144
tabby_pwu,period_ns,8.333
tabby_pwu,power_mw,72.2316
tabby_pwu,setup_slack_ns,0.998952
tabby_pwu,synth_cells,32058
tabby_pwu,timed_endpoints,17366
tabby_pwu,wire_length_um,1.70199e+06
tabby_pwu_140,bench_cycles,55890
tabby_pwu_140,bench_samples_per_cycle,3.9677
tabby_pwu_140,bench_view_cycles,16784
tabby_pwu_140,bench_workload_end_ns,460732
tabby_pwu_140,bench_workload_start_ns,47823.1
tabby_pwu_140,cell_area_um2,587938
tabby_pwu_140,core_area_um2,2.91157e+06
tabby_pwu_140,die_area_um2,2.94507e+06
tabby_pwu_140,excepted_endpoints,0
tabby_pwu_140,exceptions,2
tabby_pwu_140,hold_slack_ns,0.063749
tabby_pwu_140,period_ns,7.142
tabby_pwu_140,power_mw,83.9439
tabby_pwu_140,setup_slack_ns,0.429381
tabby_pwu_140,synth_cells,32085
tabby_pwu_140,timed_endpoints,17332
tabby_pwu_140,wire_length_um,1.7613e+06
tabby_pwu_compact,bench_cycles,55890
tabby_pwu_compact,bench_samples_per_cycle,3.9677
tabby_pwu_compact,bench_view_cycles,16784
tabby_pwu_compact,bench_workload_end_ns,460732
tabby_pwu_compact,bench_workload_start_ns,47823.1
tabby_pwu_compact,cell_area_um2,641844
tabby_pwu_compact,core_area_um2,2.32778e+06
tabby_pwu_compact,die_area_um2,2.35589e+06
tabby_pwu_compact,excepted_endpoints,0
tabby_pwu_compact,exceptions,2
tabby_pwu_compact,hold_slack_ns,0.115857
tabby_pwu_compact,period_ns,8.333
tabby_pwu_compact,power_mw,67.3747
tabby_pwu_compact,setup_slack_ns,0.907332
tabby_pwu_compact,synth_cells,31688
tabby_pwu_compact,timed_endpoints,17424
tabby_pwu_compact,wire_length_um,1.74603e+06
tabby_pwu_compact_lp,bench_cycles,55890
tabby_pwu_compact_lp,bench_samples_per_cycle,3.9677
tabby_pwu_compact_lp,bench_view_cycles,16784
tabby_pwu_compact_lp,bench_workload_end_ns,460732
tabby_pwu_compact_lp,bench_workload_start_ns,47823.1
tabby_pwu_compact_lp,cell_area_um2,630651
tabby_pwu_compact_lp,core_area_um2,2.32778e+06
tabby_pwu_compact_lp,die_area_um2,2.35589e+06
tabby_pwu_compact_lp,excepted_endpoints,0
tabby_pwu_compact_lp,exceptions,2
tabby_pwu_compact_lp,hold_slack_ns,0.072463
tabby_pwu_compact_lp,period_ns,8.333
tabby_pwu_compact_lp,power_mw,66.8276
tabby_pwu_compact_lp,setup_slack_ns,0.934119
tabby_pwu_compact_lp,synth_cells,31688
tabby_pwu_compact_lp,timed_endpoints,17424
tabby_pwu_compact_lp,wire_length_um,1.70025e+06
tabby_pwu_eco,bench_cycles,55890
tabby_pwu_eco,bench_samples_per_cycle,3.9677
tabby_pwu_eco,bench_view_cycles,16784
tabby_pwu_eco,bench_workload_end_ns,460732
tabby_pwu_eco,bench_workload_start_ns,47823.1
tabby_pwu_eco,cell_area_um2,585019
tabby_pwu_eco,core_area_um2,2.91157e+06
tabby_pwu_eco,die_area_um2,2.94507e+06
tabby_pwu_eco,excepted_endpoints,0
tabby_pwu_eco,exceptions,2
tabby_pwu_eco,hold_slack_ns,0.066144
tabby_pwu_eco,period_ns,8.333
tabby_pwu_eco,power_mw,72.1834
tabby_pwu_eco,setup_slack_ns,0.998951
tabby_pwu_eco,synth_cells,32000
tabby_pwu_eco,timed_endpoints,17334
tabby_pwu_eco,wire_length_um,1.70151e+06
tabby_pwu_fix,bench_cycles,55890
tabby_pwu_fix,bench_samples_per_cycle,3.9677
tabby_pwu_fix,bench_view_cycles,16784
tabby_pwu_fix,bench_workload_end_ns,460732
tabby_pwu_fix,bench_workload_start_ns,47823.1
tabby_pwu_fix,cell_area_um2,638892
tabby_pwu_fix,core_area_um2,2.91157e+06
tabby_pwu_fix,die_area_um2,2.94507e+06
tabby_pwu_fix,excepted_endpoints,0
tabby_pwu_fix,exceptions,2
tabby_pwu_fix,hold_slack_ns,0.119934
tabby_pwu_fix,period_ns,8.333
tabby_pwu_fix,power_mw,66.5589
tabby_pwu_fix,setup_slack_ns,0.83935
tabby_pwu_fix,synth_cells,31688
tabby_pwu_fix,timed_endpoints,17398
tabby_pwu_fix,wire_length_um,1.67287e+06
tabby_pwu_lp,bench_cycles,55890
tabby_pwu_lp,bench_samples_per_cycle,3.9677
tabby_pwu_lp,bench_view_cycles,16784
tabby_pwu_lp,bench_workload_end_ns,460732
tabby_pwu_lp,bench_workload_start_ns,47823.1
tabby_pwu_lp,cell_area_um2,593430
tabby_pwu_lp,core_area_um2,2.91157e+06
tabby_pwu_lp,die_area_um2,2.94507e+06
tabby_pwu_lp,excepted_endpoints,0
tabby_pwu_lp,exceptions,2
tabby_pwu_lp,hold_slack_ns,0.119529
tabby_pwu_lp,period_ns,8.333
tabby_pwu_lp,power_mw,66.5379
tabby_pwu_lp,setup_slack_ns,0.837337
tabby_pwu_lp,synth_cells,31328
tabby_pwu_lp,timed_endpoints,17394
tabby_pwu_lp,wire_length_um,1.64333e+06
tabby_pwu_spare,bench_cycles,55890
tabby_pwu_spare,bench_samples_per_cycle,3.9677
tabby_pwu_spare,bench_view_cycles,16784
tabby_pwu_spare,bench_workload_end_ns,460732
tabby_pwu_spare,bench_workload_start_ns,47823.1
tabby_pwu_spare,cell_area_um2,638892
tabby_pwu_spare,core_area_um2,2.91157e+06
tabby_pwu_spare,die_area_um2,2.94507e+06
tabby_pwu_spare,excepted_endpoints,0
tabby_pwu_spare,exceptions,2
tabby_pwu_spare,hold_slack_ns,0.119934
tabby_pwu_spare,period_ns,8.333
tabby_pwu_spare,power_mw,66.5524
tabby_pwu_spare,setup_slack_ns,0.83935
tabby_pwu_spare,synth_cells,31328
tabby_pwu_spare,timed_endpoints,17394
tabby_pwu_spare,wire_length_um,1.67203e+06
tabby_pwu_wide,bench_cycles,111649
tabby_pwu_wide,bench_samples_per_cycle,3.9684
tabby_pwu_wide,bench_view_cycles,33552
tabby_pwu_wide,bench_workload_end_ns,925371
tabby_pwu_wide,bench_workload_start_ns,99679.3
tabby_pwu_wide,cell_area_um2,666132
tabby_pwu_wide,core_area_um2,3.97449e+06
tabby_pwu_wide,die_area_um2,4.01361e+06
tabby_pwu_wide,die_aspect,4
tabby_pwu_wide,excepted_endpoints,0
tabby_pwu_wide,exceptions,2
tabby_pwu_wide,hold_slack_ns,0.061821
tabby_pwu_wide,period_ns,8.333
tabby_pwu_wide,power_mw,74.4446
tabby_pwu_wide,setup_slack_ns,0.583354
tabby_pwu_wide,synth_cells,31747
tabby_pwu_wide,timed_endpoints,17442
tabby_pwu_wide,wire_length_um,1.81976e+06
