# Port drive and load, both levels and modes

# Timing views are written with TOFD_TIMING_VIEW set: the view would count
# the driver's delay into every arc of the block, so we leave it out there.
if {![info exists ::env(TOFD_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
