# The project's own sign-off checks, beside the signoff command. Included
# from the Makefile; results go to build/checks/.

checks_default_goal := $(.DEFAULT_GOAL)

include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_CASES := tests/cases/checks
CHECK_LANES := $(foreach lane,0 1 2 3 4 5 6 7,u_lane$(lane))
CHECK_CORNERS := slow:SS fast:FF
CHECK_MODES := func shift
CHECK_STA := sta -no_init -exit
SRAM_LIBS := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib)

corner_name = $(word 1,$(subst :, ,$(1)))
corner_kit = $(word 2,$(subst :, ,$(1)))

# Simulation models: the kit's RVT cells in place, our own for the rest
KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
OWN_MODELS := tb/models/kit_cells.sv $(wildcard rtl/models/*.sv)

# Layout of each level: the routed one, with the flow's netlist and
# extracted parasitics, once the flow has written it; else the placed one,
# with estimated parasitics and ideal clocks. Either netlist is read
# without its taps and fillers.
layout_routed = $(wildcard $(BUILD)/$(1)/final.def)
layout_stage = $(if $(call layout_routed,$(1)),routed,placed)
layout_def = $(if $(call layout_routed,$(1)),$(BUILD)/$(1)/final.def,$(BUILD)/$(1)/place.def)
layout_clocks = $(if $(call layout_routed,$(1)),propagated,ideal)
layout_netlist = $(CHECKS_DIR)/$(1)/$(call layout_stage,$(1)).v
layout_spef = $(CHECKS_DIR)/$(1)/$(call layout_stage,$(1)).spef

LAYOUT_NETLISTS := $(call layout_netlist,tofd_lane) $(call layout_netlist,tofd_top)
TOP_SPEF := - $(call layout_spef,tofd_top) $(foreach lane,$(CHECK_LANES),$(lane) $(call layout_spef,tofd_lane))
FLAT_CLOCKS := $(if $(filter ideal,$(call layout_clocks,tofd_lane) $(call layout_clocks,tofd_top)),ideal,propagated)

.PHONY: checks test-checks check-xcheck check-xcheck-rtl check-xcheck-netlist check-scan check-gray \
  check-flat-timing check-slvt check-m6-bands check-m6-abstract check-m6-routed check-m6-trial doc-gray

checks: check-xcheck check-scan check-gray check-flat-timing check-slvt check-floorplan check-m6-bands check-views check-faults

# Netlists of each level, and estimated parasitics of a placed one
define layout_rules
$(CHECKS_DIR)/$(1)/placed.v: $(BUILD)/$(1)/place.def checks/export_placed.tcl $(MACRO_LEFS_$(1))
	@mkdir -p $$(@D)
	@echo "netlist and estimated parasitics of the placed $(1)"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$(1))" PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$$< \
	  NETLIST=$$(@D)/placed_layout.v SPEF=$(CHECKS_DIR)/$(1)/placed.spef \
	  openroad -no_init -exit checks/export_placed.tcl > $$(@D)/export.log 2>&1 || { tail -n 20 $$(@D)/export.log; exit 1; }
	@$(PYTHON) checks/logic_netlist.py $$(@D)/placed_layout.v -o $$@

# The flow writes the routed netlist and parasitics with the final DEF. We
# take both at once, so that a session never pairs one run's netlist with
# another's parasitics.
$(CHECKS_DIR)/$(1)/routed.v: $(BUILD)/$(1)/final.def checks/logic_netlist.py
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/final.spef $(CHECKS_DIR)/$(1)/routed.spef
	@$(PYTHON) checks/logic_netlist.py $(BUILD)/$(1)/final.v -o $$@
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

$(CHECKS_DIR)/cells.v: $(LAYOUT_NETLISTS) checks/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) checks/cell_models.py --kit $(KIT_MODELS) --netlist $(LAYOUT_NETLISTS) --own $(OWN_MODELS) -o $@

# Four-state check: no control output unknown after reset
# $(1) file list, $(2) log, $(3) further options
xcheck_command = $(call check_sim,$(1),xcheck_tb,1) $(3) > $(2) 2>&1; status=$$?; \
  grep -E "^(FIGURE|xcheck|XCHECK|ERROR)" $(2); [ $$status -eq 0 ] && grep -q "^XCHECK PASS$$" $(2)

check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf "%s\n" $(call rtl_files,tofd_top) $(OWN_MODELS) checks/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/rtl.f
	@echo "four-state check on the RTL"
	@$(call xcheck_command,$(CHECKS_DIR)/xcheck/rtl.f,$(CHECKS_DIR)/xcheck/rtl.log)

check-xcheck-netlist: $(LAYOUT_NETLISTS) $(CHECKS_DIR)/cells.v
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf "%s\n" $(KIT_MODELS) $(CHECKS_DIR)/cells.v $(OWN_MODELS) $(LAYOUT_NETLISTS) checks/xcheck_tb.sv \
	  > $(CHECKS_DIR)/xcheck/netlist.f
	@echo "four-state check on the $(call layout_stage,tofd_lane) lane and the $(call layout_stage,tofd_top) top"
	@$(call xcheck_command,$(CHECKS_DIR)/xcheck/netlist.f,$(CHECKS_DIR)/xcheck/netlist.log,$(CHECK_SIM_NETLIST))

# Scan shift through every chain of each level's stitched netlist
# $(1) top, $(2) netlists, $(3) chains, $(4) bench, $(5) folder, $(6) cell models
scan_command = mkdir -p $(5) \
  && $(PYTHON) checks/scan_chains.py trace --netlist $(2) --kit $(KIT_MODELS) --top $(1) --chains $(3) -o $(5)/chains.json \
  && printf "%s\n" $(KIT_MODELS) $(6) $(OWN_MODELS) $(2) checks/scan_shift.sv checks/$(4).sv > $(5)/files.f \
  && { $(call check_sim,$(5)/files.f,$(4),1) $(CHECK_SIM_NETLIST) \
    +cycles=`$(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" $(5)/chains.json` \
    > $(5)/shift.log 2>&1 || { tail -n 20 $(5)/shift.log; echo "FAIL $(1): the shift simulation stopped"; false; }; } \
  && $(PYTHON) checks/scan_chains.py judge --expected $(5)/chains.json --log $(5)/shift.log

SCAN_CHAINS_tofd_lane := 4
SCAN_CHAINS_tofd_top := 37
SCAN_NETLISTS_tofd_lane := $(call layout_netlist,tofd_lane)
SCAN_NETLISTS_tofd_top := $(LAYOUT_NETLISTS)
SCAN_BENCH_tofd_lane := scan_lane_tb
SCAN_BENCH_tofd_top := scan_top_tb

define scan_rules
check-scan-$(1): $(SCAN_NETLISTS_$(1)) $(CHECKS_DIR)/cells.v
	@echo "scan shift through the $(call layout_stage,$(1)) $(1)"
	@$(call scan_command,$(1),$(SCAN_NETLISTS_$(1)),$(SCAN_CHAINS_$(1)),$(SCAN_BENCH_$(1)),$(CHECKS_DIR)/scan/$(1),$(CHECKS_DIR)/cells.v)
.PHONY: check-scan-$(1)
check-scan: check-scan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# Timing sessions: $(1) corner's kit name; the SRAMs have a typical view only
session_libs = $(call corner_libs,$(1)) $(SRAM_LIBS)

# Gray-coded pointer buses, one session a level and corner
# $(1) kit corner, $(2) netlists, $(3) top, $(4) SDC, $(5) parasitics,
# $(6) clocks, $(7) corner, $(8) instances, $(9) output
gray_command = CHECK_LIBS="$(call session_libs,$(1))" CHECK_NETLISTS="$(2)" CHECK_TOP=$(3) CHECK_SDC=$(4) \
  CHECK_SPEF="$(5)" CHECK_CLOCKS=$(6) CHECK_CORNER=$(7) CHECK_INSTANCES="$(8)" CHECK_OUTPUT=$(9) \
  $(CHECK_STA) checks/gray_buses.tcl

GRAY_INSTANCES_tofd_lane := -
GRAY_INSTANCES_tofd_top := $(CHECK_LANES)
GRAY_NETLISTS_tofd_lane := $(call layout_netlist,tofd_lane)
GRAY_NETLISTS_tofd_top := $(LAYOUT_NETLISTS)
GRAY_SPEF_tofd_lane := - $(call layout_spef,tofd_lane)
GRAY_SPEF_tofd_top := $(TOP_SPEF)
GRAY_CLOCKS_tofd_lane := $(call layout_clocks,tofd_lane)
GRAY_CLOCKS_tofd_top := $(FLAT_CLOCKS)
GRAY_BUSES_tofd_lane := 2
GRAY_BUSES_tofd_top := 16

# $(1) level, $(2) corner
define gray_session_rules
$(CHECKS_DIR)/gray/$(1)_$(call corner_name,$(2)).tsv: $(GRAY_NETLISTS_$(1)) checks/gray_buses.tcl checks/open_flat.tcl $(CONSTRAINTS)
	@mkdir -p $$(@D)
	@echo "Gray-bus arrivals of the $(call layout_stage,$(1)) $(1) at the $(call corner_name,$(2)) corner"
	@$(call gray_command,$(call corner_kit,$(2)),$(GRAY_NETLISTS_$(1)),$(1),constraints/$(1)_func.sdc,$(GRAY_SPEF_$(1)),$(GRAY_CLOCKS_$(1)),$(call corner_name,$(2)),$(GRAY_INSTANCES_$(1)),$$@.part) \
	  > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }
	@mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CHECK_CORNERS),$(eval $(call gray_session_rules,$(level),$(corner)))))

define gray_rules
check-gray-$(1): $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/gray/$(1)_$(call corner_name,$(corner)).tsv)
	@$(PYTHON) checks/gray_buses.py --arrivals $$^ --level $(1) --buses $(GRAY_BUSES_$(1)) \
	  --csv $(CHECKS_DIR)/gray_buses_$(1).csv --rst $(CHECKS_DIR)/gray_buses_$(1).rst
.PHONY: check-gray-$(1)
check-gray: check-gray-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call gray_rules,$(level))))

# Hand-off page of the 16 buses from the routed levels, written into doc/.
# It is rewritten on every call, because a page in a fresh checkout is newer
# than any session. GRAY_RUN names the run that made the layouts.
GRAY_RUN ?=
GRAY_DOC_SESSIONS := $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/gray/tofd_top_$(call corner_name,$(corner)).tsv)
GRAY_DOC_LAYOUTS := $(foreach level,$(LEVELS),$(level)=$(BUILD)/$(level)/final.def,$(BUILD)/$(level)/final.spef)

doc-gray: $(GRAY_DOC_SESSIONS) checks/gray_buses.py
	@$(PYTHON) checks/gray_buses.py --arrivals $(GRAY_DOC_SESSIONS) --level tofd_top --buses $(GRAY_BUSES_tofd_top) \
	  --csv $(CHECKS_DIR)/gray_buses_tofd_top.csv --rst $(CHECKS_DIR)/gray_buses_tofd_top.rst \
	  --doc doc/gray_buses.rst --corner-names $(CHECK_CORNERS) --layout $(GRAY_DOC_LAYOUTS) --run "$(GRAY_RUN)"

# Bench runs at -300, 0 and +300 ppm on the RTL and on both routed netlists,
# and the tables of their record. Every run keeps its log and the
# simulator's exit status, so that the tables list a failing run too.
PPM_CASES := ppm_minus ppm_zero ppm_plus
PPM_VIEWS := rtl netlist
PPM_DIR := $(CHECKS_DIR)/ppm
PPM_BENCH := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/tofd_top.json'))['bench']['files']))")
PPM_NETLISTS := $(CHECKS_DIR)/tofd_lane/routed.v $(CHECKS_DIR)/tofd_top/routed.v
PPM_FILES_rtl := $(call rtl_files,tofd_top) $(OWN_MODELS) $(PPM_BENCH)
PPM_FILES_netlist := $(KIT_MODELS) $(CHECKS_DIR)/cells.v $(OWN_MODELS) $(PPM_NETLISTS) $(PPM_BENCH)
PPM_OPTIONS_netlist := $(CHECK_SIM_NETLIST)
PPM_LOGS := $(foreach view,$(PPM_VIEWS),$(foreach case,$(PPM_CASES),$(PPM_DIR)/$(view)/$(case).log))

# $(1) view, $(2) case
define ppm_rules
$(PPM_DIR)/$(1)/$(2).log: $(PPM_FILES_$(1)) $(wildcard tests/cases/$(2)/*.hex)
	@mkdir -p $$(@D)
	@printf "%s\n" $(PPM_FILES_$(1)) > $$(@D)/$(2).f
	@echo "bench run $(2) on the $(1)"
	@$(call check_sim,$$(@D)/$(2).f,tofd_tb,1) $(PPM_OPTIONS_$(1)) +test=$(2) +period_ns=0.667 > $$@.part 2>&1; \
	  echo $$$$? > $$(basename $$@).status; mv $$@.part $$@
endef
$(foreach view,$(PPM_VIEWS),$(foreach case,$(PPM_CASES),$(eval $(call ppm_rules,$(view),$(case)))))

ppm-runs: $(PPM_LOGS) scripts/ppm_tables.py
	@$(PYTHON) scripts/ppm_tables.py --command "make ppm-runs" -o runs/ppm_tables.rst \
	  --runs $(foreach log,$(PPM_LOGS),$(if $(findstring /rtl/,$(log)),RTL,netlist):$(log))
.PHONY: ppm-runs

# Bench runs of the deskew, rejoin, elastic-buffer and core-reset cases, kept here because the signoff bench list is full
FAULT_CASES := desk_stall stop_rejoin rejoin_backpressure core_reset_eb deep_rejoin short_stop drained_stop split_stall restart_mark skp_add_once \
  reset_in_flight
FAULT_VIEWS ?= rtl
FAULT_DIR := $(CHECKS_DIR)/faults
FAULT_LOGS := $(foreach view,$(FAULT_VIEWS),$(foreach case,$(FAULT_CASES),$(FAULT_DIR)/$(view)/$(case).log))

# $(1) view, $(2) case
define fault_rules
$(FAULT_DIR)/$(1)/$(2).log: $(PPM_FILES_$(1)) $(wildcard tests/cases/$(2)/*.hex)
	@mkdir -p $$(@D)
	@printf "%s\n" $(PPM_FILES_$(1)) > $$(@D)/$(2).f
	@echo "bench run $(2) on the $(1)"
	@SECONDS=0; $(call check_sim,$$(@D)/$(2).f,tofd_tb,1) $(PPM_OPTIONS_$(1)) +test=$(2) +period_ns=0.667 > $$@.part 2>&1; \
	  echo $$$$? > $$(basename $$@).status; echo $$$$SECONDS > $$(basename $$@).seconds; mv $$@.part $$@
endef
$(foreach view,$(PPM_VIEWS),$(foreach case,$(FAULT_CASES),$(eval $(call fault_rules,$(view),$(case)))))

# reset_in_flight places its core resets by time. It runs once more on the RTL
# with checks/in_flight_probe.sv, which fails the run unless each of its two
# resets finds an event in every lane's result builder delay.
# $(1) case, $(2) log
in_flight_command = mkdir -p $(dir $(2)) && printf "%s\n" $(PPM_FILES_rtl) checks/in_flight_probe.sv > $(basename $(2)).f \
  && SECONDS=0 && { $(call check_sim,$(basename $(2)).f,tofd_tb,1) $(call check_sim_root,in_flight_probe) \
    +test=$(1) +period_ns=0.667 +in_flight_resets=2 > $(2).part 2>&1; echo $$? > $(basename $(2)).status; } \
  && echo $$SECONDS > $(basename $(2)).seconds && mv $(2).part $(2)
FAULT_PROBE_LOG := $(FAULT_DIR)/rtl-probe/reset_in_flight.log
$(FAULT_PROBE_LOG): $(PPM_FILES_rtl) checks/in_flight_probe.sv $(wildcard tests/cases/reset_in_flight/*.hex)
	@echo "bench run reset_in_flight on the rtl with the delay probe"
	@$(call in_flight_command,reset_in_flight,$@)

fault-runs: $(FAULT_LOGS) $(FAULT_PROBE_LOG) scripts/bench_summary.py
	@$(PYTHON) scripts/bench_summary.py $(foreach log,$(FAULT_LOGS),$(word 1,$(subst /, ,$(log:$(FAULT_DIR)/%=%))):$(log)) \
	  rtl-probe:$(FAULT_PROBE_LOG)
.PHONY: fault-runs

# On the layouts, the same cases on the RTL and on both routed netlists
check-faults: $(PPM_NETLISTS)
	@$(MAKE) --no-print-directory fault-runs FAULT_VIEWS="rtl netlist"
.PHONY: check-faults

# Flat timing over both levels, one session a mode and corner
# $(1) kit corner, $(2) netlists, $(3) SDC, $(4) parasitics, $(5) clocks,
# $(6) mode, $(7) corner, $(8) block instances, $(9) the block's SDC,
# $(10) clock trees, $(11) output, $(12) report of the worst paths
flat_command = CHECK_LIBS="$(call session_libs,$(1))" CHECK_NETLISTS="$(2)" CHECK_TOP=tofd_top CHECK_SDC=$(3) \
  CHECK_SPEF="$(4)" CHECK_CLOCKS=$(5) CHECK_MODE=$(6) CHECK_CORNER=$(7) CHECK_BLOCK_INSTANCES="$(8)" \
  CHECK_BLOCK_SDC="$(9)" CHECK_TREE_CLOCKS="$(10)" CHECK_OUTPUT=$(11) CHECK_PATHS=$(12) \
  $(CHECK_STA) checks/flat_timing.tcl

tree_clocks = {core_clk {}} $(foreach lane,$(1),{lane_rclk$(subst u_lane,,$(lane)) $(lane)/lane_rclk})

# $(1) mode, $(2) corner
define flat_session_rules
$(CHECKS_DIR)/flat/$(1)_$(call corner_name,$(2)).txt: $(LAYOUT_NETLISTS) checks/flat_timing.tcl checks/open_flat.tcl $(CONSTRAINTS)
	@mkdir -p $$(@D)
	@echo "flat timing, $(1) mode at the $(call corner_name,$(2)) corner"
	@rm -f $$(basename $$@)_paths.txt
	@$(call flat_command,$(call corner_kit,$(2)),$(LAYOUT_NETLISTS),constraints/tofd_top_$(1).sdc,$(TOP_SPEF),$(FLAT_CLOCKS),$(1),$(call corner_name,$(2)),$(CHECK_LANES),constraints/tofd_lane_$(if $(filter func,$(1)),crossings,shift_crossings).sdc,$(call tree_clocks,$(CHECK_LANES)),$$@.part,$$(basename $$@)_paths.txt) \
	  > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }
	@mv $$@.part $$@
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session_rules,$(mode),$(corner)))))

CHECK_CORNER_NAMES := $(foreach corner,$(CHECK_CORNERS),$(call corner_name,$(corner)))
FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNER_NAMES),$(CHECKS_DIR)/flat/$(mode)_$(corner).txt))

check-flat-timing: $(FLAT_SESSIONS)
	@echo "flat timing of the $(call layout_stage,tofd_lane) lane and the $(call layout_stage,tofd_top) top"
	@$(PYTHON) checks/flat_timing.py --sessions $^ --modes $(CHECK_MODES) --corners $(CHECK_CORNER_NAMES) --lanes 8

# SLVT share of each level; utilization and channels are in check-floorplan
check-slvt: $(call layout_def,tofd_lane) $(call layout_def,tofd_top)
	@$(PYTHON) checks/slvt_share.py --def $(call layout_def,tofd_lane) --level tofd_lane
	@$(PYTHON) checks/slvt_share.py --def $(call layout_def,tofd_top) --level tofd_top

# Reserved M6 bands: the lane's abstract, the routed top and a trial route.
# The placed levels' blockages, straps and pins are in check-floorplan.
check-m6-bands: check-m6-abstract check-m6-routed check-m6-trial

check-m6-abstract: $(LANE_VIEWS)/tofd_lane.lef
	@$(PYTHON) checks/m6_bands.py lef --lef $<

check-m6-routed: $(LANE_VIEWS)/tofd_lane.lef
	@$(PYTHON) checks/m6_bands.py routed --def $(BUILD)/tofd_top/final.def --lef $< --tech-lef $(TECH_LEF)

# $(1) top DEF, $(2) LEFs of the macros, the lane's last, $(3) folder
m6_trial_command = mkdir -p $(3) \
  && { TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(2)" TRIAL_DEF=$(1) TRIAL_MACRO=tofd_lane \
    TRIAL_NETS=4 TRIAL_LAYERS=M2-M7 TRIAL_THREADS=$(CHECK_THREADS) TRIAL_DRC=$(3)/drc.rpt TRIAL_OUTPUT=$(3)/trial.def \
    openroad -no_init -exit checks/m6_trial_route.tcl > $(3)/route.log 2>&1 \
    || { tail -n 20 $(3)/route.log; echo "FAIL trial route: the session stopped"; false; }; } \
  && $(PYTHON) checks/m6_bands.py trial --def $(3)/trial.def --drc $(3)/drc.rpt --lef $(lastword $(2))

check-m6-trial: $(call layout_def,tofd_top) $(MACRO_LEFS_tofd_top)
	@echo "trial route through the bands of the $(call layout_stage,tofd_top) top"
	@$(call m6_trial_command,$(call layout_def,tofd_top),$(MACRO_LEFS_tofd_top),$(CHECKS_DIR)/m6_trial)

# Each check once on a bad input, which it must fail on that input's fault:
# $(1) name, $(2) command, $(3) text of the failure
CHECK_TESTS := $(CHECKS_DIR)/tests

define expect_failure
	@mkdir -p $(CHECK_TESTS)
	@if ( $(2) ) > $(CHECK_TESTS)/$(1).log 2>&1; then \
	  cat $(CHECK_TESTS)/$(1).log; echo "FAIL $(1): passes its bad input"; exit 1; fi
	@grep -q -F -- "$(3)" $(CHECK_TESTS)/$(1).log || { \
	  cat $(CHECK_TESTS)/$(1).log; echo "FAIL $(1): fails, but not on the fault of its bad input"; exit 1; }
	@echo "$(1): fails on its bad input"
endef

TEST_CHECKS := xcheck scan gray gray-doc ppm-tables fault-runs in-flight-probe views flat-timing slvt placed-slack m6-abstract m6-routed m6-trial
.PHONY: test-checks $(addprefix test-check-,$(TEST_CHECKS))
test-checks: $(addprefix test-check-,$(TEST_CHECKS))

test-check-xcheck:
	@mkdir -p $(CHECK_TESTS)
	@printf "%s\n" $(CHECK_CASES)/xcheck_top.sv checks/xcheck_tb.sv > $(CHECK_TESTS)/xcheck.f
	$(call expect_failure,$@,$(call xcheck_command,$(CHECK_TESTS)/xcheck.f,$(CHECK_TESTS)/xcheck_run.log),m_axis_tvalid unknown)

test-check-scan:
	@mkdir -p $(CHECK_TESTS)/scan
	@$(PYTHON) checks/cell_models.py --kit $(KIT_MODELS) --netlist $(CHECK_CASES)/scan_lane.v --own $(OWN_MODELS) \
	  -o $(CHECK_TESTS)/scan/cells.v
	$(call expect_failure,$@,$(call scan_command,tofd_lane,$(CHECK_CASES)/scan_lane.v,4,scan_lane_tb,$(CHECK_TESTS)/scan,$(CHECK_TESTS)/scan/cells.v),chains 2 fail)

test-check-gray:
	@mkdir -p $(CHECK_TESTS)/gray
	$(call expect_failure,$@,$(call gray_command,SS,$(CHECK_CASES)/timing_lane.v,tofd_lane,$(CHECK_CASES)/timing_lane.sdc,,propagated,slow,-,$(CHECK_TESTS)/gray/slow.tsv) \
	  && $(PYTHON) checks/gray_buses.py --arrivals $(CHECK_TESTS)/gray/slow.tsv --level tofd_lane --buses 2 \
	  --csv $(CHECK_TESTS)/gray/buses.csv --rst $(CHECK_TESTS)/gray/buses.rst,write pointer: spread)

# The hand-off page needs a session with the clock trees
test-check-gray-doc:
	@mkdir -p $(CHECK_TESTS)/gray
	$(call expect_failure,$@,$(call gray_command,SS,$(CHECK_CASES)/timing_lane.v,tofd_lane,$(CHECK_CASES)/timing_lane.sdc,,ideal,slow,-,$(CHECK_TESTS)/gray/ideal.tsv) \
	  && $(PYTHON) checks/gray_buses.py --arrivals $(CHECK_TESTS)/gray/ideal.tsv --level tofd_lane --buses 2 \
	  --csv $(CHECK_TESTS)/gray/ideal.csv --rst $(CHECK_TESTS)/gray/ideal.rst --doc $(CHECK_TESTS)/gray/page.rst \
	  --corner-names slow:SS,ran with ideal clocks)

# A run whose lane 0 line lacks the underflow flag
test-check-ppm-tables:
	@mkdir -p $(CHECK_TESTS)
	$(call expect_failure,$@,$(PYTHON) scripts/ppm_tables.py --command test --runs RTL:$(CHECK_CASES)/ppm_plus.log \
	  -o $(CHECK_TESTS)/ppm_tables.rst,figures for lanes [1, 2, 3, 4, 5, 6, 7])

# The probe on core_reset, whose core resets fall with nothing in the delay
test-check-in-flight-probe:
	@rm -f $(CHECK_TESTS)/in_flight/core_reset.log
	$(call expect_failure,$@,$(call in_flight_command,core_reset,$(CHECK_TESTS)/in_flight/core_reset.log) \
	  && { grep -m 1 "^ERROR" $(CHECK_TESTS)/in_flight/core_reset.log; \
	  $(PYTHON) scripts/bench_summary.py rtl-probe:$(CHECK_TESTS)/in_flight/core_reset.log; },core reset 1 of lane 0 found no event)

# A passing run beside one whose log is missing
test-check-fault-runs:
	@rm -f $(CHECK_TESTS)/faults/desk_stall.log
	$(call expect_failure,$@,$(PYTHON) scripts/bench_summary.py rtl:$(CHECK_CASES)/ppm_plus.log \
	  rtl:$(CHECK_TESTS)/faults/desk_stall.log,FAIL desk_stall on the rtl: missing log)

TEST_FLAT_LANES := u_lane0 u_lane1
TEST_FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNER_NAMES),$(CHECK_TESTS)/flat/$(mode)_$(corner).txt))

# $(1) mode, $(2) corner
test_flat_session = $(call flat_command,$(call corner_kit,$(2)),$(CHECK_CASES)/timing_lane.v $(CHECK_CASES)/timing_top.v,$(CHECK_CASES)/timing_top_$(1).sdc,,propagated,$(1),$(call corner_name,$(2)),$(TEST_FLAT_LANES),,$(call tree_clocks,$(TEST_FLAT_LANES)),$(CHECK_TESTS)/flat/$(1)_$(call corner_name,$(2)).txt,$(CHECK_TESTS)/flat/$(1)_$(call corner_name,$(2))_paths.txt)

test-check-flat-timing:
	@mkdir -p $(CHECK_TESTS)/flat
	$(call expect_failure,$@,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call test_flat_session,$(mode),$(corner)) && )) \
	  $(PYTHON) checks/flat_timing.py --sessions $(TEST_FLAT_SESSIONS) --modes $(CHECK_MODES) \
	  --corners $(CHECK_CORNER_NAMES) --lanes 2,core_clk insertion)

test-check-slvt:
	$(call expect_failure,$@,$(PYTHON) checks/slvt_share.py --def $(CHECK_CASES)/slvt_lane.def --level tofd_lane,SLVT 50.00% of cells)

test-check-placed-slack:
	$(call expect_failure,$@,$(PYTHON) scripts/placed_slack.py --level tofd_lane --limit $(SLACK_LIMIT_PS) --except phy_port $(CHECK_CASES)/place_slack_groups.txt,core_clk: worst setup slack -40.0 ps)

test-check-m6-abstract:
	$(call expect_failure,$@,$(PYTHON) checks/m6_bands.py lef --lef $(CHECK_CASES)/m6_lane.lef,OBS M6)

test-check-m6-routed:
	$(call expect_failure,$@,$(PYTHON) checks/m6_bands.py routed --def $(CHECK_CASES)/m6_top.def --lef $(CHECK_CASES)/m6_lane.lef --tech-lef $(TECH_LEF),net lane_result: M6 wire)

test-check-m6-trial:
	$(call expect_failure,$@,$(call m6_trial_command,$(CHECK_CASES)/m6_top.def,$(CHECK_CASES)/m6_lane.lef,$(CHECK_TESTS)/m6_trial),leaves its band)

.DEFAULT_GOAL := $(checks_default_goal)
