name,figure,value
cfpd,bench_cycles_per_pixel,811.9
cfpd,bench_cycles_per_pixel_k1,811.6
cfpd,bench_cycles_per_pixel_k3,1050.3
cfpd,cell_area_um2,696235
cfpd,core_area_um2,7.30892e+06
cfpd,core_aspect,1.49832
cfpd,die_area_um2,7.42607e+06
cfpd,excepted_endpoints,5206
cfpd,exceptions,20
cfpd,hold_slack_ns,0.113261
cfpd,max_delays_ns,186.385
cfpd,period_ns,12.195
cfpd,power_mw,110.881
cfpd,setup_slack_ns,1.97076
cfpd,synth_cells,42977
cfpd,timed_endpoints,56783
cfpd,wire_length_um,3.26476e+06
