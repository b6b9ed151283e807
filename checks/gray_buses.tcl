# Arrivals on the elastic buffers' Gray-coded pointer buses, one line a bit

source checks/open_flat.tcl

set buses {
  write wr_gray u_wr_sync
  read rd_gray u_rd_sync
}

# Clock and arrivals of one pin from report_arrival, in ps: the launching
# clock, then late rise, late fall, early rise and early fall
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock rise_early rise_late fall_early fall_late]} {
      lappend found [list $clock $rise_late $fall_late $rise_early $fall_early]
    }
  }
  if {[llength $found] != 1} {
    error "gray_buses: [get_full_name $pin] has [llength $found] rising-edge arrivals, not one"
  }
  return [lindex $found 0]
}

# Pins of one register bank, by bit
proc bank_pins {pattern} {
  set found {}
  foreach pin [get_pins -quiet $pattern] {
    if {![regexp {\[(\d+)\][^/]*/[^/]+$} [get_full_name $pin] -> bit]} {
      error "gray_buses: cannot read the bit of [get_full_name $pin]"
    }
    dict set found $bit $pin
  }
  return $found
}

set out [open $::env(CHECK_OUTPUT) w]
puts $out "# corner $::env(CHECK_CORNER) clocks $::env(CHECK_CLOCKS)"
foreach instance $::env(CHECK_INSTANCES) {
  set prefix [expr {$instance eq "-" ? "" : "$instance/"}]
  foreach {bus register synchronizer} $buses {
    set launch [bank_pins "${prefix}u_elastic_buffer.${register}\[*\]*/CLK"]
    set capture [bank_pins "${prefix}u_elastic_buffer.${synchronizer}.meta\[*\]*/D"]
    if {[dict size $launch] != 5 || [lsort [dict keys $launch]] ne [lsort [dict keys $capture]]} {
      error "gray_buses: $instance $bus has launch bits [lsort [dict keys $launch]] and capture bits [lsort [dict keys $capture]]"
    }
    foreach bit [lsort -integer [dict keys $launch]] {
      set clock_pin [dict get $launch $bit]
      set data_pin [dict get $capture $bit]
      lassign [arrivals $clock_pin] launch_clock clock_rise
      lassign [arrivals $data_pin] data_clock rise_late fall_late rise_early fall_early
      if {$data_clock ne $launch_clock} {
        error "gray_buses: [get_full_name $data_pin] is reached from $data_clock, not from $launch_clock"
      }
      puts $out [join [list $instance $bus $bit $launch_clock $clock_rise $rise_late $fall_late $rise_early $fall_early \
        [get_full_name $clock_pin] [get_full_name $data_pin]] "\t"]
    }
  }
}
close $out
