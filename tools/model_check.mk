# check of the hand-off Liberty models against the block's netlist with its parasitics
# Each mode and corner is timed twice with the same boundary (scripts/check_model.tcl), in sessions of
# two threads: the netlist with its SPEF under constraints/MODE.sdc, then a wrapper around the Liberty
# cell under the constraints that scripts/check_model.py carries over from the first session.
# check_model.py compares the two port by port. The views are read as they were built: they are named
# by absolute path, for which views.mk has no rule, so a missing view stops the check instead of
# rebuilding the layout.
MODEL_CHECK_DIR := $(RELEASE_BUILD)/model_check
MODEL_CHECK_VIEWS := $(abspath $(RELEASE_BUILD)/views)
MODEL_CHECK_MODES := func shift
MODEL_CHECK_CORNERS := ss ff
MODEL_CHECK_THREADS := 2
MODEL_CHECK_TOP := $(TOP)_model_top
MODEL_CHECK_SCRIPTS := scripts/check_model.tcl scripts/check_model.py scripts/check_views.py scripts/corner_libraries.tcl flow/settings.tcl \
	/opt/signoff/sdc.tcl
# $(call model_check_libs,CORNER): the libraries that the netlist session reads, as flow/views.tcl does
model_check_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(subst ss,SS,$(subst ff,FF,$(1)))_nldm_*.lib*))) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MODEL_CHECK_INPUTS := $(MODEL_CHECK_SCRIPTS) $(MODEL_CHECK_VIEWS)/$(TOP).v \
	$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_VIEWS)/$(TOP)_$(corner).spef $(call model_check_libs,$(corner))) \
	$(foreach mode,$(MODEL_CHECK_MODES),constraints/$(mode).sdc \
		$(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_VIEWS)/$(TOP)_$(mode)_$(corner).lib))

# $(call model_check_session,SIDE,MODE,CORNER,OUT,SETTINGS): one timing session, false if it fails
define model_check_session
{ PLATFORM_DIR=$(PLATFORM_DIR) MODEL_CHECK_THREADS=$(MODEL_CHECK_THREADS) MODEL_CHECK_SIDE=$(1) MODEL_CHECK_MODE=$(2) MODEL_CHECK_CORNER=$(3) \
	MODEL_CHECK_OUT=$(4) $(5) $(LAYPNR) -threads $(MODEL_CHECK_THREADS) -no_splash -log $(4)/$(1).log \
	-exit scripts/check_model.tcl > /dev/null 2>&1 \
	|| { echo "model check: the $(1) session of $(2) at $(3) failed ($(4)/$(1).log)"; \
		grep -E 'ERROR|Error' $(4)/$(1).log | tail -5; false; }; }
endef

# $(call model_check_netlist,MODE,CORNER,OUT): the netlist side of a mode and corner
define model_check_netlist
rm -rf $(3) && mkdir -p $(3) && \
$(call model_check_session,netlist,$(1),$(2),$(3),MODEL_CHECK_NETLIST=$(MODEL_CHECK_VIEWS)/$(TOP).v \
	MODEL_CHECK_SPEF=$(MODEL_CHECK_VIEWS)/$(TOP)_$(2).spef MODEL_CHECK_SDC=constraints/$(1).sdc)
endef

# $(call model_check_side,MODE,CORNER,LIB,NETLIST OUT,OUT): the wrapper around LIB and its session
define model_check_side
rm -rf $(5) && mkdir -p $(5) && \
python3 scripts/check_model.py wrapper --top $(TOP) --wrapper-top $(MODEL_CHECK_TOP) --lib $(3) \
	--netlist-dir $(4) --out-dir $(5) && \
$(call model_check_session,model,$(1),$(2),$(5),MODEL_CHECK_LIB=$(3) MODEL_CHECK_WRAPPER=$(5)/wrapper.v \
	MODEL_CHECK_WRAPPER_TOP=$(MODEL_CHECK_TOP) MODEL_CHECK_SDC=$(5)/wrapper.sdc)
endef

# the comparison prints its class lines and the first port lines of each class; report.txt has all
MODEL_CHECK_COMPARE = python3 scripts/check_model.py compare --top $(TOP) --brief 10

.PHONY: model-check model-check-test

