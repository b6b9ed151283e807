name,figure,value
tofd_lane,bench_hist_free_cycles,13
tofd_lane,bench_lane_accept_pct,100
tofd_lane,bench_traffic_from_ns,508
tofd_lane,bench_traffic_to_ns,4964
tofd_lane,cell_area_um2,6465.03
tofd_lane,core_area_um2,9656.19
tofd_lane,die_area_um2,10111.2
tofd_lane,excepted_endpoints,429
tofd_lane,exceptions,39
tofd_lane,hold_slack_ns,0.010797
tofd_lane,max_delays_ns,15.165
tofd_lane,period_ns,0.667
tofd_lane,power_mw,3.81456
tofd_lane,setup_slack_ns,0.052241
tofd_lane,synth_cells,36481
tofd_lane,timed_endpoints,37321
tofd_lane,wire_length_um,187853
tofd_top,bench_hist_free_cycles,13
tofd_top,bench_lane_accept_pct,100
tofd_top,bench_traffic_from_ns,508
tofd_top,bench_traffic_to_ns,4964
tofd_top,cell_area_um2,7801.85
tofd_top,core_area_um2,179550
tofd_top,die_area_um2,183603
tofd_top,excepted_endpoints,270
tofd_top,exceptions,21
tofd_top,hold_slack_ns,0.001903
tofd_top,max_delays_ns,10.667
tofd_top,period_ns,0.667
tofd_top,power_mw,88.9647
tofd_top,setup_slack_ns,0.004773
tofd_top,synth_cells,35158
tofd_top,timed_endpoints,53890
tofd_top,wire_length_um,438589
