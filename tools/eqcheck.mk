# Equivalence of each level's routed netlist with its RTL, by eqcheck.
# eqcheck refuses paths through a link and inputs in its working folder, so
# each job runs in the build folder's real path with its inputs one below.

EQCHECK := eqcheck
EQ_ROOT = $(realpath $(BUILD))/eq
EQ_CLOCKS_tofd_lane := core_clk lane_rclk ring_clk scan_clk
EQ_CLOCKS_tofd_top := core_clk $(foreach lane,0 1 2 3 4 5 6 7,lane_rclk[$(lane)]) ring_clk scan_clk

# The scan outputs carry the chains, which the RTL ties low. The inner
# stages of synthesis name the lane without defining it, so at the top each
# stage gets the black boxes' ports, or eqcheck reads none of them.
define equivalence_rules
equivalence-$(1): $(BUILD)/$(1)/final.v $(BUILD)/$(1)/synth.v tools/eqcheck.yaml tools/eq_netlist.py
	@rm -rf $$(EQ_ROOT)/$(1) && mkdir -p $$(EQ_ROOT)/$(1)/ref $$(EQ_ROOT)/$(1)/net
	@cp -r $(BUILD)/$(1)/reports/stages $$(EQ_ROOT)/$(1)/stages
	$(SYNTH) ref --top $(1) $$(addprefix --lib ,$(SLOW_LIBS) $(filter-out %/tofd_lane_slow.lib,$(MACRO_LIBS_$(1)))) \
	  $$(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out \
	  -o $$(EQ_ROOT)/$(1)/ref/ref.v --findings $$(EQ_ROOT)/$(1)/ref/findings.txt $$(call rtl_files,$(1))
	@if [ -s $$(EQ_ROOT)/$(1)/ref/ref.v.boxes ]; then \
	  for stage in $$(EQ_ROOT)/$(1)/stages/*.v; do cat $$(EQ_ROOT)/$(1)/ref/ref.v.boxes >> $$$$stage; done; fi
	$(PYTHON) tools/eq_netlist.py $(BUILD)/$(1)/final.v --remove-port scan_out -o $$(EQ_ROOT)/$(1)/net/net.v
	@sed -e 's/@TOP@/$(1)/' -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(foreach lib,$(SLOW_LIBS) $(filter-out %/tofd_lane_slow.lib,$(MACRO_LIBS_$(1))),'$$(lib)'))|" \
	  -e "s|@THREADS@|$(THREADS_$(1))|" -e "s|@CLOCKS@|$$(subst $$(space),$$(comma) ,$$(foreach clock,$(EQ_CLOCKS_$(1)),'$$(clock)'))|" \
	  tools/eqcheck.yaml > $$(EQ_ROOT)/$(1)/job.yaml
	cd $$(EQ_ROOT)/$(1) && $(EQCHECK) --config job.yaml
.PHONY: equivalence-$(1)
endef

comma := ,
space := $(subst ,, )
