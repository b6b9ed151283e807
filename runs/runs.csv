run,level,stage,synth_cells,synth_registers,synth_area_um2,synth_slvt_pct,placed_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
first-placement,tofd_lane,place,40618,10031,6044.926,5.3,6971,65,23.30,0.00,,,,ideal clocks; six engines
first-placement,tofd_top,place,34933,13003,69583.097,3.3,105080,55,28.49,0.00,,,,ideal clocks; placed lane views
first-route,tofd_lane,final,40618,10031,6044.926,5.3,7413,70,27.30,0.00,-103.80,5,0,sign-off figures; functional mode alone in the flow; shift hold and slew failed
second-route,tofd_lane,final,40618,10031,6044.926,5.3,7570,71,42.00,0.00,-5.20,5,0,both modes from the tree; shift hold and electrical pass at sign-off
first-route,tofd_top,cts,34933,13003,69583.097,3.3,105954,55,-515.15,-153543.07,-187.12,,,SRAMs on a ring_clk leaf; router stopped on block pins off tracks
second-route,tofd_top,final,34933,13003,69583.097,3.3,106898,56,32.90,0.00,-35.00,1,0,SRAM write-data hold short at the fast corner; lane reset pins unconstrained
third-route,tofd_top,final,34933,13003,69583.097,3.3,107575,56,33.20,0.00,-21.90,1,0,hold margin 25 ps; SRAM write-data hold still short at the fast corner
second-pass,tofd_lane,final,40618,10031,6044.926,5.3,7570,71,42.00,0.00,-5.20,5,0,same layout as second-route; sign-off passes every check (make signoff on 01224a8)
second-pass,tofd_top,final,34966,13003,74374.315,,107501,56,39.77,0.00,-22.02,2,0,before the hold ECO; sign-off hold -19.7 ps at FF on three m_axis_tready port registers; the flow's own hold list names SRAM pins that sign-off passes
hold-eco,tofd_top,eco,34966,13003,74374.315,,107501,56,39.77,0.00,-22.02,2,0,five BUFx2 before three port registers; sign-off slack passes in both modes at every corner
closure-pass,tofd_lane,final,36302,9194,5434.432,,6570,68,30.70,0.00,9.40,0,0,five engines; chains by clock gate; timing on wires read back; sign-off passes every check
closure-pass,tofd_top,final,34924,13003,66394.413,,99463,56,-31.90,,-20.90,0,0,balanced to the lanes' real insertion; AXI port registers behind m_axis_tready miss in a window of a few ps
mux-pins-eco,tofd_top,final,34893,13003,66387.866,,,,4.10,0.00,3.00,0,0,clock mux pins on one leaf and the ECO by slack; sign-off slack +7.8/+4.2 ps; flat func setup -13.4 ps at SS and shift hold -43.7 ps at FF
signoff-pass,tofd_lane,final,36302,9194,5434.432,,6570,68,35.00,0.00,9.40,0,0,mux pins on one leaf; make signoff on a clean clone: SIGNOFF PASS
signoff-pass,tofd_top,final,34893,13003,66387.866,,98912,55,7.20,0.00,4.70,0,0,trims of the core and scan clocks; ECO on own branches; hold repair after routing pads only misses; flat timing passes
recovery-arcs,tofd_top,final,34893,13003,66387.866,,98238,55,19.17,0.00,10.54,0,0,reset pins as recovery checks with the hold margin of 20d577d; sign-off FAIL on constrained: lane_rst_n untimed in shift; taken back
final-pass,tofd_lane,final,36302,9194,5434.432,,6570,68,34.98,0.00,9.40,0,0,unchanged; make signoff on a clean clone of 66ece12: SIGNOFF PASS
final-pass,tofd_top,final,34893,13003,66387.866,,98238,55,19.17,0.00,10.54,0,0,hold margin 10 ps with 25 ps on the SRAM inputs; 16013 hold buffers; make signoff on a clean clone of 66ece12: SIGNOFF PASS
reset-views,tofd_lane,final,36302,9194,5434.432,,6570,68,34.98,0.00,9.40,0,0,reset pins' recovery checks joined from a shift session; DEF unchanged; make signoff on a clean clone of fbd7081: SIGNOFF PASS
reset-views,tofd_top,final,34893,13003,66387.866,,98291,55,5.63,0.00,5.05,0,0,lanes' scan_clk arcs move timing-driven placement; 15953 hold buffers; flow unconstrained list empty in both modes; make signoff on a clean clone of fbd7081: SIGNOFF PASS
tool-options,tofd_lane,final,36302,9194,5434.432,,6570,68,34.98,0.00,9.40,0,0,tool-only options through a hook; final DEF byte-identical to fbd7081; make signoff on a clean clone of 72b92c0: SIGNOFF PASS; --release: SIGNOFF PASS
tool-options,tofd_top,final,34893,13003,66387.866,,98291,55,5.63,0.00,5.05,0,0,tool-only options through a hook; final DEF SPEF and netlist byte-identical to fbd7081; make signoff on a clean clone of 72b92c0: SIGNOFF PASS; --release: SIGNOFF PASS
hold-recovery,tofd_lane,place,36481,9229,5449.202,4.9,6302,65,-36.24,-1264.11,,,,PHY registers on the falling edge; the PHY port's group at -36.2 ps with ideal clocks counts on the lane tree; every other group meets the placed limit
hold-recovery,tofd_top,place,35174,13003,65936.469,3.0,96847,54,33.67,0.00,,,,top core chain in four; shift inputs on the tester's timing
hold-recovery,tofd_lane,final,36481,9229,5449.202,4.9,6510,67,48.06,0.00,9.57,0,0,951 hold buffers (HB cells); hold margin 10 ps and none on global routes; chains by leaf; make signoff on a clean clone of 2496712: SIGNOFF PASS
hold-recovery,tofd_top,final,35174,13003,65936.469,3.0,97459,54,1.44,0.00,3.03,0,0,3076 hold buffers (15953 before); margin 3 ps; ECO swaps hold cells at spare_valid; make signoff on a clean clone of 2496712: SIGNOFF PASS; flat timing passes once the check reads budgets from the top's registers
deskew-merge-repairs,tofd_lane,place,36426,9233,5453.459,4.9,6330,66,-37.66,-1288.12,,,,deskew buffer emptied by desk_hunt and by a push error; EB status gated
deskew-merge-repairs,tofd_top,place,37701,13408,66185.201,3.5,97241,54,30.08,0.00,,,,merge keeps two stints a lane; desk_ctrl stall rule and popped-MARK record
deskew-merge-repairs,tofd_lane,final,36426,9233,5453.459,4.9,6499,67,45.29,0.00,11.22,0,0,1026 hold buffers; capture-cycle hold into the synchronizers timed again; make signoff on a clean clone of 107e5c2: SIGNOFF PASS
deskew-merge-repairs,tofd_top,final,37701,13408,66185.201,3.5,97745,54,2.04,0.00,4.91,0,0,2405 hold buffers; make signoff on a clean clone of 107e5c2: SIGNOFF PASS; flat timing and the project's checks pass
clock-stop-first,tofd_top,cts,38000,13415,66807.874,3.9,,,,,,,,clean clone of db73eb4: the clock tree stage stopped when a clone of a repair buffer held one of the core mux's scan clock pins (ODB-1200); mended in 74aaeb2
clock-stop-second,tofd_top,final,38000,13415,66807.874,3.9,,54,3.18,0.00,3.02,0,0,clean clone of 74aaeb2: flow figures; SIGNOFF PASS at the lane; flat timing missed hold in shift by 0.6 ps at SS (lane 3 status outputs into desk_ctrl); four scan mux delay buffers in 3f27ad2
clock-stop-repairs,tofd_lane,place,36563,9239,5458.081,5.4,6309,65,-36.31,-1264.74,,,,desk_ctrl out-of-step hold and split-MARK rule; elastic buffer restart; the PHY port's group counts on the lane tree
clock-stop-repairs,tofd_top,place,38000,13415,66807.874,3.9,97317,54,25.93,0.00,,,,four delay buffers in front of the clock muxes' scan pins
clock-stop-repairs,tofd_lane,final,36563,9239,5458.081,5.4,6573,68,56.92,0.00,10.66,0,0,1100 hold buffers; make signoff on a clean clone of 3f27ad2: SIGNOFF PASS
clock-stop-repairs,tofd_top,final,38000,13415,66807.874,3.9,97883,54,20.49,0.00,2.97,0,0,2179 hold buffers; make signoff on a clean clone of 3f27ad2: SIGNOFF PASS; flat timing and the project's checks pass
