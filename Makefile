# tofd implementation flow; results go to build/LEVEL/

# A stage keeps a stamp of its inputs' content and is redone only when that
# content changes, whatever the files' dates say.

include tools/tools.mk

SHELL := /bin/bash
BUILD := build
PYTHON ?= python3

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Slow corner. Flops and clock gates come from the LVT library alone, the
# logic from all three thresholds.
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
VIEW_CORNERS := slow:SS typical:TT fast:FF

# Cells left out: the kit's congestion list, latches, and the flops that
# have no scan twin. Synthesis also leaves out the scan flops themselves,
# which replace the plain ones after the floorplan.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

SRAMS := fakeram_256x128 fakeram_256x64
LANE_VIEWS := $(BUILD)/tofd_lane/views

# Levels
LEVELS := tofd_lane tofd_top
STAGES_tofd_lane := floorplan pins pdn gplace place cts grt drt fill final
STAGES_tofd_top := floorplan pins macros pdn gplace place cts grt drt eco fill final

# Stages timed at the slow and fast corners in both modes, and those
# behind the tree
TWO_CORNER_STAGES := cts grt drt eco fill final
TREE_STAGES := grt drt eco fill final

MACRO_LEFS_tofd_lane :=
MACRO_LIBS_tofd_lane :=
BLACKBOXES_tofd_lane :=
MACRO_LEFS_tofd_top := $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(LANE_VIEWS)/tofd_lane.lef
MACRO_LIBS_tofd_top := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib) $(LANE_VIEWS)/tofd_lane_slow.lib
MACRO_FAST_LIBS_tofd_top := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib) $(LANE_VIEWS)/tofd_lane_fast.lib
BLACKBOXES_tofd_top := tofd_lane

CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON_CONSTRAINTS := constraints/boundary.sdc constraints/derates.sdc constraints/ring_crossings.sdc
level_constraints = $(COMMON_CONSTRAINTS) $(wildcard constraints/$(1)_*.sdc)
FLOW_COMMON := flow/open.tcl $(wildcard $(HOOKS_DIR)/options.tcl)
STAGE_HELPERS_floorplan := flow/scan_swap.tcl
STAGE_HELPERS_gplace := flow/scan_stitch.tcl
STAGE_HELPERS_cts := flow/scan_stitch.tcl
STAGE_HELPERS_drt := flow/extract.tcl
STAGE_HELPERS_eco := flow/extract.tcl
STAGE_HELPERS_final := flow/extract.tcl

rtl_files = $(shell $(PYTHON) scripts/design_files.py $(1))

.PHONY: all lane top lane-views check-floorplan test-check-floorplan test-recovery-arcs check-slack early picture doc-picture ci signoff clean-lane clean-top FORCE
all: top

lane: $(BUILD)/tofd_lane/final.gds
top: $(BUILD)/tofd_top/final.gds lane-views
lane-views: $(LANE_VIEWS)/tofd_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/tofd_lane_$(corner).lib)

FORCE:

# Environment of every tool run of a level
level_env = DESIGN=$(1) RESULTS=$(BUILD)/$(1) REPORTS=$(BUILD)/$(1)/reports THREADS=$(THREADS_$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" CORNER_LIBS="$(SLOW_LIBS)" \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" HOOKS_DIR=$(HOOKS_DIR) \
  SDC=constraints/$(1)_func.sdc

# Synthesis
define synth_rules
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sig
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "synthesis of $(1)"
	@$(call level_env,$(1)) SYNTH_DIR=$(BUILD)/$(1)/reports SYNTH_NETLIST=$$@ SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_LIBS="$(SLOW_LIBS)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" BLACKBOXES="$(BLACKBOXES_$(1))" \
	  RTL_FILES="$$(call rtl_files,$(1))" SYNTH_SDC=constraints/$(1)_func.sdc \
	  $$(SYNTH_COMMAND) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/$(1)/logs/synth.log || true

$(BUILD)/$(1)/stamps/synth.sig: $$(call rtl_files,$(1)) $(call level_constraints,$(1)) $(SYNTH_SCRIPT) $(MACRO_LIBS_$(1)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$(filter-out FORCE,$$^) --text "$(SYNTH_VERSION)" --text "$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(THREADS_$(1))"

$(1)-synth: $(BUILD)/$(1)/synth.v
.PHONY: $(1)-synth
endef

# Place-and-route stages: $(1) level, $(2) stage, $(3) the previous result
define stage_rules
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sig
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@$(call level_env,$(1)) STAGE_IN=$(3) STAGE_OUT=$$@ DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(if $(filter $(2),$(TWO_CORNER_STAGES)),FAST_LIBS="$(FAST_LIBS)" MACRO_FAST_LIBS="$(MACRO_FAST_LIBS_$(1))" SHIFT_SDC=constraints/$(1)_shift.sdc) \
	  $(if $(filter $(2),$(TREE_STAGES)),CLOCK_TREE_BUILT=1) \
	  $$(call pnr_command,$(1)) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

$(BUILD)/$(1)/stamps/$(2).sig: $(3) flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $(STAGE_HELPERS_$(2)) $(wildcard $(HOOKS_DIR)/$(2).tcl) $(call level_constraints,$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) $(if $(filter $(2),$(TWO_CORNER_STAGES)),$(MACRO_FAST_LIBS_$(1))) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$(filter-out FORCE,$$^) --text "$(PNR_VERSION) $(THREADS_$(1))" --text "$(DONT_USE_CELLS)"

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# Each stage reads the result of the one before it
$(foreach level,$(LEVELS),\
  $(eval previous := $(BUILD)/$(level)/synth.v)\
  $(foreach stage,$(STAGES_$(level)),\
    $(eval INPUT_$(level)_$(stage) := $(previous))\
    $(eval previous := $(BUILD)/$(level)/$(stage).odb)))

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),\
  $(eval $(call stage_rules,$(level),$(stage),$(INPUT_$(level)_$(stage))))))

