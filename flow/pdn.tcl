# Taps and power grid

source flow/open.tcl
run_hook pdn

set block [ord::get_db_block]

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $row_halo 0] \
  -halo_width_y [lindex $row_halo 1]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: rails, then straps upwards
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layers
add_pdn_stripe -grid core -layer M1 -width [dict get $rail width] -pitch [dict get $rail pitch] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width [dict get $rail width] -pitch [dict get $rail pitch] -offset 0 -followpins
foreach {layer strap} $straps {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach connect $connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Macro grids: the macros' own supply pins joined from the straps above
foreach {macro connect} $macro_connects {
  lassign $connect lower upper cut_pitch
  define_pdn_grid -name $macro -voltage_domains CORE -macro -cells $macro -halo [lrepeat 4 $macro_halo]
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $macro -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $macro -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

pdngen

# Reserved M6 bands
# The bands' obstructions keep the router out; here we take out any M6
# strap or via into M6 that the grid put inside a band.
set die [$block getDieArea]
set spans [lmap span [m6_band_spans [ord::dbu_to_microns [$die dy]]] {
  lmap value $span { um $value }
}]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ne "M6"} {
        continue
      }
      foreach span $spans {
        lassign $span low high
        if {[$box yMax] > $low && [$box yMin] < $high} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed M6 shapes taken out of the reserved bands"

save_stage
