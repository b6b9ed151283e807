name,figure,value
tofd_lane,bench_hist_free_cycles,13
tofd_lane,bench_lane_accept_pct,100
tofd_lane,bench_traffic_from_ns,508
tofd_lane,bench_traffic_to_ns,4964
tofd_lane,cell_area_um2,6524.48
tofd_lane,core_area_um2,9622.45
tofd_lane,die_area_um2,10076.6
tofd_lane,excepted_endpoints,429
tofd_lane,exceptions,39
tofd_lane,hold_slack_ns,0.009258
tofd_lane,max_delays_ns,15.165
tofd_lane,period_ns,0.667
tofd_lane,power_mw,3.48566
tofd_lane,setup_slack_ns,0.037657
tofd_lane,synth_cells,36302
tofd_lane,timed_endpoints,37181
tofd_lane,wire_length_um,189757
tofd_top,bench_hist_free_cycles,13
tofd_top,bench_lane_accept_pct,100
tofd_top,bench_traffic_from_ns,508
tofd_top,bench_traffic_to_ns,4964
tofd_top,cell_area_um2,8910.17
tofd_top,core_area_um2,179138
tofd_top,die_area_um2,183185
tofd_top,excepted_endpoints,270
tofd_top,exceptions,21
tofd_top,hold_slack_ns,0.004937
tofd_top,max_delays_ns,10.667
tofd_top,period_ns,0.667
tofd_top,power_mw,86.8279
tofd_top,setup_slack_ns,0.006734
tofd_top,synth_cells,34877
tofd_top,timed_endpoints,53887
tofd_top,wire_length_um,458963
