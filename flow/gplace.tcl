# Global placement, then scan chains stitched by location

source flow/open.tcl
run_hook gplace

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl

save_stage
