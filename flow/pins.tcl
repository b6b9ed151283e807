# Pins by edge: each group spread evenly over its span, layers alternating

source flow/open.tcl
run_hook pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Port names for a pattern, buses in bit order; only * is a wildcard
proc port_names {pattern} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit 0
      }
      lappend found [list $base $bit $name]
    }
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }
}

if {[info procs pin_plan] ne ""} {
  set pin_groups [pin_plan $die_width $die_height]
}

set placed {}
foreach group $pin_groups {
  lassign $group edge layers from to patterns
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_names $pattern]
  }
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  set step [expr {($to - $from) * $die_width / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$from * $die_width + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

# Every port has its place in the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "pins: [$bterm getName] is in no pin group"
  }
}

save_stage
