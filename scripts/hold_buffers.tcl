# Hold buffers of a routed level by the end of their chains and by the mode
# whose hold check needs them (make hold-buffers-LEVEL)
#
# Each hold buffer (hold*, eco_hold_*) is followed through every buffer and
# inverter to the pins that end its chain. Each end is timed in both modes
# at FF and SS on the extracted wires, along its worst paths through the
# hold buffers in front of it, less the delay of those buffers, with the
# SRAMs' clock pins at the hold uncertainty that repair_hold gives them. A
# buffer belongs to every mode in which one of its ends then misses the
# level's hold margin, and counts once, under the first class in
# end_classes among the ends that miss, or among all its ends where none
# does. The scan chains are walked from their scan_in ports, and every
# padded hop is listed with the clock latencies of its two flops in the
# shift mode at FF.

source flow/open.tcl
set_propagated_clock [all_clocks]

# Extracted wires of the layout
set spef [file rootname $::env(STAGE_IN)].spef
if {![file exists $spef]} {
  error "hold buffers: no extracted wires in $spef"
}
read_spef $spef

set block [ord::get_db_block]
set table_file $::env(REPORTS)/hold_buffers_table.txt
set hops_file $::env(REPORTS)/hold_scan_hops.txt
set sram_pattern none
if {[info exists macro_hold_uncertainty]} {
  set sram_pattern [lindex $macro_hold_uncertainty 0]
}

proc is_hold_buffer {name} {
  expr {[string match hold* $name] || [string match eco_hold_* $name]}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)[0-9x]} [[$inst getMaster] getName]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst direction} {
  set iterm [signal_pin $inst $direction]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# Ends of a net through buffers and inverters: {pin ITERM} or {port BTERM}
proc net_ends {net} {
  global ends_of
  set name [$net getName]
  if {[info exists ends_of($name)]} {
    return $ends_of($name)
  }
  set ends_of($name) {}
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![is_buffer $load]} {
      lappend ends [list pin $iterm]
      continue
    }
    set next [pin_net $load Output]
    if {$next ne "NULL"} {
      lappend ends {*}[net_ends $next]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port $bterm]
    }
  }
  set ends_of($name) [lsort -unique $ends]
}

# The pin or port that drives a net through buffers and inverters, with the
# hold buffers passed on the way
proc net_source {net} {
  set holds 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list $bterm $holds]
        }
      }
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list $driver $holds]
    }
    if {[is_hold_buffer [$inst getName]]} {
      incr holds
    }
    set net [pin_net $inst Input]
  }
  return [list NULL $holds]
}

proc end_class {kind object} {
  if {$kind eq "port"} {
    return output_port
  }
  set master [[$object getInst] getMaster]
  set name [$master getName]
  set pin [[$object getMTerm] getName]
  if {[string match $::sram_pattern $name]} {
    return sram_input
  }
  if {[$master isBlock]} {
    return [expr {[string match phy_* $pin] ? "phy_input" : "lane_pin"}]
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL)} $name]} {
    return [expr {$pin eq "SI" ? "scan_hop" : "register"}]
  }
  return logic
}

proc end_name {kind object} {
  if {$kind eq "port"} {
    return [$object getName]
  }
  string map {\\ {}} "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Chains of the hold buffers
# A chain that starts on a phy_data or phy_type port is a PHY input
# whatever it ends on, as in a lane.
set end_classes {phy_input sram_input scan_hop clock_gate register lane_pin output_port logic}
set masters {BUFx2 BUFx4 HB other}
set buffers [dict create]
set ends [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_hold_buffer $name]} {
    continue
  }
  set output [signal_pin $inst Output]
  set reached [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [net_ends [$output getNet]]}]
  if {[llength $reached] == 0} {
    error "hold buffer $name: its chain has no end"
  }
  foreach end $reached {
    if {![dict exists $ends $end]} {
      set pin [expr {[lindex $end 0] eq "port" ? [[lindex $end 1] getName] : [[[lindex $end 1] getMTerm] getName]}]
      regsub {\[\d+\]$} $pin {} pin
      dict set ends $end [list name [end_name {*}$end] class [end_class {*}$end] pin $pin]
    }
  }
  set source [lindex [net_source [pin_net $inst Input]] 0]
  set phy ""
  if {[string match *BTerm* $source]} {
    regexp {^(phy_data|phy_type)\[} [$source getName] -> phy
  }
  set cell [[$inst getMaster] getName]
  set master other
  if {[regexp {^(BUFx2|BUFx4)_} $cell -> size]} {
    set master $size
  } elseif {[string match HB* $cell]} {
    set master HB
  }
  dict set buffers $name [list master $master phy $phy ends $reached output [sta::db_to_sta_pin $output]]
}
set total [dict size $buffers]
if {$total == 0} {
  error "no hold buffer in the level"
}

