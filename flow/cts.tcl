# Clock trees, then setup and hold repair at both corners in both modes

source flow/open.tcl
run_hook cts

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers around them. We take their clock pins off now
# and hang each on a leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Clock trees, LVT cells only
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -max_skew $clock_max_skew \
  -apply_ndr none

# Leaf net of a register next to a point, on the tree that grew from the
# SRAM's own clock net. The way back from the leaf to that net passes
# buffers and inverters only, so no clock gate and no other clock.
proc grown_from {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return 0
}

proc nearest_leaf {x y root} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {($best eq "NULL" || $distance < $best_distance) && [grown_from $net $root]} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $macro_clocks {
  lassign $entry pin root
  set box [$pin getBBox]
  set leaf [nearest_leaf [$box xMin] [$box yMin] $root]
  if {$leaf eq "NULL"} {
    error "cts: no register leaf for [[$pin getInst] getName]"
  }
  $pin connect $leaf
  puts "cts: [[$pin getInst] getName] on [$leaf getName]"
}

# Constraints again, with the port budgets on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair at both corners
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -clock core_clk -digits 1 > $reports/cts_skew_core.txt
report_worst_slack -max > $reports/cts_wns.txt
report_worst_slack -min > $reports/cts_whs.txt
report_tns > $reports/cts_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/cts_hold_paths.txt
report_design_area > $reports/cts_area.txt

save_stage
