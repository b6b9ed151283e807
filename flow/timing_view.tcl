# Timing view of the placed lane at one corner, for the top

source flow/open.tcl
run_hook timing_view

estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW)
