# Options of laypnr's own, which the stage scripts pass on through
# tool_options (flow/open.tcl). Sourced by every stage after the level's
# settings.

# The tree builder spends skew on timing unless -max_skew bounds it.
set tool_options(clock_tree_synthesis) [list -max_skew $clock_max_skew]

# Slew repair leaves the nets of ports under set_case_analysis (scan_mode,
# scan_en) with all their loads unless -case_ports is given.
set tool_options(repair_design) {-case_ports}

# Hold repair after routing: -hold_missed_only pads only the ends under the
# margin, for a level that sets routed_hold_missed_only.
if {[info exists routed_hold_missed_only] && $routed_hold_missed_only} {
  set tool_options(routed_hold) {-hold_missed_only}
}
