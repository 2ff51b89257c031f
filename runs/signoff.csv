name,figure,value
dunstable,bench_drive_msps,100
dunstable,cell_area_um2,801916
dunstable,core_area_um2,2.74095e+06
dunstable,die_area_um2,4.69156e+06
dunstable,excepted_endpoints,10756
dunstable,exceptions,16
dunstable,hold_slack_ns,-0.800876
dunstable,max_delays_ns,45.39
dunstable,multicycles,-1
dunstable,period_ns,8.695
dunstable,power_mw,66.1747
dunstable,setup_slack_ns,-0.693898
dunstable,synth_cells,42670
dunstable,timed_endpoints,30513
dunstable,wire_length_um,2.81002e+06
