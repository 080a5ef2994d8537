name,figure,value
ppf,bench_cycles,68093
ppf,bench_gsamples_per_s,3.3039
ppf,cell_area_um2,29368.2
ppf,core_area_um2,83090
ppf,die_area_um2,85652.1
ppf,excepted_endpoints,284
ppf,exceptions,17
ppf,hold_slack_ns,-0.0202
ppf,max_delays_ns,6
ppf,period_ns,1
ppf,power_mw,141.109
ppf,setup_slack_ns,-0.031217
ppf,synth_cells,139220
ppf,timed_endpoints,195400
ppf,wire_length_um,1.2046e+06
