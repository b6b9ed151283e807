run,level,stage,synth_cells,synth_registers,synth_area_um2,synth_slvt_pct,placed_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
first-placement,tofd_lane,place,40618,10031,6044.926,5.3,6971,65,23.30,0.00,,,,ideal clocks; six engines
first-placement,tofd_top,place,34933,13003,69583.097,3.3,105080,55,28.49,0.00,,,,ideal clocks; placed lane views
