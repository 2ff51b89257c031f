name,figure,value
dunstable,bench_drive_msps,100
dunstable,bench_light_spread_duty45_ns,10.6
dunstable,bench_light_spread_ns,9.6
dunstable,cell_area_um2,790476
dunstable,core_area_um2,2.85485e+06
dunstable,die_area_um2,4.69156e+06
dunstable,excepted_endpoints,10934
dunstable,exceptions,17
dunstable,hold_slack_ns,0.000684
dunstable,max_delays_ns,45.39
dunstable,multicycles,-1
dunstable,period_ns,8.695
dunstable,power_mw,60.0026
dunstable,setup_slack_ns,0.000635
dunstable,synth_cells,43260
dunstable,timed_endpoints,30984
dunstable,wire_length_um,2.72724e+06
dunstable_eco1,bench_drive_msps,100
dunstable_eco1,bench_light_spread_duty45_ns,10.6
dunstable_eco1,bench_light_spread_ns,9.6
dunstable_eco1,cell_area_um2,807187
dunstable_eco1,core_area_um2,2.85485e+06
dunstable_eco1,die_area_um2,4.69156e+06
dunstable_eco1,excepted_endpoints,10880
dunstable_eco1,exceptions,19
dunstable_eco1,hold_slack_ns,0.002145
dunstable_eco1,max_delays_ns,45.39
dunstable_eco1,multicycles,-1
dunstable_eco1,period_ns,8.695
dunstable_eco1,power_mw,66.8844
dunstable_eco1,setup_slack_ns,0.007198
dunstable_eco1,synth_cells,42912
dunstable_eco1,timed_endpoints,30897
dunstable_eco1,wire_length_um,2.94254e+06
dunstable_eco2,bench_drive_msps,100
dunstable_eco2,bench_light_spread_duty45_ns,10.6
dunstable_eco2,bench_light_spread_ns,9.6
dunstable_eco2,cell_area_um2,808791
dunstable_eco2,core_area_um2,2.85485e+06
dunstable_eco2,die_area_um2,4.69156e+06
dunstable_eco2,excepted_endpoints,10880
dunstable_eco2,exceptions,19
dunstable_eco2,hold_slack_ns,0.002144
dunstable_eco2,max_delays_ns,45.39
dunstable_eco2,multicycles,-1
dunstable_eco2,period_ns,8.695
dunstable_eco2,power_mw,66.8886
dunstable_eco2,setup_slack_ns,0.007198
dunstable_eco2,synth_cells,43809
dunstable_eco2,timed_endpoints,30897
dunstable_eco2,wire_length_um,2.94741e+06
