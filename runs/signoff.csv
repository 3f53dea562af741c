name,figure,value
tabby_pwu,bench_cycles,55890
tabby_pwu,bench_samples_per_cycle,3.9677
tabby_pwu,bench_view_cycles,16784
tabby_pwu,bench_workload_end_ns,460732
tabby_pwu,bench_workload_start_ns,47823.1
tabby_pwu,cell_area_um2,586842
tabby_pwu,core_area_um2,2.91157e+06
tabby_pwu,die_area_um2,2.94507e+06
tabby_pwu,excepted_endpoints,0
tabby_pwu,exceptions,1
tabby_pwu,hold_slack_ns,0.037893
tabby_pwu,period_ns,8.333
tabby_pwu,power_mw,72.2819
tabby_pwu,setup_slack_ns,0.985129
tabby_pwu,synth_cells,32383
tabby_pwu,timed_endpoints,21465
tabby_pwu,wire_length_um,1.68267e+06
tabby_pwu_140,bench_cycles,55890
tabby_pwu_140,bench_samples_per_cycle,3.9677
tabby_pwu_140,bench_view_cycles,16784
tabby_pwu_140,bench_workload_end_ns,460732
tabby_pwu_140,bench_workload_start_ns,47823.1
tabby_pwu_140,cell_area_um2,591587
tabby_pwu_140,core_area_um2,2.91157e+06
tabby_pwu_140,die_area_um2,2.94507e+06
tabby_pwu_140,excepted_endpoints,0
tabby_pwu_140,exceptions,1
tabby_pwu_140,hold_slack_ns,0.042048
tabby_pwu_140,period_ns,7.142
tabby_pwu_140,power_mw,84.2718
tabby_pwu_140,setup_slack_ns,0.255691
tabby_pwu_140,synth_cells,32273
tabby_pwu_140,timed_endpoints,21437
tabby_pwu_140,wire_length_um,1.76214e+06
tabby_pwu_compact,bench_cycles,55890
tabby_pwu_compact,bench_samples_per_cycle,3.9677
tabby_pwu_compact,bench_view_cycles,16784
tabby_pwu_compact,bench_workload_end_ns,460732
tabby_pwu_compact,bench_workload_start_ns,47823.1
tabby_pwu_compact,cell_area_um2,639217
tabby_pwu_compact,core_area_um2,2.32778e+06
tabby_pwu_compact,die_area_um2,2.35589e+06
tabby_pwu_compact,excepted_endpoints,0
tabby_pwu_compact,exceptions,1
tabby_pwu_compact,hold_slack_ns,0.106082
tabby_pwu_compact,period_ns,8.333
tabby_pwu_compact,power_mw,67.4417
tabby_pwu_compact,setup_slack_ns,0.757471
tabby_pwu_compact,synth_cells,31307
tabby_pwu_compact,timed_endpoints,21549
tabby_pwu_compact,wire_length_um,1.71535e+06
tabby_pwu_compact_lp,bench_cycles,55890
tabby_pwu_compact_lp,bench_samples_per_cycle,3.9677
tabby_pwu_compact_lp,bench_view_cycles,16784
tabby_pwu_compact_lp,bench_workload_end_ns,460732
tabby_pwu_compact_lp,bench_workload_start_ns,47823.1
tabby_pwu_compact_lp,cell_area_um2,616207
tabby_pwu_compact_lp,core_area_um2,2.32778e+06
tabby_pwu_compact_lp,die_area_um2,2.35589e+06
tabby_pwu_compact_lp,excepted_endpoints,0
tabby_pwu_compact_lp,exceptions,1
tabby_pwu_compact_lp,hold_slack_ns,0.054243
tabby_pwu_compact_lp,period_ns,8.333
tabby_pwu_compact_lp,power_mw,63.2722
tabby_pwu_compact_lp,setup_slack_ns,0.822977
tabby_pwu_compact_lp,synth_cells,31307
tabby_pwu_compact_lp,timed_endpoints,21549
tabby_pwu_compact_lp,wire_length_um,1.70321e+06
tabby_pwu_eco,bench_cycles,55890
tabby_pwu_eco,bench_samples_per_cycle,3.9677
tabby_pwu_eco,bench_view_cycles,16784
tabby_pwu_eco,bench_workload_end_ns,460732
tabby_pwu_eco,bench_workload_start_ns,47823.1
tabby_pwu_eco,cell_area_um2,586262
tabby_pwu_eco,core_area_um2,2.91157e+06
tabby_pwu_eco,die_area_um2,2.94507e+06
tabby_pwu_eco,excepted_endpoints,0
tabby_pwu_eco,exceptions,1
tabby_pwu_eco,hold_slack_ns,0.037893
tabby_pwu_eco,period_ns,8.333
tabby_pwu_eco,power_mw,72.2331
tabby_pwu_eco,setup_slack_ns,0.976305
tabby_pwu_eco,synth_cells,32160
tabby_pwu_eco,timed_endpoints,21425
tabby_pwu_eco,wire_length_um,1.68173e+06
tabby_pwu_fix,bench_cycles,55890
tabby_pwu_fix,bench_samples_per_cycle,3.9677
tabby_pwu_fix,bench_view_cycles,16784
tabby_pwu_fix,bench_workload_end_ns,460732
tabby_pwu_fix,bench_workload_start_ns,47823.1
tabby_pwu_fix,cell_area_um2,637125
tabby_pwu_fix,core_area_um2,2.91157e+06
tabby_pwu_fix,die_area_um2,2.94507e+06
tabby_pwu_fix,excepted_endpoints,0
tabby_pwu_fix,exceptions,1
tabby_pwu_fix,hold_slack_ns,0.119279
tabby_pwu_fix,period_ns,8.333
tabby_pwu_fix,power_mw,66.5971
tabby_pwu_fix,setup_slack_ns,0.940321
tabby_pwu_fix,synth_cells,31307
tabby_pwu_fix,timed_endpoints,21504
tabby_pwu_fix,wire_length_um,1.68701e+06
tabby_pwu_lp,bench_cycles,55890
tabby_pwu_lp,bench_samples_per_cycle,3.9677
tabby_pwu_lp,bench_view_cycles,16784
tabby_pwu_lp,bench_workload_end_ns,460732
tabby_pwu_lp,bench_workload_start_ns,47823.1
tabby_pwu_lp,cell_area_um2,600594
tabby_pwu_lp,core_area_um2,2.91157e+06
tabby_pwu_lp,die_area_um2,2.94507e+06
tabby_pwu_lp,excepted_endpoints,0
tabby_pwu_lp,exceptions,1
tabby_pwu_lp,hold_slack_ns,0.107273
tabby_pwu_lp,period_ns,8.333
tabby_pwu_lp,power_mw,67.1467
tabby_pwu_lp,setup_slack_ns,0.810406
tabby_pwu_lp,synth_cells,31619
tabby_pwu_lp,timed_endpoints,21505
tabby_pwu_lp,wire_length_um,1.67141e+06
tabby_pwu_spare,bench_cycles,55890
tabby_pwu_spare,bench_samples_per_cycle,3.9677
tabby_pwu_spare,bench_view_cycles,16784
tabby_pwu_spare,bench_workload_end_ns,460732
tabby_pwu_spare,bench_workload_start_ns,47823.1
tabby_pwu_spare,cell_area_um2,641875
tabby_pwu_spare,core_area_um2,2.91157e+06
tabby_pwu_spare,die_area_um2,2.94507e+06
tabby_pwu_spare,excepted_endpoints,0
tabby_pwu_spare,exceptions,1
tabby_pwu_spare,hold_slack_ns,0.107247
tabby_pwu_spare,period_ns,8.333
tabby_pwu_spare,power_mw,67.1619
tabby_pwu_spare,setup_slack_ns,0.810432
tabby_pwu_spare,synth_cells,31619
tabby_pwu_spare,timed_endpoints,21505
tabby_pwu_spare,wire_length_um,1.69803e+06
tabby_pwu_wide,bench_cycles,111649
tabby_pwu_wide,bench_samples_per_cycle,3.9684
tabby_pwu_wide,bench_view_cycles,33552
tabby_pwu_wide,bench_workload_end_ns,925371
tabby_pwu_wide,bench_workload_start_ns,99679.3
tabby_pwu_wide,cell_area_um2,659908
tabby_pwu_wide,core_area_um2,3.97449e+06
tabby_pwu_wide,die_area_um2,4.01361e+06
tabby_pwu_wide,die_aspect,4
tabby_pwu_wide,excepted_endpoints,0
tabby_pwu_wide,exceptions,1
tabby_pwu_wide,hold_slack_ns,0.069886
tabby_pwu_wide,period_ns,8.333
tabby_pwu_wide,power_mw,73.7287
tabby_pwu_wide,setup_slack_ns,0.563581
tabby_pwu_wide,synth_cells,31626
tabby_pwu_wide,timed_endpoints,21567
tabby_pwu_wide,wire_length_um,1.81668e+06
