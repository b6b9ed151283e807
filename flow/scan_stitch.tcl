# Scan chains by clock group and location. Each clock domain gets its own
# chains, so that no chain crosses a clock-mux branch. Within a domain the
# flops of one group follow each other, so that a hop between neighbours
# rarely spans two branches of the tree. A chain takes the groups through
# horizontal bands from south to north, so that it ends next to the scan
# outputs at the north edge. A domain with several chains is split between
# groups into x strips of about equal flop counts.
#
# After global placement the groups are the clock gates. Once the tree is
# built the chains are stitched again with the tree's leaves as groups
# (scan_group_by leaf): a hop inside a leaf then has next to no skew, and
# only the hop from one leaf to the next can need hold padding.
if {![info exists scan_group_by]} {
  set scan_group_by gate
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match {SDF[HL]*} [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}

# The clock gate that drives a flop, through buffers and inverters, or the
# clock net itself for an ungated flop; or the leaf net of the built tree
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$::scan_group_by eq "leaf"} {
    return [expr {$net eq "NULL" ? "none" : [$net getName]}]
  }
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
  set falling_edge {}
  foreach cell [all_registers -fall_clock $clock -edge_triggered -cells] {
    dict set falling_edge [string map {\\ {}} [get_full_name $cell]] 1
  }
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

  # x strips of about equal flop counts, split between groups
  set strips [llength $numbers]
  set total [llength $members]
  set parts {}
  set part {}
  set count 0
  foreach entry [lsort -integer -index 0 $placed] {
    set share [expr {([llength $parts] + 1) * $total / $strips}]
    if {[llength $parts] < $strips - 1 && $count >= $share} {
      lappend parts $part
      set part {}
    }
    lappend part $entry
    incr count [llength [lindex $entry 2]]
  }
  lappend parts $part
  if {[llength $parts] < $strips} {
    error "scan: the clock groups of $clock fill [llength $parts] of its $strips strips"
  }

  foreach number $numbers part $parts {
    set order {}
    foreach group [snake_order $part] {
      lappend order {*}[snake_order $group]
    }

    # Falling-edge flops (rising-edge cells behind a clock inverter) follow
    # the chain's first rising-edge flop as one block. Each hop into the
    # block then has half a period of setup and of hold, and so does the hop
    # out of it; at the chain's ends they would leave half a period for the
    # test budget at the scan ports.
    set falling [lmap inst $order { expr {[dict exists $falling_edge [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]
    if {[llength $falling]} {
      set rising [lmap inst $order { expr {[dict exists $falling_edge [string map {\\ {}} [$inst getName]]] ? [continue] : $inst} }]
      if {[llength $rising] < 2} {
        error "scan: chain $number has [llength $falling] falling-edge flops and too few rising-edge ones around them"
      }
      set order [concat [lrange $rising 0 0] $falling [lrange $rising 1 end]]
    }

    # No chain ends on a synchronizer's first stage: that flop would then
    # drive the scan output as well as its second stage. Names are matched
    # without the database's escapes.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $synchronizer_first_stage [string map {\\ {}} [[lindex $order $last] getName]]]} {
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

# Wiring: scan_in, SI to QN along the chain, QN of the last to scan_out.
# On a placed design the ports have buffers of their own, which stay: the
# chain starts behind the input's buffer and ends on the output's.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc output_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

dict for {number order} $chains {
  set previous [port_net $block "scan_in\[$number\]"]
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  set port [$block findBTerm "scan_out\[$number\]"]
  set buffer [output_buffer $port]
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    # The RTL ties the scan output low until the first stitch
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
  }
  puts "scan chain $number: [llength $order] flops"
}

# Buffers that a chain no longer passes
# Repairs after placement buffered some long hops. A restitch leaves their
# buffers driving nothing, and them and their nets go.
set removed 0
set pending 1
while {$pending} {
  set pending 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set pending 1
  }
}
puts "scan: $chained flops stitched by $scan_group_by, $removed idle buffers removed"
