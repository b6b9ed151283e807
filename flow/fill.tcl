# Filler cells in the rows' gaps

source flow/open.tcl
run_hook fill

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage
