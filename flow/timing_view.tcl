# Timing view of the routed lane at one corner, for the top

source flow/open.tcl
source flow/extract.tcl
run_hook timing_view

set_propagated_clock [all_clocks]
extract_routed $::env(RESULTS)/$::env(VIEW_NAME).spef
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW)
