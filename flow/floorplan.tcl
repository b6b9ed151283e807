# Floorplan: die, core rows, tracks, reserved M6 bands, scan flops

source flow/open.tcl
run_hook floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell area as placed: synthesized cells with their scan twins
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_L$} [$master getName] -> edge drive]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_L]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Die
if {[info procs die_plan] ne ""} {
  lassign [die_plan] die_width die_height
} else {
  # Taps take two cells a row and one per tap distance, alternating rows
  set row_height 0.27
  set tap_area [expr {0.108 * $row_height}]
  set core_area [expr {($cell_area + $scan_growth) * $placement_growth / $utilization}]
  for {set pass 0} {$pass < 2} {incr pass} {
    set core_width [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {$aspect * $core_width}]
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + 0.5 * $core_width / $tap_distance)}]
    set core_area [expr {($cell_area + $scan_growth + $taps * $tap_area) * $placement_growth / $utilization}]
  }
  set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.054) * 0.054}]
  set core_height [expr {ceil($aspect * sqrt($core_area / $aspect) / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Reserved M6 bands
# Routing obstructions across the whole die width, so that no signal wire
# of ours enters them. The power grid leaves them out as well.
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [m6_band_spans $die_height] {
  lassign $band low high
  odb::dbObstruction_create $block $m6 0 [um $low] [um $die_width] [um $high]
}

source flow/scan_swap.tcl

# Clock cells LVT
# Synthesis builds each clock mux from logic of any threshold, so the cells
# that a clock port drives take their LVT twin, as all clock cells do.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regsub {_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_L} twin]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        puts "clock cell [$inst getName]: $twin"
      }
    }
  }
}

set core [$block getCoreArea]
set core_area_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "cells %.1f um2, scan growth %.1f um2" $cell_area $scan_growth]
puts $report [format "core %.1f um2, cells with scan %.1f%%" $core_area_um2 [expr {100.0 * ($cell_area + $scan_growth) / $core_area_um2}]]
close $report

save_stage
