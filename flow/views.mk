# Hand-off views of each routed level, in build/views/LEVEL/

VIEWS := $(BUILD)/views

# Threads of each session
THREADS_views := 2

view_files = $(1).gds $(1).lef $(foreach corner,slow typical fast,$(1)_$(corner).lib) \
  $(1).v $(1)_logic.v $(1).spef $(1)_func.sdc $(1)_shift.sdc
VIEW_FILES := $(foreach level,$(LEVELS),$(addprefix $(level)/,$(call view_files,$(level))))

.PHONY: views check-views test-check-views
views: $(VIEWS)/manifest.txt

# Commit of the checkout and a digest of each view. Make has redone every
# stage whose inputs differ from this checkout, so the databases are its own.
$(VIEWS)/manifest.txt: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@{ echo "commit $$(git describe --always --dirty --abbrev=40)"; cd $(VIEWS) && sha256sum $(VIEW_FILES); } > $@.part
	@mv $@.part $@
	@cat $@

# GDS as the flow merged it: the top holds the lanes' layout and the
# SRAMs' empty cells
define view_gds_rules
$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_gds_rules,$(level))))

# Lane abstract and timing views, as the top's flow reads them
$(VIEWS)/tofd_lane/tofd_lane.lef: $(LANE_VIEWS)/tofd_lane.lef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/tofd_lane/tofd_lane_%.lib: $(LANE_VIEWS)/tofd_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Top abstract for the SoC by our own writer, with the lanes' M6 bands open
# across the die
$(VIEWS)/tofd_top/tofd_top.lef: $(BUILD)/tofd_top/final.def flow/top_abstract.py flow/lane_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) flow/top_abstract.py --def $< -o $@

# Timing views of the top, one session a corner, each with the lane's view
# of the same corner. The SRAMs have a typical view only.
define top_view_rules
$(VIEWS)/tofd_top/tofd_top_$(1).lib: $(BUILD)/tofd_top/final.odb $(LANE_VIEWS)/tofd_lane_$(1).lib flow/timing_view.tcl $(FLOW_COMMON) flow/extract.tcl $(call level_constraints,tofd_top)
	@mkdir -p $$(@D) $(VIEWS)/logs
	@echo "$(1) timing view of tofd_top"
	@$(call level_env,tofd_top) CORNER_LIBS="$(call corner_libs,$(2))" \
	  MACRO_LIBS="$(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib) $(LANE_VIEWS)/tofd_lane_$(1).lib" \
	  STAGE_IN=$$< VIEW=$$@ VIEW_NAME=tofd_top_$(1) TOFD_TIMING_VIEW=1 CLOCK_TREE_BUILT=1 DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $$(call pnr_command,views) flow/timing_view.tcl > $(VIEWS)/logs/tofd_top_$(1).log 2>&1 \
	  || { tail -n 30 $(VIEWS)/logs/tofd_top_$(1).log; exit 1; }
endef
$(foreach view,$(VIEW_CORNERS),$(eval $(call top_view_rules,$(word 1,$(subst :, ,$(view))),$(word 2,$(subst :, ,$(view))))))

# Netlists, parasitics and the constraints of both modes, in one session
# of each level, redone when the database or the scripts change
VIEW_SESSION_FILES = $(addprefix $(VIEWS)/$(1)/,$(1).v $(1)_logic.v $(1).spef $(1)_func.sdc $(1)_shift.sdc)

define view_session_rules
$(call VIEW_SESSION_FILES,$(1)) &: $(VIEWS)/$(1)/stamps/views.sig
	@mkdir -p $(VIEWS)/logs
	@echo "netlists, parasitics and constraints of $(1)"
	@$(call level_env,$(1)) STAGE_IN=$(BUILD)/$(1)/final.odb VIEWS=$(VIEWS)/$(1) CLOCK_TREE_BUILT=1 \
	  FAST_LIBS="$(FAST_LIBS)" MACRO_FAST_LIBS="$(MACRO_FAST_LIBS_$(1))" SHIFT_SDC=constraints/$(1)_shift.sdc \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $$(call pnr_command,views) flow/views.tcl > $(VIEWS)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(VIEWS)/logs/$(1).log; exit 1; }

