name,figure,value
ppf,bench_cycles,68093
ppf,bench_gsamples_per_s,3.3039
ppf,cell_area_um2,30438.4
ppf,core_area_um2,83090
ppf,die_area_um2,85652.1
ppf,excepted_endpoints,284
ppf,exceptions,17
ppf,hold_slack_ns,-0.007812
ppf,max_delays_ns,6
ppf,period_ns,1
ppf,power_mw,141.359
ppf,setup_slack_ns,-0.037723
ppf,synth_cells,139220
ppf,timed_endpoints,195376
ppf,wire_length_um,1.21096e+06
