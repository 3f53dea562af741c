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
