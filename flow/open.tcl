# Libraries, settings and the database for one stage

set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)

# Kit and macro views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
# From the clock tree on, the slow and fast corners together
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

source flow/$design.tcl

# Previous stage
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(STAGE_IN)
  link_design $design
}

# Constraints: the functional mode, and from the clock tree on the shift
# mode beside it, so that repairs see the scan chains' hold
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
    read_sdc -mode shift $::env(SHIFT_SDC)
  }
}

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
# The shift scenes must stand before the shift SDC is read. Without them the
# mode is not timed, and its port budgets then count from the ideal clock
# edge instead of a register on the tree.
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)]
  define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]
  set_mode func
  read_constraints
} else {
  read_sdc $::env(SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on the trunk layer: the platform's default clock
# RC is nearly three times M5's resistance and overstates insertion delay.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)

proc run_hook {name} {
  set hook $::env(HOOKS_DIR)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Options that a command takes only in the place-and-route tool at hand.
# The tool's hook file options.tcl sets tool_options(NAME) for the calls
# that name NAME; without it the calls take OpenROAD's options alone.
proc tool_options {name} {
  if {[info exists ::tool_options($name)]} {
    return $::tool_options($name)
  }
  return {}
}
run_hook options

proc save_stage {} {
  write_db $::env(STAGE_OUT)
}

proc um {value} {
  ord::microns_to_dbu $value
}

# Hold repair at the level's margin, with the level's hold_cells allowed for
# this repair alone. Macros matched by macro_hold_uncertainty
# {pattern value} get that hold uncertainty on their clock pins in every
# mode while the repair runs; it stands in place of the clocks' own, so the
# macros' inputs keep value minus that much more margin than the rest.
proc repair_hold {args} {
  set pins {}
  if {[info exists ::macro_hold_uncertainty]} {
    lassign $::macro_hold_uncertainty pattern value
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern" *] -filter "is_clock == 1"]
    if {[llength $pins] == 0} {
      error "repair_hold: no clock pin on a macro $pattern"
    }
  }
  set modes func
  if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
    lappend modes shift
  }
  if {[llength $pins] > 0} {
    foreach mode $modes {
      set_mode $mode
      set_clock_uncertainty -hold $value $pins
    }
    set_mode func
  }
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $::hold_margin {*}$args
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
  if {[llength $pins] > 0} {
    foreach mode $modes {
      set_mode $mode
      unset_clock_uncertainty -hold $pins
    }
    set_mode func
  }
}
