name,figure,value
rpdcch,bench_passthrough_cycles,2
rpdcch,bench_slot_cycles,4601
rpdcch,cell_area_um2,12396.4
rpdcch,core_area_um2,36212.5
rpdcch,die_area_um2,37908.9
rpdcch,excepted_endpoints,316
rpdcch,exceptions,11
rpdcch,hold_slack_ns,0.005411
rpdcch,max_delays_ns,0.889
rpdcch,period_ns,0.889
rpdcch,power_mw,72.3561
rpdcch,setup_slack_ns,0.002828
rpdcch,synth_cells,74878
rpdcch,timed_endpoints,53166
rpdcch,wire_length_um,603885
