# Extraction of the routed wires, for the timer

# The timer reads the wires from a SPEF file, as sign-off does. Parasitics
# left in the session after extraction reached no timing: the lane's clock
# tree came out about 65 ps short, and so did its timing views.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
