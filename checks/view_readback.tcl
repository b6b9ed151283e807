# Hand-off views of one level read back in a fresh session, listed for
# checks/views.py

set design $::env(DESIGN)
set output [open $::env(CHECK_OUTPUT) w]

# Abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "view_readback: $::env(VIEW_LEF) defines no macro $design"
}
puts $output "lef size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  puts $output "lef pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}

# Netlist without physical cells, and the constraints of each mode
foreach lib $::env(LINK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
set_mode func
read_sdc $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  foreach clock [all_clocks] {
    puts $output "sdc $mode clock [get_name $clock]"
  }
}

# Timing views, each under its own library name
foreach lib $::env(VIEW_LIBS) {
  set name [file rootname [file tail $lib]]
  read_liberty $lib
  set pins [get_lib_pins -quiet $name/$design/*]
  if {[llength $pins] == 0} {
    error "view_readback: $lib has no cell $design in library $name"
  }
  foreach pin $pins {
    set bits [list $pin]
    if {[$pin is_bus]} {
      set bits {}
      set members [$pin member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
    }
    foreach bit $bits {
      puts $output "lib $name pin [$bit name] [get_property $pin direction]"
    }
  }
}

close $output
