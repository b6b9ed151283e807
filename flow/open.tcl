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
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

source flow/$design.tcl

# Previous stage
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(STAGE_IN)
  link_design $design
}

read_sdc $::env(SDC)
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

proc save_stage {} {
  write_db $::env(STAGE_OUT)
}

proc um {value} {
  ord::microns_to_dbu $value
}
