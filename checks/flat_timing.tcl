# Flat timing over both levels in one mode and corner, one line a figure

source checks/open_flat.tcl

set out [open $::env(CHECK_OUTPUT) w]
puts $out "FLAT session $::env(CHECK_MODE) $::env(CHECK_CORNER) $::env(CHECK_CLOCKS)"

# Lane crossings
# The lane's own SDC bounds its clock-domain crossings; we apply it inside
# each instance. It names the lane clock lane_rclk, which is lane_rclkN at
# the top, so each copy gets its own clock's name.
if {$::env(CHECK_BLOCK_SDC) ne ""} {
  set handle [open $::env(CHECK_BLOCK_SDC)]
  set block_sdc [read $handle]
  close $handle
  set index 0
  foreach instance $::env(CHECK_BLOCK_INSTANCES) {
    current_instance $instance
    eval [string map [list lane_rclk lane_rclk$index] $block_sdc]
    current_instance
    incr index
  }
}

# Number from a report, or a failed session
proc report_value {pattern command} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    error "flat_timing: cannot read '[string trim $text]' from $command"
  }
  return $value
}

# Slack
foreach {check delay} {setup max hold min} {
  set worst [report_value {worst slack \S+ (\S+)} [list report_worst_slack -$delay -digits 3]]
  set total [report_value {tns \S+ (\S+)} [list report_tns -$delay -digits 3]]
  puts $out "FLAT slack $check $worst $total"
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $::env(CHECK_PATHS)
}

# Clock trees
# Insertion and skew are figures of the trees themselves, so we take them
# without the on-chip-variation derates, which would count the early and
# late spread of every shared buffer as skew. The slack above keeps them.
# Every register cell takes the rising edge at its clock pin. Those on the
# clock's rising edge are in the report's rise-to-rise section, and those on
# its falling edge, which sit behind a clock inverter (the lanes' PHY
# registers), in the fall-to-rise section, which is read wherever the report
# has it. The other two sections hold the edges that the registers do not
# use.
proc latency_range {clock} {
  set sections {{rise rise}}
  with_output_to_variable text [list report_clock_latency -clocks $clock -digits 3]
  set low {}
  set high {}
  set found {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set section [list $from $to]
    } elseif {($section in $sections || $section eq {fall rise}) && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
      lappend low $early
      lappend high $late
      lappend found $section
    }
  }
  foreach section $sections {
    if {$section ni $found} {
      error "flat_timing: no [join $section -to-] latency of $clock in '[string trim $text]'"
    }
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

if {$::env(CHECK_CLOCKS) eq "propagated" && $::env(CHECK_MODE) eq "func"} {
  unset_timing_derate
  foreach clock $::env(CHECK_TREE_CLOCKS) {
    lassign $clock name port
    lassign [latency_range $name] low high
    # The tree's arrival at a block's port: the earliest of the cells
    # that the port's net reaches first
    set at_port 0.0
    if {$port ne ""} {
      set loads [get_pins -of_objects [get_nets $port]]
      if {![llength $loads]} {
        error "flat_timing: nothing on the net of $port"
      }
      set at_port [tcl::mathfunc::min {*}[lmap load $loads {
        report_value {\^\) r \S+:(\S+)} [list report_arrival -digits 3 $load]
      }]]
    }
    puts $out "FLAT latency $name $low $high $at_port"
  }
}
close $out
