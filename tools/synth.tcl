# Synthesis of one level, run as: gatesyn tools/synth.tcl
# The make include passes the design, sources, libraries and outputs in env.

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Libraries, slow corner; the first gives the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [split [string trim $::env(MACRO_LIBS)]] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers keep their names, values and polarity, so that the scan swap,
# the sign-off's register checks and equivalence see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach box [split [string trim $::env(BLACKBOXES)]] {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $::env(SYNTH_SDC)

# The inner stages guide the equivalence check of the layout's netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
