name,figure,value
ink_renderer,bench_burst_from_ns,153122
ink_renderer,bench_burst_to_ns,371665
ink_renderer,bench_capsule_cycles,140
ink_renderer,cell_area_um2,1.25406e+06
ink_renderer,core_area_um2,5.50869e+06
ink_renderer,die_area_um2,5.80954e+06
ink_renderer,die_aspect,1.5
ink_renderer,excepted_endpoints,22976
ink_renderer,exceptions,18
ink_renderer,hold_slack_ns,0.052935
ink_renderer,max_delays_ns,78.62
ink_renderer,period_ns,8.62
ink_renderer,power_mw,54.6075
ink_renderer,setup_slack_ns,0.021466
ink_renderer,synth_cells,64950
ink_renderer,timed_endpoints,75411
ink_renderer,wire_length_um,4.66076e+06
