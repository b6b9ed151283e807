# Detailed placement with design and timing repair, at the slow corner

source flow/open.tcl
run_hook place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# Setup repair with ideal clocks; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt

save_stage
write_def $results/place.def
