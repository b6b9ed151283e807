# tofd_top settings, by stage

# Floorplan
# The die follows from the lane's abstract: eight lanes in a row along the
# south edge with their channels and side margins, a strip of rows under
# them for the PHY input buffers, and the SRAMs and shared logic north.
set site_name asap7sc7p5t
set core_margin 2.16
set lanes 8
set lane_channel 8.1
set side_margin 18.9
set phy_strip 10.8
set north_height 118.8

source flow/m6_bands.tcl

proc lane_master {} {
  [ord::get_db] findMaster tofd_lane
}

proc lane_size {} {
  set master [lane_master]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc lane_origin {index} {
  lassign [lane_size] width
  list [expr {$::side_margin + $index * ($width + $::lane_channel)}] [expr {$::core_margin + $::phy_strip}]
}

proc die_plan {} {
  lassign [lane_size] width height
  list [expr {2 * $::side_margin + $::lanes * $width + ($::lanes - 1) * $::lane_channel}] \
    [expr {2 * $::core_margin + $::phy_strip + $height + $::north_height}]
}

# The lanes' bands, kept clear across the whole die width
proc m6_band_spans {die_height} {
  lassign [lane_size] width height
  set base [lindex [lane_origin 0] 1]
  lmap band $::m6_bands {
    lassign $band centre size
    list [expr {$base + ($centre - $size / 2) * $height}] [expr {$base + ($centre + $size / 2) * $height}]
  }
}

# Routing: M1 for pin access only; M8 and M9 carry power
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M6

# Pins
# Each lane's PHY port lies on the south edge under the lane; everything
# else is on the north edge: the ring west, clocks, resets and scan in the
# middle, the result stream east.
proc pin_plan {die_width die_height} {
  lassign [lane_size] width
  set groups {}
  for {set index 0} {$index < $::lanes} {incr index} {
    set x [lindex [lane_origin $index] 0]
    set ports {}
    for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
      lappend ports "phy_data\[$bit\]"
    }
    for {set bit [expr {3 * $index}]} {$bit < 3 * ($index + 1)} {incr bit} {
      lappend ports "phy_type\[$bit\]"
    }
    lappend ports "lane_rclk\[$index\]" "lane_rst_n\[$index\]"
    lappend groups [list south {M5} [expr {($x + 0.06 * $width) / $die_width}] [expr {($x + 0.94 * $width) / $die_width}] $ports]
  }
  lappend groups {north {M5 M3} 0.10 0.38 {ring_clk ring_rst_n ring_req_valid ring_req_ready ring_req_write ring_req_addr[*] ring_req_wdata[*] ring_rsp_valid ring_rsp_error ring_rsp_rdata[*]}}
  lappend groups {north {M5 M3} 0.40 0.60 {core_clk core_rst_n scan_clk scan_mode scan_en scan_in[*] scan_out[*]}}
  lappend groups {north {M5 M3} 0.62 0.90 {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata[*]}}
  return $groups
}

# Macros
# Track SRAMs next to the tracker at the centre, calibration SRAMs further
# out, each with its pin edge (west, M4) towards the centre: mirrored on the
# west side. The channel in front of the pins holds their hold buffers.
# Each block's pins must meet the top's tracks: a lane's M3 and M5 pins
# need its x on a multiple of both pitches and of the site, an SRAM's M4
# pins its y on the M4 pitch and the row height.
set lane_grid 0.432
set sram_grid 2.16
set receive_band 15.12
set sram_channel 16.2
set sram_centre_gap 97.2
set sram_order {fakeram_256x128 fakeram_256x128 fakeram_256x64 fakeram_256x64}

# Power grid
# Rails on M1 and M2, M5 and M6 straps as in the lane (M6 outside the
# bands), M7 down to the lanes' M6 pins, and the M8 and M9 meshes that the
# bumps feed.
# The channels between the lanes carry only wires: the row halo takes
# their rows out, and the taps with them.
set tap_distance 25
set row_halo {4.2 2.0}
set macro_halo 2.0
set power_pin_layers {M9}
set rail {width 0.018 pitch 0.54}
set straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.224 pitch 10.8 offset 2.0}
  M8 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
  M9 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
}
set connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 {0.34 0.08}} {M7 M8} {M8 M9 0.114}}
set macro_connects {
  tofd_lane {M6 M7 {0.34 0.08}}
  fakeram_256x128 {M4 M5}
  fakeram_256x64 {M4 M5}
}

