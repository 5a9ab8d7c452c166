name,figure,value
kauri_trn,bench_landmark_cycles,1727
kauri_trn,bench_lanes,12
kauri_trn,bench_latency_cycles,14564
kauri_trn,cell_area_um2,1.02709e+06
kauri_trn,core_area_um2,5.02083e+06
kauri_trn,die_area_um2,8.7255e+06
kauri_trn,excepted_endpoints,1827
kauri_trn,exceptions,12
kauri_trn,hold_slack_ns,0.026906
kauri_trn,landmark_lane_cycles,20724
kauri_trn,max_delays_ns,34.666
kauri_trn,period_ns,8.333
kauri_trn,power_mw,102.586
kauri_trn,setup_slack_ns,0.262022
kauri_trn,synth_cells,44471
kauri_trn,timed_endpoints,56344
kauri_trn,wire_length_um,3.12305e+06
