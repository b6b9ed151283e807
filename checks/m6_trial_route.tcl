# Trial route through the reserved M6 bands of the top, in a scratch session

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)
set_thread_count $::env(TRIAL_THREADS)

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]

# Band heights from the placed lanes
set bands {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(TRIAL_MACRO)} {
    continue
  }
  set base [lindex [$inst getLocation] 1]
  set height [$master getHeight]
  foreach centre {0.166667 0.5 0.833333} {
    lappend bands [list [expr {round($base + ($centre - 1.0 / 18) * $height)}] [expr {round($base + ($centre + 1.0 / 18) * $height)}]]
  }
}
set bands [lsort -unique -integer -index 0 $bands]
if {![llength $bands]} {
  error "m6_trial_route: no placed $::env(TRIAL_MACRO)"
}

# Only the macros and the supply wiring stay, as the SoC's wires will find
# them
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

# The reservation itself: the M6 obstructions over the bands
set freed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} {
    continue
  }
  foreach band $bands {
    lassign $band low high
    if {[$box yMax] > $low && [$box yMin] < $high} {
      odb::dbObstruction_destroy $obstruction
      incr freed
      break
    }
  }
}
puts "m6_trial_route: [llength $bands] bands, $freed M6 obstructions taken out"

# Dummy nets on tracks spread over each band, from the west edge to the
# east edge
set tracks [[$block findTrackGrid $m6] getGridY]
set pin_length [ord::microns_to_dbu 0.2]
set half_width [expr {[$m6 getWidth] / 2}]
set nets_per_band $::env(TRIAL_NETS)
set number 0
foreach band $bands {
  lassign $band low high
  set inside [lmap y $tracks { expr {$y - $half_width > $low && $y + $half_width < $high ? $y : [continue]} }]
  if {[llength $inside] < $nets_per_band} {
    error "m6_trial_route: [llength $inside] M6 tracks in the band [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um"
  }
  for {set k 0} {$k < $nets_per_band} {incr k} {
    set y [lindex $inside [expr {($k + 1) * [llength $inside] / ($nets_per_band + 1)}]]
    set net [odb::dbNet_create $block "m6_trial_${number}_$k"]
    $net setSigType SIGNAL
    foreach {side x1 x2} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
      set bterm [odb::dbBTerm_create $net "m6_trial_${number}_${k}_$side"]
      $bterm setIoType [expr {$side eq "west" ? "INPUT" : "OUTPUT"}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 $x1 [expr {$y - $half_width}] $x2 [expr {$y + $half_width}]
      $pin setPlacementStatus FIRM
    }
  }
  incr number
}

set_routing_layers -signal $::env(TRIAL_LAYERS)
global_route
detailed_route -output_drc $::env(TRIAL_DRC) -verbose 0
if {![file exists $::env(TRIAL_DRC)]} {
  close [open $::env(TRIAL_DRC) w]
}
write_def $::env(TRIAL_OUTPUT)
