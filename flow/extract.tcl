# Extraction of the routed wires, for the timer

# The timer reads the wires from a SPEF file, as sign-off does. Parasitics
# left in the session after extraction reached no timing: the lane's clock
# tree came out about 65 ps short, and so did its timing views. Reading
# the constraints again searches for the port budgets' reference register
# and leaves reduced nets behind, so the stages read the file once more
# after that.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