# Placed and final DEF, written by their stages beside the database
$(BUILD)/%/place.def: $(BUILD)/%/place.odb
	@test -f $@
$(BUILD)/%/final.def: $(BUILD)/%/final.odb
	@test -f $@

# GDS: the final DEF with the kit's cells and, at the top, the lane's GDS.
# The SRAMs come as abstracts alone and stay empty.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_tofd_lane :=
GDS_BLOCKS_tofd_top := $(BUILD)/tofd_lane/final.gds
GDS_EMPTY_tofd_lane :=
GDS_EMPTY_tofd_top := fakeram_.*
define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds_merge.py $(GDS_BLOCKS_$(1))
	@echo "GDS of $(1)"
	@$(PYTHON) flow/gds_merge.py --def $$< --top $(1) --tech $(KLAYOUT_TECH) \
	  $$(addprefix --lef ,$$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1)))) \
	  $$(addprefix --gds ,$(CELL_GDS) $(GDS_BLOCKS_$(1))) --allow-empty "$(GDS_EMPTY_$(1))" -o $$@ \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Lane abstract for the top from the routed lane, by our own writer
$(LANE_VIEWS)/tofd_lane.lef: $(BUILD)/tofd_lane/final.def flow/lane_abstract.py flow/tcl_settings.py flow/tofd_lane.tcl
	@mkdir -p $(@D)
	$(PYTHON) flow/lane_abstract.py --def $< --settings flow/tofd_lane.tcl -o $@

# One session a corner and a mode, so that each view has its own corner's
# delays. The reset pins reach only the clear pins of the reset
# synchronizers and the lane-ready flag; each session confirms it. The
# functional session gives their checks against the functional clocks, the
# shift session those against scan_clk, on which the synchronizers run in
# that mode; the shift checks are joined into the one view that both modes
# at the top read, and all are written as the recovery checks that they are.
LANE_RESET_PINS := core_rst_n lane_rst_n ring_rst_n
LANE_VIEW_PARTS := $(BUILD)/tofd_lane/view_parts
define view_rules
$(LANE_VIEW_PARTS)/tofd_lane_$(1)_$(3).lib: $(BUILD)/tofd_lane/final.odb flow/timing_view.tcl $(FLOW_COMMON) flow/extract.tcl $(call level_constraints,tofd_lane)
	@mkdir -p $$(@D)
	@echo "$(1) timing view of tofd_lane, $(3) mode"
	@$(call level_env,tofd_lane) SDC=constraints/tofd_lane_$(3).sdc CORNER_LIBS="$(call corner_libs,$(2))" STAGE_IN=$$< VIEW=$$@ \
	  VIEW_NAME=tofd_lane_$(1)_$(3) LIBRARY_NAME=tofd_lane_$(1)$(if $(filter shift,$(3)),_shift) TOFD_TIMING_VIEW=1 CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(DONT_USE_CELLS)" RESET_PINS="$(LANE_RESET_PINS)" \
	  $$(call pnr_command,tofd_lane) flow/timing_view.tcl > $(BUILD)/tofd_lane/logs/view_$(1)_$(3).log 2>&1 || { tail -n 30 $(BUILD)/tofd_lane/logs/view_$(1)_$(3).log; exit 1; }
