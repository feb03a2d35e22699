name,figure,value
bira_engine,bench_abort_cycles,0
bira_engine,bench_analysis_cycles,336
bira_engine,bench_fail_records_per_cycle,4
bira_engine,cell_area_um2,882198
bira_engine,core_area_um2,1.88168e+06
bira_engine,die_area_um2,1.9196e+06
bira_engine,excepted_endpoints,0
bira_engine,exceptions,2
bira_engine,hold_slack_ns,0.130286
bira_engine,period_ns,8
bira_engine,power_mw,10.5106
bira_engine,setup_slack_ns,0.385384
bira_engine,synth_cells,31386
bira_engine,timed_endpoints,46414
bira_engine,wire_length_um,2.45719e+06
bira_top,bench_abort_cycles,0
bira_top,bench_analysis_cycles,336
bira_top,bench_fail_records_per_cycle,4
bira_top,cell_area_um2,158660
bira_top,core_area_um2,1.14917e+07
bira_top,die_area_um2,1.16397e+07
bira_top,excepted_endpoints,0
bira_top,exceptions,4
bira_top,hold_slack_ns,0.142934
bira_top,period_ns,8
bira_top,power_mw,47.4841
bira_top,setup_slack_ns,0.280047
bira_top,synth_cells,5128
bira_top,timed_endpoints,7080
bira_top,wire_length_um,966213
bira_top_eco,bench_abort_cycles,0
bira_top_eco,bench_analysis_cycles,336
bira_top_eco,bench_fail_records_per_cycle,4
bira_top_eco,cell_area_um2,157031
bira_top_eco,core_area_um2,1.14917e+07
bira_top_eco,die_area_um2,1.16397e+07
bira_top_eco,excepted_endpoints,0
bira_top_eco,exceptions,4
bira_top_eco,hold_slack_ns,0.142738
bira_top_eco,period_ns,8.51
bira_top_eco,power_mw,61.8677
bira_top_eco,setup_slack_ns,0.699165
bira_top_eco,synth_cells,5132
bira_top_eco,timed_endpoints,7136
bira_top_eco,wire_length_um,996413
