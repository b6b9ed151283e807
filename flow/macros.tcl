# Macro placement: the lanes along the south edge, the SRAMs north

source flow/open.tcl
run_hook macros

set block [ord::get_db_block]

# Instances of a master, in the order of the numbers in their names
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [regsub -all {\D+} [$inst getName] " "] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Lanes west to east in lane order, orientation N
lassign [lane_size] lane_width lane_height
set index 0
foreach lane [instances_of tofd_lane] {
  lassign [lane_origin $index] x y
  place_macro -macro_name [$lane getName] -location [list [snap $x $lane_grid] $y] -orientation R0 -exact
  incr index
}
if {$index != $lanes} {
  error "macros: $index lane instances, expected $lanes"
}

# SRAMs: slot 0 next to the centre gap, further slots outwards. The first
# half of each kind goes west, mirrored so that its pins face east.
lassign [die_plan] die_width die_height
set centre [expr {$die_width / 2}]
set sram_y [snap [expr {[lindex [lane_origin 0] 1] + $lane_height + $receive_band}] $sram_grid]
set west {}
set east {}
foreach master [lsort -unique $sram_order] {
  set insts [instances_of $master]
  set half [expr {[llength $insts] / 2}]
  dict set west $master [lrange $insts 0 [expr {$half - 1}]]
  dict set east $master [lrange $insts $half end]
}
set slot 0
foreach master $sram_order {
  set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  set step [expr {$sram_width + $sram_channel}]

  set inst [lindex [dict get $west $master] 0]
  dict set west $master [lrange [dict get $west $master] 1 end]
  set x [snap [expr {$centre - $sram_centre_gap / 2 - ($slot + 1) * $step}] 0.054]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY -exact

  set inst [lindex [dict get $east $master] 0]
  dict set east $master [lrange [dict get $east $master] 1 end]
  set x [snap [expr {$centre + $sram_centre_gap / 2 + $slot * $step + $sram_channel}] 0.054]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact

  incr slot
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

save_stage
