# Netlists, parasitics and constraints of a routed level for hand-off

source flow/open.tcl
run_hook views

set views $::env(VIEWS)
set block [ord::get_db_block]

# Netlists
# Taps, fillers and decaps are the cells without a signal pin. The second
# netlist leaves them out, which is what a simulator or a timer reads.
write_verilog $views/$design.v

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/${design}_logic.v

# Parasitics
# The kit's rules hold one extraction corner, which serves both timing
# corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$design.spef

# Constraints of each mode, as the timer holds them
foreach mode {func shift} {
  set_mode $mode
  write_sdc -digits 4 $views/${design}_$mode.sdc
}
set_mode func

