name,figure,value
gorse_pac,bench_completion_interval_cycles,2
gorse_pac,bench_feedthrough_cycles,2
gorse_pac,bench_grant_interval_cycles,2
gorse_pac,bench_loop_cycles,17
gorse_pac,cell_area_um2,19918.9
gorse_pac,core_area_um2,61724
gorse_pac,die_area_um2,64118.3
gorse_pac,excepted_endpoints,12480
gorse_pac,exceptions,30
gorse_pac,hold_slack_ns,-0.009972
gorse_pac,max_delays_ns,20.5575
gorse_pac,period_ns,1.205
gorse_pac,power_mw,126.276
gorse_pac,setup_slack_ns,-0.15054
gorse_pac,synth_cells,137232
gorse_pac,timed_endpoints,77689
gorse_pac,wire_length_um,1.26501e+06