# Scan chains
# Each scan input is keyed by the flop output or port that drives it
# through buffers. A chain starts at scan_in[N] and goes from each flop's
# QN to the next SI. Ports whose chain runs inside a lane reach no SI here.
set scan_scene fast
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  set scan_scene shift_fast
}
set scan_inputs [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  incr scan_flops
  lassign [net_source [$si getNet]] source holds
  dict lappend scan_inputs $source [list $si $holds]
}

# Early and late clock latency at a flop's clock pin, for the pin's rise
# (r) or fall (f). The clocks have the default waveform, so a falling edge
# comes half a period after the rising one.
proc clock_latency {pin scene transition} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      continue
    }
    set early [expr {$transition eq "r" ? $rise_early : $fall_early}]
    set late [expr {$transition eq "r" ? $rise_late : $fall_late}]
    if {$early eq "---"} {
      continue
    }
    set offset [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
    return [list [expr {$early - $offset}] [expr {$late - $offset}]]
  }
  error "hold buffers: no clock arrival at [get_full_name $pin] in $scene"
}

proc active_transition {inst} {
  expr {[regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]] ? "f" : "r"}
}

# Delay of the runs of hold buffers along a path, wires between them
# included
proc hold_delay {path} {
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set held [expr {[regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> inst] && [is_hold_buffer $inst]}]
    if {$held && $previous ne ""} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous [expr {$held ? $arrival : ""}]
  }
  return $delay
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "-/-/-"
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count % 2 ? [lindex $sorted [expr {$count / 2}]] \
    : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
  format "%.1f/%.1f/%.1f" [lindex $sorted 0] $middle [lindex $sorted end]
}

set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} {
    lappend scan_ports [list $number $bterm]
  }
}
set_scene $scan_scene
set hops_out [open $hops_file w]
puts $hops_out "# $design padded scan hops in $scan_scene: clock latency early at the launch and late at the capture, CRPR, skew less CRPR, hold slack with and without the hop's hold buffers"
puts $hops_out "# chain hop launch capture hold_buffers launch_ps capture_ps crpr_ps skew_ps slack_ps slack_without_ps"
set chain_lines {}
set passing 0
set walked 0
foreach entry [lsort -integer -index 0 $scan_ports] {
  lassign $entry number source
  if {![dict exists $scan_inputs $source]} {
    incr passing
    continue
  }
  set hop 0
  set holds_on_hops 0
  set padded 0
  set padded_skews {}
  set all_skews {}
  while {[dict exists $scan_inputs $source]} {
    set entries [dict get $scan_inputs $source]
    if {[llength $entries] != 1} {
      error "scan chain $number: [llength $entries] scan inputs behind one output at hop $hop"
    }
    lassign [lindex $entries 0] si holds
    set capture [$si getInst]
    set capture_name [string map {\\ {}} [$capture getName]]
    incr hop
    incr walked
    if {$walked > $scan_flops} {
      error "scan chain $number: the walk does not end"
    }

    # Hops from a port have no launching flop
    if {[string match *BTerm* $source]} {
      if {$holds > 0} {
        incr padded
        incr holds_on_hops $holds
        puts $hops_out [format "%d %d %s %s %d - - - - - -" $number $hop [$source getName] $capture_name $holds]
      }
      set source [$capture findITerm QN]
      continue
    }
    set launch [$source getInst]
    set launch_name [string map {\\ {}} [$launch getName]]
    set launch_early [lindex [clock_latency [sta::db_to_sta_pin [$launch findITerm CLK]] $scan_scene [active_transition $launch]] 0]
    set capture_late [lindex [clock_latency [sta::db_to_sta_pin [$capture findITerm CLK]] $scan_scene [active_transition $capture]] 1]
    set path [lindex [find_timing_paths -path_delay min -scenes $scan_scene -to [sta::db_to_sta_pin $si] \
      -group_path_count 1 -endpoint_path_count 1] 0]
    set crpr [expr {[$path check_crpr] * 1e12}]
    set skew [expr {$capture_late + $crpr - $launch_early}]
    lappend all_skews $skew
    if {$holds > 0} {
      incr padded
      incr holds_on_hops $holds
      lappend padded_skews $skew
      set slack [get_property $path slack]
      puts $hops_out [format "%d %d %s %s %d %.1f %.1f %.1f %.1f %.1f %.1f" $number $hop $launch_name $capture_name \
        $holds $launch_early $capture_late $crpr $skew $slack [expr {$slack - [hold_delay $path]}]]
    }
    set source [$capture findITerm QN]
  }
  set scan_out [lsearch -inline -regexp [lmap end [net_ends [$source getNet]] { end_name {*}$end }] "^scan_out\\\[$number\\\]\$"]
  if {$scan_out eq ""} {
    error "scan chain $number: the last flop $capture_name does not reach scan_out\[$number\]"
  }
  lappend chain_lines [format "HOLD scan chain %d: %d flops, %d padded hops with %d hold buffers; skew of padded hops min/median/max %s ps, of all hops %s ps" \
    $number $hop $padded $holds_on_hops [spread $padded_skews] [spread $all_skews]]
}
close $hops_out
if {$walked != $scan_flops} {
  error "scan chains: $walked of $scan_flops scan flops walked from the scan_in ports"
}