# every mode and corner runs, and the comparison tells those that could not run as failures
model-check: $(MODEL_CHECK_INPUTS)
	@mkdir -p $(MODEL_CHECK_DIR)
	@start=$$(date +%s); \
	for mode in $(MODEL_CHECK_MODES); do for corner in $(MODEL_CHECK_CORNERS); do \
		pair=$$(date +%s); dir=$(MODEL_CHECK_DIR)/$${mode}_$${corner}; \
		{ $(call model_check_netlist,$${mode},$${corner},$${dir}) && \
		  $(call model_check_side,$${mode},$${corner},$(MODEL_CHECK_VIEWS)/$(TOP)_$${mode}_$${corner}.lib,$${dir},$${dir}/model); } \
		&& echo "model check: $$mode at $$corner timed in $$(( $$(date +%s) - pair )) s"; \
	done; done; \
	$(MODEL_CHECK_COMPARE) --report $(MODEL_CHECK_DIR)/report.txt \
		$(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),--pair $(mode) $(corner) \
		$(MODEL_CHECK_DIR)/$(mode)_$(corner) $(MODEL_CHECK_DIR)/$(mode)_$(corner)/model \
		$(MODEL_CHECK_VIEWS)/$(TOP)_$(mode)_$(corner).lib)); status=$$?; \
	echo "model check: $$(( $$(date +%s) - start )) s, report in $(MODEL_CHECK_DIR)/report.txt"; \
	exit $$status

# the check must fail on a model made bad from the built one (tests/cases/model_bad/make_bad.py) on
# every expected port, with a figure that the edit moved from the built model's beyond the tolerance
MODEL_CHECK_BAD := tests/cases/model_bad
MODEL_CHECK_BAD_DIR := $(MODEL_CHECK_DIR)/bad
model-check-test: $(MODEL_CHECK_INPUTS) $(MODEL_CHECK_BAD)/make_bad.py scripts/liberty_text.py $(MODEL_CHECK_BAD)/expected_failures.txt
	@mkdir -p $(MODEL_CHECK_BAD_DIR)
	@python3 $(MODEL_CHECK_BAD)/make_bad.py $(MODEL_CHECK_VIEWS)/$(TOP)_func_ss.lib $(MODEL_CHECK_BAD_DIR)/$(TOP)_func_ss.lib
	@$(call model_check_netlist,func,ss,$(MODEL_CHECK_BAD_DIR)/func_ss) && \
	$(call model_check_side,func,ss,$(MODEL_CHECK_VIEWS)/$(TOP)_func_ss.lib,$(MODEL_CHECK_BAD_DIR)/func_ss,$(MODEL_CHECK_BAD_DIR)/func_ss/built) && \
	$(call model_check_side,func,ss,$(MODEL_CHECK_BAD_DIR)/$(TOP)_func_ss.lib,$(MODEL_CHECK_BAD_DIR)/func_ss,$(MODEL_CHECK_BAD_DIR)/func_ss/bad)
	@$(MODEL_CHECK_COMPARE) --report $(MODEL_CHECK_BAD_DIR)/built.txt --pair func ss $(MODEL_CHECK_BAD_DIR)/func_ss \
		$(MODEL_CHECK_BAD_DIR)/func_ss/built $(MODEL_CHECK_VIEWS)/$(TOP)_func_ss.lib > /dev/null; \
	$(MODEL_CHECK_COMPARE) --report $(MODEL_CHECK_BAD_DIR)/bad.txt --pair func ss $(MODEL_CHECK_BAD_DIR)/func_ss \
		$(MODEL_CHECK_BAD_DIR)/func_ss/bad $(MODEL_CHECK_BAD_DIR)/$(TOP)_func_ss.lib > /dev/null; status=$$?; \
	grep -E '^(PASS|FAIL) func ss [a-z-]+:|^model check' $(MODEL_CHECK_BAD_DIR)/bad.txt; \
	test $$status -ne 0 || { echo "the model check passed a bad model"; exit 1; }; \
	python3 scripts/check_model.py expect --expected $(MODEL_CHECK_BAD)/expected_failures.txt \
		--bad $(MODEL_CHECK_BAD_DIR)/bad.txt --built $(MODEL_CHECK_BAD_DIR)/built.txt
	@echo "model check fails the bad model on every expected port"
