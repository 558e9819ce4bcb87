name,figure,value
gorse_pac,bench_completion_interval_cycles,2
gorse_pac,bench_feedthrough_cycles,2
gorse_pac,bench_grant_interval_cycles,2
gorse_pac,bench_loop_cycles,17
gorse_pac,cell_area_um2,19933.8
gorse_pac,core_area_um2,61724
gorse_pac,die_area_um2,64119
gorse_pac,excepted_endpoints,12464
gorse_pac,exceptions,30
gorse_pac,hold_slack_ns,-0.013517
gorse_pac,max_delays_ns,20.5575
gorse_pac,period_ns,1.205
gorse_pac,power_mw,126.137
gorse_pac,setup_slack_ns,-0.206405
gorse_pac,synth_cells,137155
gorse_pac,timed_endpoints,77693
gorse_pac,wire_length_um,1.2331e+06
