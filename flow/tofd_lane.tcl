# tofd_lane settings, by stage

# Floorplan
# The core is sized from the synthesized area with the scan flops and taps
# added. Placement repair grows the cells by about placement_growth, which
# we take in, so that the placed cells fill the target.
set site_name asap7sc7p5t
set utilization 0.66
set placement_growth 1.03
set aspect 2.0
set core_margin 1.08

source flow/m6_bands.tcl

# Routing: M1 for pin access only
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5

# Pins, south to north: edge, layers, span as fractions of the edge, ports
set pin_groups {
  {south {M5} 0.06 0.94 {phy_data[*] phy_type[*] lane_rclk lane_rst_n}}
  {north {M5 M3} 0.02 0.20 {ring_in_valid ring_in_data[*]}}
  {north {M5 M3} 0.22 0.78 {core_clk core_rst_n res_valid res_data[*] res_credit desk_tick desk_pop desk_hunt desk_level[*] desk_mark desk_error lane_up lane_id[*] ring_clk ring_rst_n scan_clk scan_mode scan_en scan_in[*] scan_out[*]}}
  {north {M5 M3} 0.80 0.98 {ring_out_valid ring_out_data[*]}}
}

# Power grid
# Rails on M1 and M2, M5 straps upright and M6 straps across, outside the
# reserved bands. The supply pins are the M6 straps.
set tap_distance 25
set row_halo {2.0 2.0}
set macro_halo 2.0
set power_pin_layers {M6}
set rail {width 0.018 pitch 0.54}
set straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_connects {}

# Global placement
set place_density 0.72
set band_height_um 5.0

# Placement: a buffer on every input port
set port_buffer BUFx4_ASAP7_75t_L

# Scan chains: chain number by clock domain, core domain split by x
set synchronizer_first_stage {*.meta*}
set scan_chains {
  {lane_rclk 0}
  {ring_clk 1}
  {core_clk 2 3}
}

# Band spans in microns on a die of this height
proc m6_band_spans {die_height} {
  lmap band $::m6_bands {
    lassign $band centre height
    list [expr {($centre - $height / 2) * $die_height}] [expr {($centre + $height / 2) * $die_height}]
  }
}

# Clock tree: LVT buffers, skew bounded
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40

# Timing repair after the tree
# A new netlist moves the tree's leaves, and the skew across one CORDIC
# stage moved its slack by 20 ps between two such layouts. Repair aims 30 ps
# beyond the constraints so that the lane keeps its setup margin whatever
# the tree does.
set setup_margin 30

# Hold is repaired to 10 ps: flat timing over both levels reads hold inside
# the lane a few picoseconds worse than the lane's own timing does. There is
# no repair on the global routes, whose estimates read many scan hops short
# that meet hold once extracted; the repair after detailed routing pads the
# ends that miss.
set hold_margin 10
set global_route_hold 0

# Hold repair may use the kit's hold buffers, as at the top
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustments {M2 0.5 M3 0.3}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
