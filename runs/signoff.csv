name,figure,value
tofd_lane,bench_hist_free_cycles,13
tofd_lane,bench_lane_accept_pct,100
tofd_lane,bench_traffic_from_ns,508
tofd_lane,bench_traffic_to_ns,4964
tofd_lane,cell_area_um2,6527.96
tofd_lane,core_area_um2,9663.7
tofd_lane,die_area_um2,10118.8
tofd_lane,excepted_endpoints,412
tofd_lane,exceptions,38
tofd_lane,hold_slack_ns,0.010656
tofd_lane,max_delays_ns,15.165
tofd_lane,period_ns,0.667
tofd_lane,power_mw,3.66161
tofd_lane,setup_slack_ns,0.05692
tofd_lane,synth_cells,36563
tofd_lane,timed_endpoints,37361
tofd_lane,wire_length_um,193319
tofd_top,bench_hist_free_cycles,13
tofd_top,bench_lane_accept_pct,100
tofd_top,bench_traffic_from_ns,508
tofd_top,bench_traffic_to_ns,4964
tofd_top,cell_area_um2,8164.23
tofd_top,core_area_um2,179667
tofd_top,die_area_um2,183722
tofd_top,excepted_endpoints,268
tofd_top,exceptions,20
tofd_top,hold_slack_ns,0.002967
tofd_top,max_delays_ns,10.667
tofd_top,period_ns,0.667
tofd_top,power_mw,88.9475
tofd_top,setup_slack_ns,0.020487
tofd_top,synth_cells,37984
tofd_top,timed_endpoints,55538
tofd_top,wire_length_um,448818
