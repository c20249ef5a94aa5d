name,figure,value
kloof_tl1-base,bench_hit_latency_cycles,13
kloof_tl1-base,bench_hit_quads_per_kcycle,1000
kloof_tl1-base,cell_area_um2,15375
kloof_tl1-base,core_area_um2,69816
kloof_tl1-base,die_area_um2,72260.8
kloof_tl1-base,excepted_endpoints,204
kloof_tl1-base,exceptions,14
kloof_tl1-base,hold_slack_ns,0.011754
kloof_tl1-base,max_delays_ns,0.943
kloof_tl1-base,period_ns,0.943
kloof_tl1-base,power_mw,199.005
kloof_tl1-base,setup_slack_ns,0.025188
kloof_tl1-base,synth_cells,87793
kloof_tl1-base,timed_endpoints,71970
kloof_tl1-base,wire_length_um,1.22067e+06
kloof_tl1-narrow,bench_hit_latency_cycles,13
kloof_tl1-narrow,bench_hit_quads_per_kcycle,1000
kloof_tl1-narrow,cell_area_um2,15203.6
kloof_tl1-narrow,core_area_um2,64133.3
kloof_tl1-narrow,die_area_um2,66512.8
kloof_tl1-narrow,excepted_endpoints,204
kloof_tl1-narrow,exceptions,14
kloof_tl1-narrow,hold_slack_ns,0.011073
kloof_tl1-narrow,max_delays_ns,0.943
kloof_tl1-narrow,period_ns,0.943
kloof_tl1-narrow,power_mw,198.743
kloof_tl1-narrow,setup_slack_ns,0.035681
kloof_tl1-narrow,synth_cells,87793
kloof_tl1-narrow,timed_endpoints,71970
kloof_tl1-narrow,wire_length_um,1.23924e+06
kloof_tl1_eco-base,bench_hit_latency_cycles,13
kloof_tl1_eco-base,bench_hit_quads_per_kcycle,1000
kloof_tl1_eco-base,cell_area_um2,16145.6
kloof_tl1_eco-base,core_area_um2,69816
kloof_tl1_eco-base,die_area_um2,72260.8
kloof_tl1_eco-base,excepted_endpoints,192
kloof_tl1_eco-base,exceptions,14
kloof_tl1_eco-base,hold_slack_ns,0.010417
kloof_tl1_eco-base,max_delays_ns,0.943
kloof_tl1_eco-base,period_ns,0.943
kloof_tl1_eco-base,power_mw,199.963
kloof_tl1_eco-base,setup_slack_ns,0.021959
kloof_tl1_eco-base,synth_cells,86773
kloof_tl1_eco-base,timed_endpoints,71878
kloof_tl1_eco-base,wire_length_um,1.22539e+06
kloof_tl1_eco-narrow,bench_hit_latency_cycles,13
kloof_tl1_eco-narrow,bench_hit_quads_per_kcycle,1000
kloof_tl1_eco-narrow,cell_area_um2,15832.4
kloof_tl1_eco-narrow,core_area_um2,64133.3
kloof_tl1_eco-narrow,die_area_um2,66512.8
kloof_tl1_eco-narrow,excepted_endpoints,192
kloof_tl1_eco-narrow,exceptions,14
kloof_tl1_eco-narrow,hold_slack_ns,0.004545
kloof_tl1_eco-narrow,max_delays_ns,0.943
kloof_tl1_eco-narrow,period_ns,0.943
kloof_tl1_eco-narrow,power_mw,199.26
kloof_tl1_eco-narrow,setup_slack_ns,0.026134
kloof_tl1_eco-narrow,synth_cells,86773
kloof_tl1_eco-narrow,timed_endpoints,71878
kloof_tl1_eco-narrow,wire_length_um,1.23219e+06
