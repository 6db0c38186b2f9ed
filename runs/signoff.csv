name,figure,value
cfpd,bench_cycles_per_pixel,811.9
cfpd,bench_cycles_per_pixel_k1,811.6
cfpd,bench_cycles_per_pixel_k3,1050.3
cfpd,cell_area_um2,654498
cfpd,core_area_um2,7.30892e+06
cfpd,core_aspect,1.49832
cfpd,die_area_um2,7.42607e+06
cfpd,die_aspect,1.49277
cfpd,excepted_endpoints,5198
cfpd,exceptions,20
cfpd,hold_slack_ns,0.097175
cfpd,max_delays_ns,186.385
cfpd,period_ns,12.195
cfpd,power_mw,108.131
cfpd,setup_slack_ns,0.999938
cfpd,synth_cells,42977
cfpd,timed_endpoints,56779
cfpd,wire_length_um,3.11514e+06
cfpd_eco,bench_cycles_per_pixel,811.9
cfpd_eco,bench_cycles_per_pixel_k1,811.6
cfpd_eco,bench_cycles_per_pixel_k3,1050.3
cfpd_eco,cell_area_um2,654748
cfpd_eco,core_area_um2,7.30892e+06
cfpd_eco,core_aspect,1.49832
cfpd_eco,die_area_um2,7.42607e+06
cfpd_eco,die_aspect,1.49277
cfpd_eco,eco_changed_cells,50
cfpd_eco,excepted_endpoints,5198
cfpd_eco,exceptions,20
cfpd_eco,hold_slack_ns,0.097175
cfpd_eco,max_delays_ns,186.385
cfpd_eco,period_ns,12.195
cfpd_eco,power_mw,108.131
cfpd_eco,setup_slack_ns,0.999938
cfpd_eco,synth_cells,42977
cfpd_eco,timed_endpoints,56779
cfpd_eco,wire_length_um,3.12553e+06
cfpd_eco_hs,bench_cycles_per_pixel,811.9
cfpd_eco_hs,bench_cycles_per_pixel_k1,811.6
cfpd_eco_hs,bench_cycles_per_pixel_k3,1050.3
cfpd_eco_hs,bench_idle_from_ns,878
cfpd_eco_hs,bench_idle_to_ns,407623
cfpd_eco_hs,bench_sustained_from_ns,442605
cfpd_eco_hs,bench_sustained_to_ns,629335
cfpd_eco_hs,cell_area_um2,670477
cfpd_eco_hs,core_area_um2,7.30892e+06
cfpd_eco_hs,core_aspect,1.49832
cfpd_eco_hs,die_area_um2,7.42607e+06
cfpd_eco_hs,die_aspect,1.49277
cfpd_eco_hs,eco_changed_cells,48
cfpd_eco_hs,excepted_endpoints,5172
cfpd_eco_hs,exceptions,20
cfpd_eco_hs,hold_slack_ns,0.108825
cfpd_eco_hs,max_delays_ns,129.8
cfpd_eco_hs,period_ns,10
cfpd_eco_hs,power_mw,116.065
cfpd_eco_hs,setup_slack_ns,0.243125
cfpd_eco_hs,synth_cells,46853
cfpd_eco_hs,timed_endpoints,56893
cfpd_eco_hs,wire_length_um,3.19702e+06
cfpd_eco_hs_idle,power_mw,58.8348
cfpd_eco_lags,bench_cycles_per_pixel,811.9
cfpd_eco_lags,bench_cycles_per_pixel_k1,811.6
cfpd_eco_lags,bench_cycles_per_pixel_k3,1050.3
cfpd_eco_lags,bench_idle_from_ns,878
cfpd_eco_lags,bench_idle_to_ns,407623
cfpd_eco_lags,bench_sustained_from_ns,448465
cfpd_eco_lags,bench_sustained_to_ns,676201
cfpd_eco_lags,cell_area_um2,655256
cfpd_eco_lags,core_area_um2,7.30892e+06
cfpd_eco_lags,core_aspect,1.49832
cfpd_eco_lags,die_area_um2,7.42607e+06
cfpd_eco_lags,die_aspect,1.49277
cfpd_eco_lags,eco_changed_cells,62
cfpd_eco_lags,excepted_endpoints,5204
cfpd_eco_lags,exceptions,20
cfpd_eco_lags,hold_slack_ns,0.097705
cfpd_eco_lags,max_delays_ns,186.385
cfpd_eco_lags,period_ns,12.195
cfpd_eco_lags,power_mw,127.633
cfpd_eco_lags,setup_slack_ns,0.992239
cfpd_eco_lags,synth_cells,42862
cfpd_eco_lags,timed_endpoints,56797
cfpd_eco_lags,wire_length_um,3.14761e+06
cfpd_eco_lags_idle,power_mw,96.946
cfpd_eco_lp,bench_cycles_per_pixel,811.9
cfpd_eco_lp,bench_cycles_per_pixel_k1,811.6
cfpd_eco_lp,bench_cycles_per_pixel_k3,1050.3
cfpd_eco_lp,bench_idle_from_ns,878
cfpd_eco_lp,bench_idle_to_ns,407623
cfpd_eco_lp,bench_sustained_from_ns,448465
cfpd_eco_lp,bench_sustained_to_ns,676201
cfpd_eco_lp,cell_area_um2,654005
cfpd_eco_lp,core_area_um2,7.30892e+06
cfpd_eco_lp,core_aspect,1.49832
cfpd_eco_lp,die_area_um2,7.42607e+06
cfpd_eco_lp,die_aspect,1.49277
cfpd_eco_lp,eco_changed_cells,48
cfpd_eco_lp,excepted_endpoints,5176
cfpd_eco_lp,exceptions,20
cfpd_eco_lp,hold_slack_ns,0.09815
cfpd_eco_lp,max_delays_ns,186.385
cfpd_eco_lp,period_ns,12.195
cfpd_eco_lp,power_mw,103.684
cfpd_eco_lp,setup_slack_ns,0.590784
cfpd_eco_lp,synth_cells,42703
cfpd_eco_lp,timed_endpoints,56895
cfpd_eco_lp,wire_length_um,3.10605e+06
cfpd_eco_lp_idle,power_mw,57.5972
cfpd_hs,bench_cycles_per_pixel,811.9
cfpd_hs,bench_cycles_per_pixel_k1,811.6
cfpd_hs,bench_cycles_per_pixel_k3,1050.3
cfpd_hs,bench_idle_from_ns,878
cfpd_hs,bench_idle_to_ns,407623
cfpd_hs,bench_sustained_from_ns,442605
cfpd_hs,bench_sustained_to_ns,629335
cfpd_hs,cell_area_um2,670237
cfpd_hs,core_area_um2,7.30892e+06
cfpd_hs,core_aspect,1.49832
cfpd_hs,die_area_um2,7.42607e+06
cfpd_hs,die_aspect,1.49277
cfpd_hs,excepted_endpoints,5172
cfpd_hs,exceptions,20
cfpd_hs,hold_slack_ns,0.108825
cfpd_hs,max_delays_ns,129.8
cfpd_hs,period_ns,10
cfpd_hs,power_mw,116.065
cfpd_hs,setup_slack_ns,0.243125
cfpd_hs,synth_cells,46853
cfpd_hs,timed_endpoints,56893
cfpd_hs,wire_length_um,3.18667e+06
cfpd_hs_idle,bench_cycles_per_pixel,811.9
cfpd_hs_idle,bench_cycles_per_pixel_k1,811.6
cfpd_hs_idle,bench_cycles_per_pixel_k3,1050.3
cfpd_hs_idle,bench_idle_from_ns,878
cfpd_hs_idle,bench_idle_to_ns,407623
cfpd_hs_idle,bench_sustained_from_ns,442605
cfpd_hs_idle,bench_sustained_to_ns,629335
cfpd_hs_idle,cell_area_um2,670237
cfpd_hs_idle,core_area_um2,7.30892e+06
cfpd_hs_idle,core_aspect,1.49832
cfpd_hs_idle,die_area_um2,7.42607e+06
cfpd_hs_idle,die_aspect,1.49277
cfpd_hs_idle,excepted_endpoints,5172
cfpd_hs_idle,exceptions,20
cfpd_hs_idle,hold_slack_ns,0.108825
cfpd_hs_idle,max_delays_ns,129.8
cfpd_hs_idle,period_ns,10
cfpd_hs_idle,power_mw,58.8344
cfpd_hs_idle,setup_slack_ns,0.243125
cfpd_hs_idle,synth_cells,46853
cfpd_hs_idle,timed_endpoints,56893
cfpd_hs_idle,wire_length_um,3.18667e+06
cfpd_lags,bench_cycles_per_pixel,811.9
cfpd_lags,bench_cycles_per_pixel_k1,811.6
cfpd_lags,bench_cycles_per_pixel_k3,1050.3
cfpd_lags,bench_idle_from_ns,878
cfpd_lags,bench_idle_to_ns,407623
cfpd_lags,bench_sustained_from_ns,448465
cfpd_lags,bench_sustained_to_ns,676201
cfpd_lags,cell_area_um2,655006
cfpd_lags,core_area_um2,7.30892e+06
cfpd_lags,core_aspect,1.49832
cfpd_lags,die_area_um2,7.42607e+06
cfpd_lags,die_aspect,1.49277
cfpd_lags,eco_changed_cells,62
cfpd_lags,excepted_endpoints,5204
cfpd_lags,exceptions,20
cfpd_lags,hold_slack_ns,0.097705
cfpd_lags,max_delays_ns,186.385
cfpd_lags,period_ns,12.195
cfpd_lags,power_mw,127.632
cfpd_lags,setup_slack_ns,0.992239
cfpd_lags,synth_cells,42862
cfpd_lags,timed_endpoints,56797
cfpd_lags,wire_length_um,3.13722e+06
cfpd_lags_idle,power_mw,96.946
cfpd_lp,bench_cycles_per_pixel,811.9
cfpd_lp,bench_cycles_per_pixel_k1,811.6
cfpd_lp,bench_cycles_per_pixel_k3,1050.3
cfpd_lp,bench_idle_from_ns,878
cfpd_lp,bench_idle_to_ns,407623
cfpd_lp,bench_sustained_from_ns,448465
cfpd_lp,bench_sustained_to_ns,676201
cfpd_lp,cell_area_um2,653760
cfpd_lp,core_area_um2,7.30892e+06
cfpd_lp,core_aspect,1.49832
cfpd_lp,die_area_um2,7.42607e+06
cfpd_lp,die_aspect,1.49277
cfpd_lp,excepted_endpoints,5176
cfpd_lp,exceptions,20
cfpd_lp,hold_slack_ns,0.09815
cfpd_lp,max_delays_ns,186.385
cfpd_lp,period_ns,12.195
cfpd_lp,power_mw,103.684
cfpd_lp,setup_slack_ns,0.590784
cfpd_lp,synth_cells,42703
cfpd_lp,timed_endpoints,56895
cfpd_lp,wire_length_um,3.09567e+06
cfpd_lp_idle,bench_cycles_per_pixel,811.9
cfpd_lp_idle,bench_cycles_per_pixel_k1,811.6
cfpd_lp_idle,bench_cycles_per_pixel_k3,1050.3
cfpd_lp_idle,bench_idle_from_ns,878
cfpd_lp_idle,bench_idle_to_ns,407623
cfpd_lp_idle,bench_sustained_from_ns,448465
cfpd_lp_idle,bench_sustained_to_ns,676201
cfpd_lp_idle,cell_area_um2,653760
cfpd_lp_idle,core_area_um2,7.30892e+06
cfpd_lp_idle,core_aspect,1.49832
cfpd_lp_idle,die_area_um2,7.42607e+06
cfpd_lp_idle,die_aspect,1.49277
cfpd_lp_idle,excepted_endpoints,5176
cfpd_lp_idle,exceptions,20
cfpd_lp_idle,hold_slack_ns,0.09815
cfpd_lp_idle,max_delays_ns,186.385
cfpd_lp_idle,period_ns,12.195
cfpd_lp_idle,power_mw,57.5972
cfpd_lp_idle,setup_slack_ns,0.590784
cfpd_lp_idle,synth_cells,42703
cfpd_lp_idle,timed_endpoints,56895
cfpd_lp_idle,wire_length_um,3.09567e+06
