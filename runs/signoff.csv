name,figure,value
dunstable,bench_drive_msps,100
dunstable,cell_area_um2,797389
dunstable,core_area_um2,2.85485e+06
dunstable,die_area_um2,4.69156e+06
dunstable,excepted_endpoints,10754
dunstable,exceptions,17
dunstable,hold_slack_ns,0.002146
dunstable,max_delays_ns,45.39
dunstable,multicycles,-1
dunstable,period_ns,8.695
dunstable,power_mw,66.2974
dunstable,setup_slack_ns,0.007198
dunstable,synth_cells,43587
dunstable,timed_endpoints,30554
dunstable,wire_length_um,2.78441e+06
