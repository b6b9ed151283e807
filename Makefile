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
STAGES_tofd_lane := floorplan pins pdn gplace place
STAGES_tofd_top := floorplan pins macros pdn gplace place

MACRO_LEFS_tofd_lane :=
MACRO_LIBS_tofd_lane :=
BLACKBOXES_tofd_lane :=
MACRO_LEFS_tofd_top := $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(LANE_VIEWS)/tofd_lane.lef
MACRO_LIBS_tofd_top := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib) $(LANE_VIEWS)/tofd_lane_slow.lib
BLACKBOXES_tofd_top := tofd_lane

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/open.tcl
STAGE_HELPERS_floorplan := flow/scan_swap.tcl
STAGE_HELPERS_gplace := flow/scan_stitch.tcl

rtl_files = $(shell $(PYTHON) scripts/design_files.py $(1))

.PHONY: all lane top lane-views check-floorplan test-check-floorplan check-slack early picture ci clean-lane clean-top FORCE
all: top

lane: $(BUILD)/tofd_lane/place.def
top: $(BUILD)/tofd_top/place.def lane-views
lane-views: $(LANE_VIEWS)/tofd_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/tofd_lane_$(corner).lib)

FORCE:

# Environment of every tool run of a level
level_env = DESIGN=$(1) RESULTS=$(BUILD)/$(1) REPORTS=$(BUILD)/$(1)/reports THREADS=$(THREADS) \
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
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log || true

$(BUILD)/$(1)/stamps/synth.sig: $$(call rtl_files,$(1)) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(MACRO_LIBS_$(1)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$(filter-out FORCE,$$^) --text "$(SYNTH_VERSION)" --text "$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(THREADS)"

$(1)-synth: $(BUILD)/$(1)/synth.v
.PHONY: $(1)-synth
endef

# Place-and-route stages: $(1) level, $(2) stage, $(3) the previous result
define stage_rules
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sig
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@$(call level_env,$(1)) STAGE_IN=$(3) STAGE_OUT=$$@ DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $$(PNR_COMMAND) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

$(BUILD)/$(1)/stamps/$(2).sig: $(3) flow/$(2).tcl flow/$(1).tcl $(FLOW_COMMON) $(STAGE_HELPERS_$(2)) $(wildcard $(HOOKS_DIR)/$(2).tcl) $(CONSTRAINTS) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$(filter-out FORCE,$$^) --text "$(PNR_VERSION) $(THREADS)" --text "$(DONT_USE_CELLS)"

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

# Placed DEF, written by the place stage beside its database
$(BUILD)/%/place.def: $(BUILD)/%/place.odb
	@test -f $@

# Lane abstract for the top, by our own writer
$(LANE_VIEWS)/tofd_lane.lef: $(BUILD)/tofd_lane/place.def flow/lane_abstract.py flow/tcl_settings.py flow/tofd_lane.tcl
	@mkdir -p $(@D)
	$(PYTHON) flow/lane_abstract.py --def $< --settings flow/tofd_lane.tcl -o $@

# One session a corner, so that each view has its own corner's delays
define view_rules
$(LANE_VIEWS)/tofd_lane_$(1).lib: $(BUILD)/tofd_lane/place.odb flow/timing_view.tcl flow/open.tcl $(CONSTRAINTS)
	@mkdir -p $$(@D)
	@echo "$(1) timing view of tofd_lane"
	@$(call level_env,tofd_lane) CORNER_LIBS="$(call corner_libs,$(2))" STAGE_IN=$$< VIEW=$$@ VIEW_NAME=tofd_lane_$(1) \
	  TOFD_TIMING_VIEW=1 DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $$(PNR_COMMAND) flow/timing_view.tcl > $(BUILD)/tofd_lane/logs/view_$(1).log 2>&1 || { tail -n 30 $(BUILD)/tofd_lane/logs/view_$(1).log; exit 1; }
endef
$(foreach view,$(VIEW_CORNERS),$(eval $(call view_rules,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))))))

# Checks and pictures
check-floorplan: $(BUILD)/tofd_lane/place.def $(BUILD)/tofd_top/place.def
	$(PYTHON) scripts/check_floorplan.py --level tofd_lane --def $(BUILD)/tofd_lane/place.def --settings flow/tofd_lane.tcl \
	  $(addprefix --lef ,$(CELL_LEFS))
	$(PYTHON) scripts/check_floorplan.py --level tofd_top --def $(BUILD)/tofd_top/place.def --settings flow/tofd_top.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS_tofd_top))

test-check-floorplan:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

# Placed timing at the slow corner must be within 5% of the core period
SLACK_LIMIT_PS := -33.35
check-slack: $(BUILD)/tofd_lane/place.def $(BUILD)/tofd_top/place.def
	@for level in $(LEVELS); do \
	  awk -v level=$$level -v limit=$(SLACK_LIMIT_PS) '/worst slack max/ { print level ": worst setup slack " $$4 " ps"; exit ($$4 < limit) }' \
	    $(BUILD)/$$level/reports/place_wns.txt || exit 1; \
	done

# Sign-off's early checks on the placed layouts
early: $(BUILD)/tofd_lane/place.def $(BUILD)/tofd_top/place.def lane-views
	signoff run signoff/tofd_lane.toml --early $(BUILD)/tofd_lane/place.def
	signoff run signoff/tofd_top.toml --early $(BUILD)/tofd_top/place.def

picture: $(BUILD)/tofd_top/place.png
$(BUILD)/tofd_top/place.png: $(BUILD)/tofd_top/place.def flow/picture.tcl
	DEF=$< IMAGE=$@ TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_tofd_top)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/tofd_top/logs/picture.log 2>&1

# Continuous integration: each step prints CI PASS or CI FAIL with its name
define ci_step
ci-$(1):
	@mkdir -p $(BUILD)
	@if $(2) > $(BUILD)/ci-$(1).log 2>&1; then echo "CI PASS $(1)"; \
	  else tail -n 30 $(BUILD)/ci-$(1).log; echo "CI FAIL $(1)"; exit 1; fi
.PHONY: ci-$(1)
ci: ci-$(1)
endef
$(eval $(call ci_step,flow-lane,$(MAKE) lane))
$(eval $(call ci_step,flow-top,$(MAKE) top))
$(eval $(call ci_step,floorplan-check-test,$(MAKE) test-check-floorplan))
$(eval $(call ci_step,floorplan-check,$(MAKE) check-floorplan))
$(eval $(call ci_step,placed-slack,$(MAKE) check-slack))
$(eval $(call ci_step,early-lane,signoff run signoff/tofd_lane.toml --early $(BUILD)/tofd_lane/place.def))
$(eval $(call ci_step,early-top,signoff run signoff/tofd_top.toml --early $(BUILD)/tofd_top/place.def))
ci-flow-top: ci-flow-lane
ci-floorplan-check ci-placed-slack ci-early-lane: ci-flow-lane
ci-floorplan-check ci-placed-slack ci-early-top: ci-flow-top

clean-lane:
	rm -rf $(BUILD)/tofd_lane
clean-top:
	rm -rf $(BUILD)/tofd_top
