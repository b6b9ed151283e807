# Detailed route, then hold repair on the extracted routes

source flow/open.tcl
source flow/extract.tcl
run_hook drt

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/drt_violations.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Hold on the extracted tree
# The port budgets count from a register picked by its latency when the
# constraints are read. We read them again on the extracted tree, as
# sign-off does: estimates had put some input ports' registers 60 ps early.
extract_routed $results/drt.spef
read_constraints
read_spef $results/drt.spef
report_worst_slack -min > $reports/drt_whs_routed.txt
global_route -start_incremental
repair_hold {*}[tool_options routed_hold]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/drt_violations.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

save_stage
