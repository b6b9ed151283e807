# Timing ECO on the routed database

source flow/open.tcl
source flow/extract.tcl
run_hook eco

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom top

# The routed timing, as sign-off reads it
proc routed_timing {spef} {
  extract_routed $spef
  read_constraints
  read_spef $spef
}

# Ends under a target, worst first, each once
proc missing_ends {delay target} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_full_name $pin] ni [lmap end $ends { get_full_name $end }]} {
      lappend ends $pin
    }
  }
  return $ends
}

proc worst_path {pin delay} {
  lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -sort_by_slack] 0
}

proc end_slack {pin delay} {
  set path [worst_path $pin $delay]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}

# Setup: hold buffers off the late path
# Of the hold repair's buffers on a path that misses setup, the one with
# the most hold room comes out first. Where none has room, it comes out all
# the same, and the hold step below pads the early paths that lose it on
# their own branches, which the shared buffer had padded for them.
proc hold_room_without {inst} {
  set output [get_pins [get_full_name $inst]/Y]
  set input [get_pins [get_full_name $inst]/A]
  set room 1e9
  foreach scene $::eco_hold_scenes {
    set path [lindex [find_timing_paths -path_delay min -through $output -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set at {}
    foreach point [get_property $path points] {
      dict set at [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay [expr {[dict get $at [get_full_name $output]] - [dict get $at [get_full_name $input]]}]
    set room [expr {min($room, [get_property $path slack] - $delay)}]
  }
  return $room
}

proc removable {inst} {
  foreach pattern $::eco_removable {
    if {[string match $pattern [get_full_name $inst]]} {
      return 1
    }
  }
  return 0
}

proc mend_setup {end} {
  set removed 0
  while {[end_slack $end max] < $::eco_setup_target} {
    set best ""
    set best_room 0
    foreach point [get_property [worst_path $end max] points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property [get_lib_cells -of_objects $inst] name]
      if {![removable $inst] || !([string match BUF* $cell] || [string match HB* $cell])} {
        continue
      }
      set room [hold_room_without $inst]
      if {$best eq "" || $room > $best_room} {
        set best $inst
        set best_room $room
      }
    }
    if {$best eq ""} {
      break
    }
    remove_buffers $best
    incr removed
  }
  return $removed
}

# Faster twin of a cell: the same cell in the next lower threshold
proc faster_cell {inst} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      set twin [string range $name 0 end-[string length $from]]$to
      if {[llength [get_lib_cells */$twin]]} {
        return $twin
      }
    }
  }
  return ""
}

proc path_names {path} {
  lmap point [get_property $path points] { get_full_name [get_property $point pin] }
}

