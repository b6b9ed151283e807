# Flat timing session: Liberty, netlists, one mode's SDC and the parasitics

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Parasitics: the top's own file, then one for each block instance
proc read_parasitics {} {
  foreach {instance spef} $::env(CHECK_SPEF) {
    if {$instance eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

# Once the tree is built, the SDC counts the port budgets from the mean
# clock arrival at the registers, which it measures on the parasitics.
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_parasitics

# Port budgets as the top reads them
# The SDC counts each port budget from the mean clock arrival at the top's
# registers, which sign-off measures with the lanes as blocks, whose
# registers do not count: a lane clock's PHY budget then counts from the
# port. Flat, the lanes' registers are cells of the netlist, so the measure
# here leaves out every register inside a block instance (a name with a
# '/'). The SDC's own line that loads the helper is dropped, since loading
# it again would undo that.
source /opt/signoff/sdc.tcl
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies $skip] {
    dict for {pin corners} $pins {
      if {[string first / [sta::get_full_name [$pin instance]]] < 0} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
set handle [open $::env(CHECK_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*source\s+/opt/signoff/sdc\.tcl\s*$}]
close $handle
set top_sdc $::env(CHECK_OUTPUT).sdc
set handle [open $top_sdc w]
puts $handle [join $lines "\n"]
close $handle
read_sdc $top_sdc
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SDC sets the port loads after the parasitics, and those loads are
# timed only once the parasitics are read again.
read_parasitics
