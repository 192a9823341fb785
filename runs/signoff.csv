name,figure,value
canceller_slice,bench_cycles_per_sample,36
canceller_slice,cell_area_um2,6910.91
canceller_slice,core_area_um2,13316.6
canceller_slice,die_area_um2,13832.6
canceller_slice,excepted_endpoints,0
canceller_slice,exceptions,1
canceller_slice,hold_slack_ns,0.007135
canceller_slice,period_ns,0.90422
canceller_slice,power_mw,51.9214
canceller_slice,setup_slack_ns,0.000866
canceller_slice,synth_cells,46579
canceller_slice,timed_endpoints,23648
canceller_slice,wire_length_um,207361
duskwing,bench_cycles_per_sample,36
duskwing,cell_area_um2,2762.98
duskwing,core_area_um2,75796.9
duskwing,die_area_um2,76052.1
duskwing,excepted_endpoints,1180
duskwing,exceptions,9
duskwing,hold_slack_ns,0.003019
duskwing,max_delays_ns,2.71266
duskwing,period_ns,0.90422
duskwing,power_mw,222.355
duskwing,setup_slack_ns,0.041903
duskwing,synth_cells,15186
duskwing,timed_endpoints,17283
duskwing,wire_length_um,270414
duskwing_eco1,bench_cycles_per_sample,36
duskwing_eco1,cell_area_um2,2886.17
duskwing_eco1,core_area_um2,75796.9
duskwing_eco1,die_area_um2,76052.1
duskwing_eco1,excepted_endpoints,1196
duskwing_eco1,exceptions,10
duskwing_eco1,hold_slack_ns,0.004775
duskwing_eco1,max_delays_ns,2.71266
duskwing_eco1,period_ns,0.90422
duskwing_eco1,power_mw,235.969
duskwing_eco1,setup_slack_ns,0.016197
duskwing_eco1,synth_cells,14942
duskwing_eco1,timed_endpoints,14433
duskwing_eco1,wire_length_um,297858
reference_path,bench_cycles_per_sample,36
reference_path,cell_area_um2,1360.01
reference_path,core_area_um2,2750.84
reference_path,die_area_um2,3109.16
reference_path,excepted_endpoints,0
reference_path,exceptions,1
reference_path,hold_slack_ns,0.007723
reference_path,period_ns,0.90422
reference_path,power_mw,6.50986
reference_path,setup_slack_ns,0.0074
reference_path,synth_cells,10688
reference_path,timed_endpoints,4053
reference_path,wire_length_um,38359