endef
define view_join_rules
$(LANE_VIEWS)/tofd_lane_$(1).lib: $(LANE_VIEW_PARTS)/tofd_lane_$(1)_func.lib $(LANE_VIEW_PARTS)/tofd_lane_$(1)_shift.lib flow/recovery_arcs.py
	@mkdir -p $$(@D)
	@$(PYTHON) flow/recovery_arcs.py $(addprefix --pin ,$(LANE_RESET_PINS)) --join $$(word 2,$$^) --join-clock scan_clk $$< -o $$@ \
	  > $(BUILD)/tofd_lane/logs/view_$(1)_join.log 2>&1 || { cat $(BUILD)/tofd_lane/logs/view_$(1)_join.log; exit 1; }
endef
$(foreach view,$(VIEW_CORNERS),$(foreach mode,func shift,$(eval $(call view_rules,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))),$(mode)))))
$(foreach view,$(VIEW_CORNERS),$(eval $(call view_join_rules,$(word 1,$(subst :, ,$(view))))))

# Checks and pictures
check-floorplan: $(BUILD)/tofd_lane/place.def $(BUILD)/tofd_top/place.def
	$(PYTHON) scripts/check_floorplan.py --level tofd_lane --def $(BUILD)/tofd_lane/place.def --settings flow/tofd_lane.tcl \
	  $(addprefix --lef ,$(CELL_LEFS))
	$(PYTHON) scripts/check_floorplan.py --level tofd_top --def $(BUILD)/tofd_top/place.def --settings flow/tofd_top.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS_tofd_top))

test-check-floorplan:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

# The lane view's reset-pin rewrite and join, on hand-written views
test-recovery-arcs:
	$(PYTHON) -m pytest -q tests/test_recovery_arcs.py

# Placed timing at the slow corner must be within 5% of the core period in
# every path group but the PHY port's, whose budget counts on the lane
# clock's tree (flow/place.tcl)
SLACK_LIMIT_PS := -33.35
check-slack: $(BUILD)/tofd_lane/place.def $(BUILD)/tofd_top/place.def
	@for level in $(LEVELS); do \
	  $(PYTHON) scripts/placed_slack.py --level $$level --limit $(SLACK_LIMIT_PS) --except phy_port \
	    $(BUILD)/$$level/reports/place_slack_groups.txt || exit 1; \
	done

# Sign-off's early checks on the placed layouts
early: $(BUILD)/tofd_lane/place.def $(BUILD)/tofd_top/place.def lane-views
	signoff run signoff/tofd_lane.toml --early $(BUILD)/tofd_lane/place.def
	signoff run signoff/tofd_top.toml --early $(BUILD)/tofd_top/place.def

picture: $(BUILD)/tofd_top/place.png
$(BUILD)/tofd_top/place.png: $(BUILD)/tofd_top/place.def flow/picture.tcl
	DEF=$< IMAGE=$@ RESOLUTION=0.15 TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tofd_top)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/tofd_top/logs/picture.log 2>&1

# Routed levels for the README: the top about 1200 pixels wide, the lane
# about 500 pixels high
doc-picture: doc/tofd_top.png doc/tofd_lane.png
doc/tofd_top.png: $(BUILD)/tofd_top/final.def flow/picture.tcl
	DEF=$< IMAGE=$@ RESOLUTION=0.6 TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tofd_top)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/tofd_top/logs/doc_picture.log 2>&1
doc/tofd_lane.png: $(BUILD)/tofd_lane/final.def flow/picture.tcl
	DEF=$< IMAGE=$@ RESOLUTION=0.3 TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tofd_lane)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/tofd_lane/logs/doc_picture.log 2>&1

# Hold buffers of a routed level by the end of each chain and the mode whose
# hold check needs them, with the padded scan hops (scripts/hold_buffers.tcl).
# The table and the list of hops go to the level's reports folder.
define hold_buffer_rules
hold-buffers-$(1): $(BUILD)/$(1)/final.odb scripts/hold_buffers.tcl
	@set -o pipefail; $(call level_env,$(1)) STAGE_IN=$$< CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  FAST_LIBS="$(FAST_LIBS)" MACRO_FAST_LIBS="$(MACRO_FAST_LIBS_$(1))" SHIFT_SDC=constraints/$(1)_shift.sdc \
	  $$(call pnr_command,$(1)) scripts/hold_buffers.tcl > $(BUILD)/$(1)/reports/hold_buffers.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/reports/hold_buffers.log; exit 1; }
	@grep "^HOLD" $(BUILD)/$(1)/reports/hold_buffers.log
endef
$(foreach level,$(LEVELS),$(eval $(call hold_buffer_rules,$(level))))

