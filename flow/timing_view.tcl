# Timing view of the routed lane at one corner, for the top

source flow/open.tcl
run_hook timing_view

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW)
