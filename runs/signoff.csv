name,figure,value
ppf,bench_cycles,68093
ppf,bench_gsamples_per_s,3.3041
ppf,cell_area_um2,28715.5
ppf,core_area_um2,83090
ppf,die_area_um2,85652.1
ppf,excepted_endpoints,284
ppf,exceptions,17
ppf,hold_slack_ns,-0.209077
ppf,max_delays_ns,6
ppf,period_ns,1
ppf,power_mw,136.891
ppf,setup_slack_ns,-0.387272
ppf,synth_cells,134633
ppf,timed_endpoints,180938
ppf,wire_length_um,1.17192e+06
