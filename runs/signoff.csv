name,figure,value
kauri_trn,bench_landmark_cycles,1727
kauri_trn,bench_lanes,12
kauri_trn,bench_latency_cycles,14564
kauri_trn,cell_area_um2,1.02734e+06
kauri_trn,core_area_um2,5.02083e+06
kauri_trn,die_area_um2,8.7255e+06
kauri_trn,excepted_endpoints,1833
kauri_trn,exceptions,12
kauri_trn,hold_slack_ns,0.004438
kauri_trn,landmark_lane_cycles,20724
kauri_trn,max_delays_ns,33.666
kauri_trn,period_ns,8.333
kauri_trn,power_mw,103.443
kauri_trn,setup_slack_ns,0.437845
kauri_trn,synth_cells,44856
kauri_trn,timed_endpoints,57074
kauri_trn,wire_length_um,3.20427e+06
kauri_trn_133,bench_landmark_cycles,1727
kauri_trn_133,bench_lanes,12
kauri_trn_133,bench_latency_cycles,14561
kauri_trn_133,cell_area_um2,1.02734e+06
kauri_trn_133,core_area_um2,5.02083e+06
kauri_trn_133,die_area_um2,8.7255e+06
kauri_trn_133,excepted_endpoints,1833
kauri_trn_133,exceptions,12
kauri_trn_133,hold_slack_ns,0.004438
kauri_trn_133,landmark_lane_cycles,20724
kauri_trn_133,max_delays_ns,32
kauri_trn_133,period_ns,7.5
kauri_trn_133,power_mw,107.41
kauri_trn_133,setup_slack_ns,0.023137
kauri_trn_133,synth_cells,44856
kauri_trn_133,timed_endpoints,57074
kauri_trn_133,wire_length_um,3.20427e+06
kauri_trn_133_eco,bench_landmark_cycles,1727
kauri_trn_133_eco,bench_lanes,12
kauri_trn_133_eco,bench_latency_cycles,14561
kauri_trn_133_eco,cell_area_um2,1.03049e+06
kauri_trn_133_eco,core_area_um2,5.02083e+06
kauri_trn_133_eco,die_area_um2,8.7255e+06
kauri_trn_133_eco,excepted_endpoints,1827
kauri_trn_133_eco,exceptions,12
kauri_trn_133_eco,hold_slack_ns,0.008962
kauri_trn_133_eco,landmark_lane_cycles,20724
kauri_trn_133_eco,max_delays_ns,32
kauri_trn_133_eco,period_ns,7.5
kauri_trn_133_eco,power_mw,115.194
kauri_trn_133_eco,setup_slack_ns,0.032037
kauri_trn_133_eco,synth_cells,44659
kauri_trn_133_eco,timed_endpoints,56259
kauri_trn_133_eco,wire_length_um,3.28168e+06
kauri_trn_eco,bench_landmark_cycles,1727
kauri_trn_eco,bench_lanes,12
kauri_trn_eco,bench_latency_cycles,14564
kauri_trn_eco,cell_area_um2,1.03049e+06
kauri_trn_eco,core_area_um2,5.02083e+06
kauri_trn_eco,die_area_um2,8.7255e+06
kauri_trn_eco,excepted_endpoints,1827
kauri_trn_eco,exceptions,12
kauri_trn_eco,hold_slack_ns,0.008962
kauri_trn_eco,landmark_lane_cycles,20724
kauri_trn_eco,max_delays_ns,33.666
kauri_trn_eco,period_ns,8.333
kauri_trn_eco,power_mw,110.471
kauri_trn_eco,setup_slack_ns,0.621843
kauri_trn_eco,synth_cells,44659
kauri_trn_eco,timed_endpoints,56259
kauri_trn_eco,wire_length_um,3.28168e+06
