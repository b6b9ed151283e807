# Hold ECO on the routed database: delay buffers in front of listed pins

source flow/open.tcl
source flow/extract.tcl
run_hook eco

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffers
# Each chain goes in front of the first pin of the endpoint's shortest path
# that its longest path does not pass, so that it delays the hold path and
# leaves the setup path alone. Where both paths share every pin, that is the
# endpoint itself.
proc path_pins {endpoint delay} {
  set path [lindex [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1 -sort_by_slack] 0]
  lmap point [get_property $path points] { get_property $point pin }
}

proc hold_branch {endpoint} {
  set setup_pins [lmap pin [path_pins $endpoint max] { get_full_name $pin }]
  foreach pin [path_pins $endpoint min] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]
        && [get_full_name $pin] ni $setup_pins} {
      return $pin
    }
  }
  return $endpoint
}

set index 0
foreach {pin count} $eco_hold_pins {
  set endpoint [get_pins $pin]
  if {![llength $endpoint]} {
    error "eco: no pin $pin"
  }
  set target [hold_branch $endpoint]
  puts "eco: $count buffers in front of [get_full_name $target] for $pin"
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $target \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
puts "eco: $index hold buffers"

# Legal places and routes for the new cells
if {$index > 0} {
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  lassign [split $signal_layers -] bottom top
  detailed_route -output_drc $reports/eco_violations.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# Reports
extract_routed $results/eco.spef
read_constraints
read_spef $results/eco.spef
report_worst_slack -max > $reports/eco_wns.txt
report_worst_slack -min > $reports/eco_whs.txt
foreach {pin count} $eco_hold_pins {
  report_checks -path_delay min_max -to [get_pins $pin] -digits 1 >> $reports/eco_paths.txt
}

save_stage
