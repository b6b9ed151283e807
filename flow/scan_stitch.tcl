# Scan chains by clock gate and location. Each clock domain gets its own
# chains, so that no chain crosses a clock-mux branch. Within a domain the
# flops behind one clock gate follow each other, so that a hop between
# neighbours rarely spans two branches of the tree. A chain takes the gates'
# groups through horizontal bands from south to north, so that it ends next
# to the scan outputs at the north edge. A domain with two chains is split
# between groups at its median x.

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}

# The clock gate that drives a flop, through buffers and inverters, or the
# clock net itself for an ungated flop
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Snake order through horizontal bands
proc snake_key {x y} {
  set row [expr {$y / [um $::band_height_um]}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc snake_order {members} {
  set keyed [lmap member $members {
    lassign $member x y inst
    concat [snake_key $x $y] [list $inst]
  }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Flops by domain, as the functional clocks reach them
set chains {}
set chained 0
foreach domain $scan_chains {
  set clock [lindex $domain 0]
  set numbers [lrange $domain 1 end]
  set members {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[dict exists $scan_flops $name]} {
      set inst [dict get $scan_flops $name]
      lassign [$inst getLocation] x y
      lappend members [list $x $y $inst]
      dict unset scan_flops $name
    }
  }

  # Groups by clock gate, each at the mean location of its flops
  set groups {}
  foreach member $members {
    dict lappend groups [clock_group [lindex $member 2]] $member
  }
  set placed {}
  dict for {gate group} $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / double([llength $group]))}]
    lappend placed [list $x $y $group]
  }

  set parts [list $placed]
  if {[llength $numbers] == 2} {
    set by_x [lsort -integer -index 0 $placed]
    set half [expr {[llength $members] / 2}]
    set count 0
    set split 0
    foreach entry $by_x {
      if {$count >= $half} {
        break
      }
      incr count [llength [lindex $entry 2]]
      incr split
    }
    set parts [list [lrange $by_x 0 [expr {$split - 1}]] [lrange $by_x $split end]]
  }

  foreach number $numbers part $parts {
    set order {}
    foreach group [snake_order $part] {
      lappend order {*}[snake_order $group]
    }

    # No chain ends on a synchronizer's first stage: that flop would then
    # drive the scan output as well as its second stage.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    dict set chains $number $order
    incr chained [llength $order]
  }
}
if {[dict size $scan_flops]} {
  error "scan: [dict size $scan_flops] scan flops in no chain, such as [lindex [dict keys $scan_flops] 0]"
}

# Wiring: scan_in, SI to QN along the chain, QN of the last to scan_out
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

dict for {number order} $chains {
  set previous [port_net $block "scan_in\[$number\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the scan output low until now
  set port [$block findBTerm "scan_out\[$number\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $number: [llength $order] flops"
}
puts "scan: $chained flops stitched"
