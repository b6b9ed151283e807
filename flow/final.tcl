# Final database, DEF and netlist, then extraction and the flow's reports

source flow/open.tcl
source flow/extract.tcl
run_hook final

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Layout before extraction, which drops the router's patches
save_stage
write_def $results/final.def
write_verilog $results/final.v

# Facts for the flow's checks
# Each list goes to its own file, one item a line, so that the checks read
# counts and names rather than report text.
proc write_lines {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# Macros: placed, fixed, inside the core and on the manufacturing grid
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults [$inst getPlacementStatus]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults outside
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults off-grid
  }
  lappend macros "[$inst getName] [expr {[llength $faults] ? [join $faults ,] : {legal}}]"
}
write_lines $reports/final_macros.txt $macros

# Supply pins on no supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
write_lines $reports/final_supplies.txt $loose

# Signal nets with pins to join and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
write_lines $reports/final_unrouted.txt $unrouted

# Endpoints without a constraint
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
write_lines $reports/final_unconstrained.txt [lsearch -all -inline -not [split $unconstrained "\n"] ""]

# Extracted timing at both corners
extract_routed $results/final.spef

# Port budgets again, now against the extracted tree, as sign-off reads them
read_constraints
read_spef $results/final.spef
report_worst_slack -max > $reports/final_wns.txt
report_worst_slack -min > $reports/final_whs.txt
report_tns > $reports/final_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/final_hold_paths.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
report_cell_usage > $reports/final_cells.txt

# Worst slack by corner, and the endpoints that fail setup or hold
set worst {}
set failing {}
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    foreach path $paths {
      lappend failing [format "%s %s %.1f %s" $corner $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set first [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    lappend worst [format "%s %s %.1f" $corner $delay [get_property $first slack]]
  }
}
write_lines $reports/final_worst.txt $worst
write_lines $reports/final_failing.txt $failing
