# hand-off views of the routed block
# Each mode and corner is timed in a session of its own. The functional sessions extract their
# corner's parasitics, which the shift sessions read, and the first of them also writes the abstract
# and the netlist.
VIEWS_DIR := $(BUILD)/views
VIEW_LAYOUT := $(FLOW_DIR)/6_final
VIEW_INPUTS := $(VIEW_LAYOUT).odb $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/settings.tcl /opt/signoff/sdc.tcl
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEW_LIBS) $(VIEW_LIBS:.lib=.sdc) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pins.txt $(VIEWS_DIR)/$(TOP).gds \
	$(VIEWS_DIR)/$(TOP).scan_map.txt

# $(call view_session,MODE,CORNER,VIEWS WRITTEN ONCE)
define view_session
@echo "views: $(1) at $(2)"
@mkdir -p $(VIEWS_DIR)/log
@rm -f $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib
@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_IN=$(VIEW_LAYOUT).odb FLOW_SDC=constraints/$(1).sdc FLOW_OUT=$(VIEWS_DIR) \
	FLOW_THREADS=$(THREADS) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_EXTRAS='$(3)' \
	$(LAYPNR) -threads $(THREADS) -no_splash -log $(VIEWS_DIR)/log/$(1)_$(2).log -exit $(FLOW_SCRIPTS)/views.tcl > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(VIEWS_DIR)/log/$(1)_$(2).log | tail -20; exit 1; }; \
	echo "views: $(1) at $(2) took $$(( $$(date +%s) - start )) s"
@test -s $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib
endef

.PHONY: views views-check views-check-test
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP)_func_ss.lib $(VIEWS_DIR)/$(TOP)_func_ss.sdc $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_DIR)/$(TOP).lef \
		$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pins.txt &: $(VIEW_INPUTS) constraints/func.sdc
	$(call view_session,func,ss,spef lef netlist pins)

$(VIEWS_DIR)/$(TOP)_func_ff.lib $(VIEWS_DIR)/$(TOP)_func_ff.sdc $(VIEWS_DIR)/$(TOP)_ff.spef &: $(VIEW_INPUTS) constraints/func.sdc
	$(call view_session,func,ff,spef)

$(VIEWS_DIR)/$(TOP)_shift_%.lib $(VIEWS_DIR)/$(TOP)_shift_%.sdc &: $(VIEW_INPUTS) constraints/shift.sdc $(VIEWS_DIR)/$(TOP)_%.spef
	$(call view_session,shift,$*)

# the final database comes with the final stage's DEF and GDS
$(VIEW_LAYOUT).odb: $(FINAL_DEF) ;

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_LAYOUT).odb
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_LAYOUT).gds $@

# the scan group map comes from the chains traced on the final layout by its check
$(VIEWS_DIR)/$(TOP).scan_map.txt: $(VIEW_LAYOUT).layout.checked
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_LAYOUT).scan_map.txt $@

# liberty checks: every port, the clocks, and a faster fast corner
VIEW_CHECK = python3 scripts/check_views.py --top $(TOP) --constraints constraints --corners $(VIEW_CORNERS) --output tp0_rsp_valid

views-check: $(VIEW_LIBS) $(VIEWS_DIR)/$(TOP).v scripts/check_views.py
	@$(VIEW_CHECK) --modes $(VIEW_MODES) --netlist $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)

# the check must fail on a fast view that is a copy of the slow one
views-check-test:
	@mkdir -p $(BUILD)
	@$(VIEW_CHECK) --modes func --netlist tests/cases/views_bad/$(TOP).v tests/cases/views_bad > $(BUILD)/views_bad.log 2>&1; status=$$?; \
		cat $(BUILD)/views_bad.log; \
		test $$status -ne 0 || { echo "the view check passed a bad view"; exit 1; }; \
		while read -r name; do \
			grep -q "^FAIL *$$name " $(BUILD)/views_bad.log || { echo "no FAIL line for $$name"; exit 1; }; \
		done < tests/cases/views_bad/expected_failures.txt
	@echo "view check fails the bad views on every expected target"
