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
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SDC sets the port loads after the parasitics, and those loads are
# timed only once the parasitics are read again.
read_parasitics
