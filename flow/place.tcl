# Detailed placement with design and timing repair, at the slow corner

source flow/open.tcl
run_hook place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers and electrical repair
buffer_ports

# Ports under case analysis
# buffer_ports passes over the inputs that the functional mode holds
# constant (scan_clk, scan_en, scan_in), but they switch in test and get a
# buffer of their own like every other port. LVT, as scan_clk is a clock.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
}

estimate_parasitics -placement
repair_design {*}[tool_options repair_design]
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

# Worst slack by path group. The PHY port's paths count on the lane clock's
# tree, which the falling edge reaches at the PHY registers a tree later
# than at the pin, and placement has no tree yet, so they get a group of
# their own.
group_path -name phy_port -from [get_ports -quiet {phy_data[*] phy_type[*]}]
report_checks -path_delay max -format slack_only > $reports/place_slack_groups.txt
