name,figure,value
tofd_lane,bench_hist_free_cycles,13
tofd_lane,bench_lane_accept_pct,100
tofd_lane,bench_traffic_from_ns,508
tofd_lane,bench_traffic_to_ns,4964
tofd_lane,cell_area_um2,6453.56
tofd_lane,core_area_um2,9656.19
tofd_lane,die_area_um2,10111.2
tofd_lane,excepted_endpoints,412
tofd_lane,exceptions,38
tofd_lane,hold_slack_ns,0.011217
tofd_lane,max_delays_ns,15.165
tofd_lane,period_ns,0.667
tofd_lane,power_mw,3.76095
tofd_lane,setup_slack_ns,0.045286
tofd_lane,synth_cells,36426
tofd_lane,timed_endpoints,37337
tofd_lane,wire_length_um,191146
tofd_top,bench_hist_free_cycles,13
tofd_top,bench_lane_accept_pct,100
tofd_top,bench_traffic_from_ns,508
tofd_top,bench_traffic_to_ns,4964
tofd_top,cell_area_um2,8087.09
tofd_top,core_area_um2,179550
tofd_top,die_area_um2,183603
tofd_top,excepted_endpoints,268
tofd_top,exceptions,20
tofd_top,hold_slack_ns,0.004906
tofd_top,max_delays_ns,10.667
tofd_top,period_ns,0.667
tofd_top,power_mw,89.7033
tofd_top,setup_slack_ns,0.002037
tofd_top,synth_cells,37685
tofd_top,timed_endpoints,55510
tofd_top,wire_length_um,453110