# Setup room on the late path alone: cells of the end's late path that its
# early path does not pass go to their faster threshold, slowest first.
# The twins share the footprint, so no wire moves.
proc late_only_room {end} {
  set early [path_names [worst_path $end min]]
  set best ""
  set best_delay 0
  set previous ""
  foreach point [get_property [worst_path $end max] points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && $previous ne "" && $name ni $early} {
      set inst [get_cells -of_objects $pin]
      set delay [expr {[get_property $point arrival] - $previous}]
      if {[faster_cell $inst] ne "" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous [get_property $point arrival]
  }
  if {$best eq ""} {
    return 0
  }
  if {[catch {replace_cell $best [faster_cell $best]}]} {
    return 0
  }
  return 1
}

# Hold: a buffer in front of a pin of the early path, first where the late
# path does not pass and nearest the end, the slowest of the list that
# every late path through the pin can take. Where none fits, the late path
# is made faster on its own cells and the search is made again.
# A hold buffer on the early path, swapped for the slowest cell of
# eco_slower_cells beyond its own that keeps the setup target, where a whole
# new buffer would cost too much setup
proc slower_hold_cell {end} {
  foreach point [lreverse [get_property [worst_path $end min] points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {![removable $inst]} {
      continue
    }
    set cell [get_property [get_lib_cells -of_objects $inst] name]
    set index [lsearch -exact $::eco_slower_cells $cell]
    if {$index < 0} {
      continue
    }
    foreach slower [lreverse [lrange $::eco_slower_cells [expr {$index + 1}] end]] {
      replace_cell $inst $slower
      if {[get_property [get_pins [get_full_name $inst]/Y] slack_max] >= $::eco_setup_target} {
        return 1
      }
    }
    replace_cell $inst $cell
  }
  return 0
}

proc mend_hold {end} {
  set added 0
  set swaps 0
  while {[end_slack $end min] < $::eco_hold_target && $added < $::eco_buffers_per_end} {
    set late [path_names [worst_path $end max]]
    set own {}
    set shared {}
    foreach point [lreverse [get_property [worst_path $end min] points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      if {[get_full_name $pin] in $late} {
        lappend shared $pin
      } else {
        lappend own $pin
      }
    }
    set kept ""
    foreach pin [concat $own $shared] {
      if {[get_property $pin slack_max] < $::eco_setup_target} {
        continue
      }
      foreach cell $::eco_hold_buffers {
        set created [insert_buffer -buffer_cell $cell -load_pins $pin \
          -buffer_name eco_hold_$::eco_index -net_name eco_hold_net_$::eco_index]
        incr ::eco_index
        set buffer [get_cells [$created getName]]
        if {[get_property [get_pins [get_full_name $buffer]/Y] slack_max] >= $::eco_setup_target} {
          set kept $buffer
          break
        }
        remove_buffers $buffer
        incr ::eco_trials
      }
      if {$kept ne ""} {
        break
      }
    }
    if {$kept ne ""} {
      incr added
    } elseif {$swaps < $::eco_swaps_per_end && [slower_hold_cell $end]} {
      incr swaps
      incr ::eco_swaps
    } elseif {$swaps < $::eco_swaps_per_end && [late_only_room $end]} {
      incr swaps
      incr ::eco_swaps
    } else {
      break
    }
  }
  return $added
}

# Rounds
# Each round mends what the last extraction shows, then places and routes
# the changes. The new and merged nets have no wires in the timer until the
# next extraction, so a round can leave a little for the next.
set ::eco_index 0
set ::eco_trials 0
set ::eco_swaps 0
routed_timing $results/eco_0.spef
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set late [missing_ends max $eco_setup_target]
  set early [missing_ends min $eco_hold_target]
  puts "eco: round $round, [llength $late] ends under the setup target, [llength $early] under the hold target"
  if {![llength $late] && ![llength $early]} {
    break
  }
  global_route -start_incremental
  set removed 0
  foreach end $late {
    incr removed [mend_setup $end]
  }
  set added 0
  foreach end [missing_ends min $eco_hold_target] {
    incr added [mend_hold $end]
  }
  puts "eco: round $round removed $removed buffers, added $added and swapped $::eco_swaps cells"
  foreach end [concat [missing_ends max $eco_setup_target] [missing_ends min $eco_hold_target]] {
    puts "eco: round $round leaves [get_full_name $end] at [format %.1f [end_slack $end max]] / [format %.1f [end_slack $end min]] ps"
  }
  # A buffer tried and taken out again still leaves its nets to route.
  if {$removed + $added + $::eco_trials + $::eco_swaps == 0} {
    global_route -end_incremental
    break
  }
  set ::eco_trials 0
  set ::eco_swaps 0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_violations.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  routed_timing $results/eco_$round.spef
}

# Reports
report_worst_slack -max > $reports/eco_wns.txt
report_worst_slack -min > $reports/eco_whs.txt
set report [open $reports/eco_paths.txt w]
close $report
foreach end [concat [missing_ends max 0] [missing_ends min 0]] {
  report_checks -path_delay min_max -to $end -digits 1 >> $reports/eco_paths.txt
}

save_stage
