# Global route, antenna repair and timing repair on the global routes

source flow/open.tcl
run_hook grt

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 {*}[tool_options repair_design]

# Logic behind the test ports
# Both modes hold scan_mode and scan_en constant, so the nets behind their
# port buffers carry no slew and the repair above passes over them, though
# both switch in test: a scan_mode inverter with seven loads reached 437 ps
# at SS. We repair once more with both free, then read the modes again.
set modes func
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  lappend modes shift
}
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set_mode func
repair_design -slew_margin 10 {*}[tool_options repair_design]
read_constraints

repair_timing -setup -setup_margin $setup_margin
if {![info exists global_route_hold] || $global_route_hold} {
  repair_hold
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# Antennas
if {[check_antennas -report_file $reports/grt_antennas.txt] > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $reports/grt_antennas_repaired.txt
}

# Reports
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_wns.txt
report_worst_slack -min > $reports/grt_whs.txt
report_tns > $reports/grt_tns.txt
report_clock_skew -digits 1 > $reports/grt_skew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area > $reports/grt_area.txt

save_stage
