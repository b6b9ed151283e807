# Tools of the flow: synthesis by gatesyn, place and route by laypnr.
# The Makefile reads only the variables below.

# Threads of each level, pinned: the lane and the top run side by side
THREADS_tofd_lane := 8
THREADS_tofd_top := 6

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_COMMAND = $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
# The synthesis log's summary of cells, area and the estimated clock
SYNTH_SUMMARY := grep -h "FLOW-040"

PNR := laypnr
pnr_command = $(PNR) -exit -no_init -no_splash -threads $(THREADS_$(1))
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | tail -n 1)

# Tool-specific settings that the stage scripts source, when present
HOOKS_DIR := tools/hooks

# Equivalence checks
include tools/eqcheck.mk
