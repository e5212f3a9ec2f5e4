name,figure,value
rpdcch,bench_passthrough_cycles,2
rpdcch,bench_slot_cycles,4601
rpdcch,cell_area_um2,12405.2
rpdcch,core_area_um2,36212.5
rpdcch,die_area_um2,37908.9
rpdcch,excepted_endpoints,316
rpdcch,exceptions,11
rpdcch,hold_slack_ns,0.004327
rpdcch,max_delays_ns,0.889
rpdcch,period_ns,0.889
rpdcch,power_mw,72.5142
rpdcch,setup_slack_ns,0.002998
rpdcch,synth_cells,74878
rpdcch,timed_endpoints,53166
rpdcch,wire_length_um,603707
rpdcch-eco,bench_passthrough_cycles,2
rpdcch-eco,bench_slot_cycles,4601
rpdcch-eco,cell_area_um2,12429.5
rpdcch-eco,core_area_um2,36212.5
rpdcch-eco,die_area_um2,37908.9
rpdcch-eco,excepted_endpoints,316
rpdcch-eco,exceptions,11
rpdcch-eco,hold_slack_ns,0.004327
rpdcch-eco,max_delays_ns,0.889
rpdcch-eco,period_ns,0.889
rpdcch-eco,power_mw,72.5503
rpdcch-eco,setup_slack_ns,0.003294
rpdcch-eco,synth_cells,74857
rpdcch-eco,timed_endpoints,53238
rpdcch-eco,wire_length_um,605346