# Hold slack of the ends without hold buffers
# Each end keeps its extracted wires, and the delay of the hold buffers on
# its worst paths is taken off their slack. Taking the buffers out instead
# would leave the changed nets on placement estimates.
set modes func
set scenes {slow func fast func}
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  lappend modes shift
  lappend scenes shift_slow shift shift_fast shift
}

# The SRAMs' clock pins take the hold uncertainty of repair_hold in every
# mode, so that a single margin serves every end.
set sram_uncertainty -
if {[info exists macro_hold_uncertainty]} {
  lassign $macro_hold_uncertainty pattern sram_uncertainty
  set clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern" *] -filter "is_clock == 1"]
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold $sram_uncertainty $clock_pins
  }
  set_mode func
}

set feeding [dict create]
dict for {name record} $buffers {
  foreach end [dict get $record ends] {
    dict lappend feeding $end [dict get $record output]
  }
}
set missed [dict create]
set demand_lines {}
dict for {scene mode} $scenes {
  set short 0
  set deficit 0.0
  dict for {end record} $ends {
    lassign $end kind object
    set target [expr {$kind eq "port" ? [get_ports [dict get $record name]] : [sta::db_to_sta_pin $object]}]
    set through [dict get $feeding $end]
    set paths [find_timing_paths -path_delay min -scenes $scene -through $through -to $target \
      -group_path_count 3 -endpoint_path_count 3 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      set paths [find_timing_paths -path_delay min -scenes $scene -through $through -through $target \
        -group_path_count 3 -endpoint_path_count 3 -unique_paths_to_endpoint]
    }
    if {[llength $paths] == 0} {
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths { expr {[get_property $path slack] - [hold_delay $path]} }]]
    if {$slack < $hold_margin} {
      dict lappend missed $end $scene
      incr short
      set deficit [expr {$deficit + $hold_margin - $slack}]
    }
  }
  lappend demand_lines [format "HOLD ends under the margin without hold buffers, %-10s %6d of %d, %8.0f ps short" \
    $scene $short [dict size $ends] $deficit]
}

