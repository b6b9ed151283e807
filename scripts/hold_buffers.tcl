# Hold buffers of a routed level, and the hold repair that it would need
# without them (make hold-buffers-LEVEL)
#
# 1. Each hold buffer (hold*, eco_hold_*) is followed down its chain to the
#    first load that is no hold buffer, and counted by that load: a scan
#    input (si), a register's data or enable pin (d), other logic (logic),
#    an SRAM (sram), a lane pin (lane_PIN) or a port (port).
# 2. Then every hold buffer is taken out, and on placement estimates the
#    ends under each margin are counted at FF in both modes, by the kind of
#    pin that they end on. This is the demand that the hold margin sets.

source flow/open.tcl
set_propagated_clock [all_clocks]

proc is_hold_buffer {name} {
  expr {[string match hold* $name] || [string match eco_hold_* $name]}
}

set block [ord::get_db_block]
set counts [dict create]
set names {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer [$inst getName]]} {
    continue
  }
  lappend names [$inst getName]
  set current $inst
  set kind chain_without_end
  for {set step 0} {$step < 500} {incr step} {
    set net NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      set kind unconnected
      break
    }
    set next ""
    set kinds {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_buffer [$load getName]]} {
        set next $load
        continue
      }
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match fakeram* $master]} {
        lappend kinds sram
      } elseif {$master eq "tofd_lane"} {
        regsub {\[\d+\]$} $pin {} pin
        lappend kinds lane_$pin
      } elseif {$pin eq "SI"} {
        lappend kinds si
      } elseif {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
        lappend kinds d
      } else {
        lappend kinds logic
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend kinds port
    }
    if {[llength $kinds] > 0} {
      set kind [lindex [lsort -unique $kinds] 0]
      break
    }
    if {$next eq ""} {
      break
    }
    set current $next
  }
  dict incr counts $kind
}
puts "HOLD buffers [llength $names]"
foreach kind [lsort [dict keys $counts]] {
  puts [format "HOLD end %-16s %6d" $kind [dict get $counts $kind]]
}
if {[llength $names] == 0} {
  error "no hold buffer in the level"
}

# Demand without them
remove_buffers {*}$names
estimate_parasitics -placement
set scenes fast
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  lappend scenes shift_fast
}
foreach scene $scenes {
  foreach margin {5 10 15 25} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin]
    set tally [dict create si 0 d 0 lane 0 sram 0 other 0]
    set deficit 0.0
    foreach path $paths {
      set deficit [expr {$deficit + $margin - [get_property $path slack]}]
      set pin [get_full_name [get_property $path endpoint]]
      if {[string match */SI $pin]} {
        dict incr tally si
      } elseif {[string match u_lane*/* $pin]} {
        dict incr tally lane
      } elseif {[string match */D $pin]} {
        dict incr tally d
      } elseif {[string match *u_ram/* $pin]} {
        dict incr tally sram
      } else {
        dict incr tally other
      }
    }
    puts [format "HOLD demand %-10s margin %2d ps: %6d ends, %8.0f ps short; si %d d %d lane %d sram %d other %d" \
      $scene $margin [llength $paths] $deficit {*}[dict values $tally]]
  }
}
