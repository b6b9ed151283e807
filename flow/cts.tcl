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

# Scan clock pins of the blocks off the tree
# The blocks' views carry no scan clock insertion, so the tree builder would
# gather their pins into one leaf and repairs would then chain buffers out to
# the far ones. They get a tree of their own once the others stand.
set block_scan_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm scan_clk] ne "NULL"} {
    set pin [$inst findITerm scan_clk]
    lappend block_scan_clocks $pin
    $pin disconnect
  }
}

# Gates with one clock net on two inputs
# Synthesis builds each clock mux with a consensus term, so the functional
# clock reaches the mux on two pins. The tree builder gives each pin a leaf
# of its own, and the timer then takes the early arrival through one leaf
# and the late one through the other: 46 ps at SS on every path that
# counts from a register behind the mux against one outside the common
# tree, port budgets first. We note those pins here and put them back on
# one leaf once the tree stands.
set shared_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    continue
  }
  set by_net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net iterms} $by_net {
    if {[llength $iterms] > 1} {
      lappend shared_clock_pins $iterms
    }
  }
}

# Nets that a clock port reaches through buffers alone
proc nets_behind_buffers {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[nets_behind_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set core_port_nets [nets_behind_buffers [[$block findBTerm core_clk] getNet]]
set scan_port_nets [nets_behind_buffers [[$block findBTerm scan_clk] getNet]]
set core_mux NULL
set scan_mux_pins {}
foreach iterms $shared_clock_pins {
  if {[[lindex $iterms 0] getNet] in $core_port_nets} {
    set core_mux [[lindex $iterms 0] getInst]
  }
  if {[[lindex $iterms 0] getNet] in $scan_port_nets} {
    lappend scan_mux_pins $iterms
  }
}

# Clock trees, LVT cells only
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] \
  -apply_ndr none \
  {*}[tool_options clock_tree_synthesis]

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A clock buffer of our own at a point, from one net to a new one
proc clock_buffer {name master_name from x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the nearest register leaf. Hung on the leaf itself, the SRAM's pin
# slowed that leaf, clocking the SRAM and the leaf's registers up to 90 ps
# after the rest, which cost hold at the SRAM's inputs.
set index 0
foreach entry $macro_clocks {
  lassign $entry pin root
  set inst [$pin getInst]
  set box [$pin getBBox]
  set leaf [nearest_leaf [$box xMin] [$box yMin] $root]
  if {$leaf eq "NULL"} {
    error "cts: no register leaf for [$inst getName]"
  }
  set leaf_buffer [driver_of $leaf]
  set parent [input_net $leaf_buffer]
  set macro_box [$inst getBBox]
  if {abs([$box xMin] - [$macro_box xMin]) < abs([$box xMax] - [$macro_box xMax])} {
    set x [expr {[ord::dbu_to_microns [$macro_box xMin]] - $macro_halo - 2.0}]
  } else {
    set x [expr {[ord::dbu_to_microns [$macro_box xMax]] + $macro_halo + 1.0}]
  }
  set net [clock_buffer sram_clock_buffer_$index [[$leaf_buffer getMaster] getName] $parent $x [ord::dbu_to_microns [$box yMin]]]
  $pin connect $net
  puts "cts: [$inst getName] on its own buffer from [$parent getName]"
  incr index
}

# Scan clock tree of the blocks
# A binary tree of buffers, each at the middle of the pins below it, and a
# last buffer beside each pin, so that every block sees the same number of
# stages. It starts at the port, ahead of the scan clock's own tree.
proc scan_clock_tree {pins from level} {
  set xs [lmap pin $pins { ord::dbu_to_microns [[$pin getBBox] xMin] }]
  set ys [lmap pin $pins { ord::dbu_to_microns [[$pin getBBox] yMax] }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {[tcl::mathfunc::max {*}$ys] + $::scan_tree_offset}]
  set name scan_tree_${level}_[llength $::scan_tree_buffers]
  if {[llength $pins] == 1} {
    set net [clock_buffer $name $::scan_tree_leaf_buffer $from $x $y]
    lappend ::scan_tree_buffers $name
    [lindex $pins 0] connect $net
    return
  }
  set net [clock_buffer $name $::scan_tree_buffer $from $x $y]
  lappend ::scan_tree_buffers $name
  set sorted [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $pins]
  set half [expr {[llength $sorted] / 2}]
  scan_clock_tree [lrange $sorted 0 [expr {$half - 1}]] $net [expr {$level + 1}]
  scan_clock_tree [lrange $sorted $half end] $net [expr {$level + 1}]
}

if {[llength $block_scan_clocks]} {
  set ::scan_tree_buffers {}
  scan_clock_tree $block_scan_clocks [[$block findBTerm scan_clk] getNet] 0
  puts "cts: scan clock tree of [llength $block_scan_clocks] block pins, [llength $::scan_tree_buffers] buffers"
  set_dont_touch [get_cells $::scan_tree_buffers]
  set_dont_touch [get_nets [lmap name $::scan_tree_buffers { string cat $name _net }]]
}

# Clock mux pins back on one leaf: the first pin's, whose buffer the tree
# builder sized for it. A leaf left without loads goes. The tree builder
# makes leaf buffers (clkbuf_*) and clones of buffers already on the net
# (clone_*), and either can take one of the pins.
foreach iterms $shared_clock_pins {
  set first [lindex $iterms 0]
  set net [$first getNet]
  foreach iterm [lrange $iterms 1 end] {
    set other [$iterm getNet]
    if {$other eq $net} {
      continue
    }
    set leaf [driver_of $other]
    if {$leaf eq "NULL" || [driver_of $net] eq "NULL"
        || !([string match clkbuf_* [$leaf getName]] || [string match clone_* [$leaf getName]])} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$net getName]"
    if {[llength [$other getITerms]] == 1} {
      puts "cts: [$leaf getName] removed"
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $other
    }
  }
}
# Trim of the tree behind the core clock mux
# The tree builder balances the top's own registers against the lanes'
# pins plus the insertion in the lane's view, within its skew bound. Flat
# timing then found the lanes' registers later than the top's, and the
# trim buffer delays the top's own tree by about that much.
if {[info exists core_tree_trim] && $core_mux ne "NULL"} {
  set tree_root [[$core_mux findITerm Y] getNet]
  insert_buffer -buffer_cell $core_tree_trim -net [$tree_root getName] \
    -buffer_name core_tree_trim -net_name core_tree_trim_net
  puts "cts: $core_tree_trim after [$core_mux getName] on [$tree_root getName]"
}
# Delay in front of the clock muxes' scan inputs
# In the shift mode the top's registers take scan_clk through their muxes
# straight from the port, while the lanes' registers sit behind the scan
# clock tree above the lanes and the lanes' own trees. A chain of buffers
# in front of each mux's scan pins brings the top's registers to the
# lanes' arrival. Only scan_clk passes it, so the functional mode keeps
# its trees as they are.
if {[info exists scan_mux_delay]} {
  lassign $scan_mux_delay cell count
  set index 0
  foreach iterms $scan_mux_pins {
    set pins [get_pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name scan_mux_delay_$index -net_name scan_mux_delay_net_$index
      incr index
    }
    puts "cts: $count x $cell in front of [[[lindex $iterms 0] getInst] getName]'s scan clock pins"
  }
}
global_connect

# Scan chains again, leaf by leaf of the built tree
set scan_group_by leaf
source flow/scan_stitch.tcl

# Constraints again, with the port budgets on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 10 {*}[tool_options repair_design]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -clocks core_clk -digits 1 > $reports/cts_skew_core.txt
report_worst_slack -max > $reports/cts_wns.txt
report_worst_slack -min > $reports/cts_whs.txt
report_tns > $reports/cts_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/cts_hold_paths.txt
report_design_area > $reports/cts_area.txt

save_stage