# Bumps of the top as sign-off's power sources, on its M9 straps
bump-sources: $(BUILD)/tofd_top/final.def scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --def $< --toml signoff/tofd_top.toml
.PHONY: bump-sources hold-buffers-tofd_lane hold-buffers-tofd_top

# Flow checks of a routed level: constraints, macros, supplies, routing and
# slack, from the lists of its final stage
flow-checks-%: $(BUILD)/%/final.odb scripts/flow_checks.py signoff/pending
	$(PYTHON) scripts/flow_checks.py --level $* --build $(BUILD) --pending signoff/pending

# Equivalence of the routed netlists
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# Sign-off: every level rebuilt from nothing, then judged level by level
# A level that fails does not stop the next one from being judged. Give
# SIGNOFF_FLAGS=--record to renew runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The lane is judged while the top is built on its views, and the project's
# checks run beside the top's sign-off, which reads only the built layouts.
signoff:
	rm -rf $(BUILD)/tofd_lane $(BUILD)/tofd_top
	$(MAKE) lane lane-views
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/tofd_lane.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tofd_lane > $(BUILD)/signoff/tofd_lane.log 2>&1 & lane=$$!; \
	$(MAKE) top || status=1; \
	wait $$lane || status=1; \
	cat $(BUILD)/signoff/tofd_lane.log; \
	$(MAKE) -k checks > $(BUILD)/signoff/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/tofd_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tofd_top || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/signoff/checks.log; \
	exit $$status

# Continuous integration: each step prints CI PASS or CI FAIL with its name.
# Run it as make -j3 ci: the top's flow waits for the routed lane, and the
# lane's checks and equivalence then run beside it.
define ci_step
ci-$(1):
	@mkdir -p $(BUILD)
	@if ( $(2) ) > $(BUILD)/ci-$(1).log 2>&1; then echo "CI PASS $(1)"; \
	  else tail -n 30 $(BUILD)/ci-$(1).log; echo "CI FAIL $(1)"; exit 1; fi
.PHONY: ci-$(1)
ci: ci-$(1)
endef
# A comma would split the step's arguments, so the check list is a variable.
# Coverage joined it at the RTL freeze.
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
$(eval $(call ci_step,function-top,signoff run signoff/tofd_top.toml -j 4 --only $(FUNCTION_CHECKS) --out $(BUILD)/ci-function-top))
$(eval $(call ci_step,function-lane,signoff run signoff/tofd_lane.toml -j 4 --only $(FUNCTION_CHECKS) --out $(BUILD)/ci-function-lane))
$(eval $(call ci_step,flow-lane,$(MAKE) tofd_lane-final))
$(eval $(call ci_step,flow-top,$(MAKE) tofd_top-final))
$(eval $(call ci_step,flow-checks-lane,$(MAKE) flow-checks-tofd_lane))
$(eval $(call ci_step,flow-checks-top,$(MAKE) flow-checks-tofd_top))
$(eval $(call ci_step,equivalence-lane,$(MAKE) equivalence-tofd_lane))
$(eval $(call ci_step,equivalence-top,$(MAKE) equivalence-tofd_top))
$(eval $(call ci_step,floorplan-check-test,$(MAKE) test-check-floorplan))
$(eval $(call ci_step,recovery-arcs-test,$(MAKE) test-recovery-arcs))
$(eval $(call ci_step,own-checks-test,$(MAKE) test-checks))
$(eval $(call ci_step,fault-runs,$(MAKE) fault-runs))
$(eval $(call ci_step,floorplan-check,$(MAKE) check-floorplan))
$(eval $(call ci_step,placed-slack,$(MAKE) check-slack))
$(eval $(call ci_step,early-lane,signoff run signoff/tofd_lane.toml --early $(BUILD)/tofd_lane/place.def))
$(eval $(call ci_step,early-top,$(MAKE) lane-views && signoff run signoff/tofd_top.toml --early $(BUILD)/tofd_top/place.def))
ci-flow-top: ci-flow-lane
ci-function-lane: ci-function-top
ci-flow-checks-lane ci-equivalence-lane: ci-flow-lane
ci-flow-checks-top ci-equivalence-top ci-own-checks-test: ci-flow-top
ci-floorplan-check ci-placed-slack ci-early-lane: ci-flow-lane
ci-floorplan-check ci-placed-slack ci-early-top: ci-flow-top

clean-lane:
	rm -rf $(BUILD)/tofd_lane
clean-top:
	rm -rf $(BUILD)/tofd_top

# Hand-off views
include flow/views.mk

# The project's own sign-off checks
-include checks/checks.mk
