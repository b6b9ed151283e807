# Timing view of the routed lane at one corner in one mode, for the top

source flow/open.tcl
source flow/extract.tcl
run_hook timing_view

set_propagated_clock [all_clocks]

# Reset pins whose checks the view marks as recovery must reach nothing but
# the asynchronous set and clear pins of registers.
if {[info exists ::env(RESET_PINS)]} {
  foreach port $::env(RESET_PINS) {
    set ends [get_fanout -from [get_ports $port] -endpoints_only -flat]
    if {[llength $ends] == 0} {
      error "reset pin $port reaches no endpoint"
    }
    foreach end $ends {
      set lib_pin [get_property [get_property $end liberty_port] name]
      if {$lib_pin ni {RESETN SETN}} {
        error "reset pin $port reaches [get_full_name $end], which is no set or clear pin"
      }
    }
    puts "reset pin $port: [llength $ends] set or clear pins"
  }
}
extract_routed $::env(RESULTS)/$::env(VIEW_NAME).spef
# The library's name is the view's unless the view is a part of one
set library_name $::env(VIEW_NAME)
if {[info exists ::env(LIBRARY_NAME)]} {
  set library_name $::env(LIBRARY_NAME)
}
write_timing_model -library_name $library_name $::env(VIEW)
