name,figure,value
ppf,bench_cycles,68093
ppf,bench_gsamples_per_s,3.3039
ppf,cell_area_um2,30325.2
ppf,core_area_um2,83090
ppf,die_area_um2,85652.1
ppf,excepted_endpoints,284
ppf,exceptions,17
ppf,hold_slack_ns,0.001052
ppf,max_delays_ns,6
ppf,period_ns,1
ppf,power_mw,137.863
ppf,setup_slack_ns,0.003429
ppf,synth_cells,138297
ppf,timed_endpoints,194656
ppf,wire_length_um,1.19034e+06