$(VIEWS)/$(1)/stamps/views.sig: $(BUILD)/$(1)/final.odb flow/views.tcl $(FLOW_COMMON) flow/$(1).tcl $(call level_constraints,$(1)) \
  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) $(MACRO_FAST_LIBS_$(1)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$(filter-out FORCE,$$^) --text "$(PNR_VERSION)" --text "$(DONT_USE_CELLS)"
endef
$(foreach level,$(LEVELS),$(eval $(call view_session_rules,$(level))))

# Read-back of each level's views: the abstract, the timing views, the
# netlist and both modes' constraints in a fresh session, then the pins,
# parasitics and layout against the netlist
VIEW_CHECK_LEFS_tofd_lane :=
VIEW_CHECK_LEFS_tofd_top := $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(VIEWS)/tofd_lane/tofd_lane.lef
VIEW_CHECK_LIBS_tofd_lane :=
VIEW_CHECK_LIBS_tofd_top := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib) $(VIEWS)/tofd_lane/tofd_lane_slow.lib
VIEW_BLOCKS_tofd_lane :=
VIEW_BLOCKS_tofd_top := tofd_lane=8 $(foreach ram,$(SRAMS),$(ram)=4)

# $(1) level, $(2) views folder, $(3) output folder
view_check_command = mkdir -p $(3) \
  && { DESIGN=$(1) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(VIEW_CHECK_LEFS_$(1))" \
    VIEW_LEF=$(2)/$(1).lef VIEW_LIBS="$(foreach corner,slow typical fast,$(2)/$(1)_$(corner).lib)" \
    LINK_LIBS="$(SLOW_LIBS) $(VIEW_CHECK_LIBS_$(1))" NETLIST=$(2)/$(1)_logic.v \
    FUNC_SDC=$(2)/$(1)_func.sdc SHIFT_SDC=$(2)/$(1)_shift.sdc CHECK_OUTPUT=$(3)/$(1).txt \
    $(call pnr_command,views) checks/view_readback.tcl > $(3)/$(1).log 2>&1 \
    || { tail -n 20 $(3)/$(1).log; echo "FAIL $(1): the read-back session stopped"; false; }; } \
  && $(PYTHON) checks/views.py --level $(1) --views $(2) --dump $(3)/$(1).txt --corners slow typical fast \
    $(if $(VIEW_BLOCKS_$(1)),--blocks $(VIEW_BLOCKS_$(1)))

define view_check_rules
check-views-$(1): $(addprefix $(VIEWS)/$(1)/,$(call view_files,$(1))) $(if $(filter tofd_top,$(1)),$(addprefix $(VIEWS)/tofd_lane/,$(call view_files,tofd_lane)))
	@echo "read-back of the views of $(1)"
	@$(call view_check_command,$(1),$(VIEWS)/$(1),$(VIEWS)/checks)
.PHONY: check-views-$(1)
check-views: check-views-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call view_check_rules,$(level))))

# The lane's views with one pin taken out of the abstract
test-check-views: $(addprefix $(VIEWS)/tofd_lane/,$(call view_files,tofd_lane))
	@rm -rf $(CHECK_TESTS)/views && mkdir -p $(CHECK_TESTS)/views/bad
	@ln -s $(abspath $(filter-out %.lef,$^)) $(CHECK_TESTS)/views/bad/
	@sed '/^  PIN res_valid$$/,/^  END res_valid$$/d' $(VIEWS)/tofd_lane/tofd_lane.lef > $(CHECK_TESTS)/views/bad/tofd_lane.lef
	$(call expect_failure,$@,$(call view_check_command,tofd_lane,$(CHECK_TESTS)/views/bad,$(CHECK_TESTS)/views),tofd_lane.lef lacks res_valid)
