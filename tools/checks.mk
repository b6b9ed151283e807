# Simulator of the project's own checks: Poppy, in four states.
# checks/checks.mk reads only the names below.

CHECK_THREADS ?= 4

# $(1) file list, $(2) top module, $(3) seed
check_sim = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) -f $(1) --top $(2) --seed $(3)

# A second root module beside the top, for a probe that reads the design by hierarchical names
# $(1) module
check_sim_root = --top $(1)

# Netlists run without the cell models' timing checks and path delays
CHECK_SIM_NETLIST := -nospecify