# Global placement
set place_density 0.60
set band_height_um 5.0

# Placement: a buffer on every input port
set port_buffer BUFx4_ASAP7_75t_L

# Scan chains of the top's own flops; the lanes' chains are wired in the RTL.
# Four core chains in x strips keep each one shorter than a lane's longest.
# Chains 34 to 36 take the port pairs above the lanes', so that every other
# index stays where it was.
set synchronizer_first_stage {*.meta*}
set scan_chains {
  {core_clk 0 34 35 36}
  {ring_clk 1}
}

# Clock tree: LVT buffers, skew bounded
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 50

# One buffer behind the core clock mux delays the top's own registers to
# the lanes' mean arrival: flat timing of the five-engine layouts put the
# lanes' registers 18 ps after the top's at SS.
set core_tree_trim BUFx4_ASAP7_75t_L

# In the shift mode flat timing put the lanes' registers about 100 ps after
# the top's at FF and about 95 ps at SS, much of it in wires. The muxes'
# scan inputs get buffers of about 14 ps at FF and 25 ps at SS each: seven
# left the AXI input's hold in shift 27 ps short at SS. Placement repair
# now also buffers the scan clock ahead of the core mux, and with five the
# lanes' status outputs into desk_ctrl missed hold in shift by 0.6 ps at
# SS, while the paths from the top into the lanes kept 25 ps at FF. Four
# leave both directions a margin.
set scan_mux_delay {BUFx4_ASAP7_75t_L 4}

# The lanes' scan clock pins get a tree of their own, in the strip above
# the lanes
set scan_tree_buffer BUFx16f_ASAP7_75t_L
set scan_tree_leaf_buffer BUFx8_ASAP7_75t_L
set scan_tree_offset 3.0

# Timing repair after the tree
# The routed flow reads hold within 0.2 ps of sign-off at its worst end, so
# the margin only covers that and the rounding of the last repair: 3 ps.
# The SRAMs have typical views alone, and their inputs keep 25 ps beyond
# the constraints: 22 ps more hold uncertainty on their clock pins during
# hold repair (32 ps where the constraints give 10).
set setup_margin 5
set hold_margin 3
set macro_hold_uncertainty {fakeram_* 32}

# Hold repair may use the kit's hold buffers, which the don't-use list keeps
# from every other step. The RVT ones give 20 to 45 ps at FF for the area
# of a BUFx2 to a BUFx4, which give 23 and 30 ps.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# No hold repair on the global routes. Their estimates read hold a few
# picoseconds short at many scan hops and register inputs that meet it once
# the routes are extracted. On one layout this repair put in 4,429 of the
# top's 6,044 hold buffers, and the final wires needed 4,100 of the 6,044 in
# neither mode. Hold is repaired again after detailed routing, on the
# extracted wires.
set global_route_hold 0

# After routing, hold repair pads only the ends under the margin, where the
# tool offers that (tool_options routed_hold). By default it also pads ends
# that meet it, which took 7,900 buffers for 164 ends on the routed top.
# The timing ECO mends what is left.
set routed_hold_missed_only 1

# Timing ECO after routing
# The hold repair pads shared stretches of logic, and a path through such a
# pad can then miss setup where its own branch needed none. The registers
# behind m_axis_tready are the main case: the port's budgets of 333 ps and
# 0 leave each a window of a few tens of picoseconds once the derates over
# both trees are counted. The ECO takes such pads out and pads the early
# paths on their own branches. A buffer adds about 25 ps at SS and 12 ps at
# FF in RVT, less in LVT and SLVT.
# The ECO keeps 1 ps of setup at every end it pads: the routed flow reads
# setup 1 to 4 ps below sign-off (+5.6 against +6.7 ps at the top, +48.1
# against +52.2 ps in the lane), so that stays met there.
set eco_setup_target 1
set eco_hold_target $hold_margin
set eco_hold_scenes {slow fast shift_slow shift_fast}
set eco_removable {hold* eco_hold_*}
set eco_hold_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# Where a new buffer costs too much setup, a hold buffer of the early path
# becomes a slower one of these, in order of their delay at FF into a short
# hop: 20, 23, 28, 30, 36 and 45 ps.
set eco_slower_cells {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx4_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_buffers_per_end 6
set eco_swaps_per_end 4
set eco_rounds 3

# Routing
set route_adjustments {M2 0.5 M3 0.3}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