# Class and modes of each buffer
set tally [dict create]
set shared [dict create]
dict for {name record} $buffers {
  set found {}
  set all_classes {}
  set missing_classes {}
  foreach end [dict get $record ends] {
    set class [dict get $ends $end class]
    lappend all_classes $class
    if {[dict exists $missed $end]} {
      lappend found {*}[dict get $missed $end]
      lappend missing_classes $class
    }
  }
  set all_classes [lsort -unique $all_classes]
  set pick [expr {[llength $missing_classes] ? $missing_classes : $all_classes}]
  set class [lsearch -inline -regexp $end_classes "^([join $pick |])\$"]
  set pin [dict get $record phy]
  if {$pin ne ""} {
    set class phy_input
  }
  if {[llength $all_classes] > 1} {
    dict incr shared [join [lmap each $end_classes { expr {$each in $all_classes ? $each : [continue]} }] +]
  }

  # The pin that decides the class
  foreach end [dict get $record ends] {
    if {$pin ne ""} {
      break
    }
    if {[dict get $ends $end class] eq $class && ([dict exists $missed $end] || [llength $missing_classes] == 0)} {
      set pin [dict get $ends $end pin]
    }
  }
  dict incr tally pin,$class,$pin

  set in_modes [lsort -unique [lmap scene $found { dict get $scenes $scene }]]
  set mode [expr {[llength $in_modes] == 2 ? "both" : [llength $in_modes] ? $in_modes : "neither"}]
  dict incr tally $class,$mode
  dict incr tally $class,[dict get $record master]
  dict incr tally $class,all
  if {[llength $found] > 0 && [lsearch -glob $found *fast] < 0} {
    dict incr tally $class,slow_only
  }
}

proc tallied {key} {
  expr {[dict exists $::tally $key] ? [dict get $::tally $key] : 0}
}

# Totals must agree with the buffers found
set columns {func shift both neither}
set sum 0
foreach class $end_classes {
  set all [tallied $class,all]
  incr sum $all
  set by_mode [tcl::mathop::+ {*}[lmap mode $columns { tallied $class,$mode }]]
  set by_master [tcl::mathop::+ {*}[lmap master $masters { tallied $class,$master }]]
  if {$by_mode != $all || $by_master != $all} {
    error "hold buffers: $class has $all buffers, $by_mode by mode and $by_master by master"
  }
}
if {$sum != $total} {
  error "hold buffers: the classes hold $sum of $total buffers"
}

# Summary
set by_master [lmap master $masters { tcl::mathop::+ {*}[lmap class $end_classes { tallied $class,$master }] }]
puts [format "HOLD buffers %d: BUFx2 %d, BUFx4 %d, HB %d, other %d" $total {*}$by_master]
set method "margin $hold_margin ps at FF and SS"
if {$sram_uncertainty ne "-"} {
  append method ", SRAM clock pins at $sram_uncertainty ps of hold uncertainty"
}
append method ", extracted wires less the hold buffers' delay"
puts "HOLD $method"
foreach class $end_classes {
  puts [format "HOLD class %-11s %6d: func %5d shift %5d both %5d neither %5d; BUFx2 %5d BUFx4 %5d HB %d other %d" \
    $class [tallied $class,all] {*}[lmap mode $columns { tallied $class,$mode }] {*}[lmap master $masters { tallied $class,$master }]]
}
puts [format "HOLD shared %d buffers reach ends of more than one class" [tcl::mathop::+ 0 {*}[dict values $shared]]]
foreach line $demand_lines {
  puts $line
}
foreach line $chain_lines {
  puts $line
}
puts "HOLD scan ports that reach no scan flop of this level: $passing"

# Table
set out [open $table_file w]
puts $out "Hold buffers of $design by class and mode, [file tail $::env(STAGE_IN)]"
puts $out "Modes by the $method"
puts $out ""
puts $out [format "%-12s %6s %6s %6s %6s %7s %7s %6s %6s %6s %6s" class total func shift both neither ss_only \
  BUFx2 BUFx4 HB other]
foreach class [concat $end_classes all] {
  set keys [concat all $columns slow_only $masters]
  if {$class eq "all"} {
    set row [lmap key $keys { tcl::mathop::+ {*}[lmap each $end_classes { tallied $each,$key }] }]
  } else {
    set row [lmap key $keys { tallied $class,$key }]
  }
  puts $out [format "%-12s %6d %6d %6d %6d %7d %7d %6d %6d %6d %6d" $class {*}$row]
}
puts $out ""
puts $out "By the pin that decides the class"
foreach key [lsort [dict keys $tally pin,*]] {
  lassign [split $key ,] - class pin
  puts $out [format "%-12s %-20s %6d" $class $pin [dict get $tally $key]]
}
puts $out ""
puts $out "Buffers that reach ends of several classes"
dict for {classes number} $shared {
  puts $out [format "%-40s %6d" $classes $number]
}
close $out
puts "HOLD table $table_file, scan hops $hops_file"
