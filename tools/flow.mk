GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -1)
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null | head -1)

# views, slow corner, in the order that synthesis reads them
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
LIBS := $(VT_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,$(subst SLVT,SL,$(subst RVT,R,$(subst LVT,L,$(SYNTH_VT)))),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LIBERTY_FILES='$(LIBS)' LEF_FILES='$(LEFS)'

comma := ,
space := $() $()

# content stamps
# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the hash of the inputs' contents and the
# settings changes, so a stage that depends on FILE is redone on content, not on dates.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_DIR := $(RELEASE_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RELEASE_RTL) constraints/func.sdc tools/synth.tcl /opt/signoff/sdc.tcl
SYNTH_SETTINGS = $(GATESYN_VERSION) $(THREADS) $(SYNTH_VT) $(SYNTH_DONT_USE) $(LIBS)

# $(call synthesize,OUTPUT FOLDER,PARAMETERS[,SOURCES])
define synthesize
@echo "synthesis: $(1) $(2)"
@rm -rf $(1)/stages $(1)/$(TOP).v
@$(VIEW_ENV) SYNTH_TOP=$(TOP) SYNTH_SOURCES='$(or $(3),$(RELEASE_RTL))' SYNTH_SDC=constraints/func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_VT='$(SYNTH_VT)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_PARAMETERS='$(2)' SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(1) \
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { grep -E 'ERROR|FLOW-04' $(1)/synth.log | tail -20; exit 1; }
@grep -E 'FLOW-04[0-2]' $(1)/synth.log
endef

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) $(SYNTH_PARAMETERS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_PARAMETERS))

# trial synthesis over the micro-TLB size
.PHONY: trial
trial: $(foreach entries,$(TRIAL_ENTRIES),$(BUILD)/trial/utlb_$(entries)/$(TOP).v)

$(BUILD)/trial/utlb_%/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) UTLB_ENTRIES=$*)

$(BUILD)/trial/utlb_%/$(TOP).v: $(BUILD)/trial/utlb_%/inputs.sha256
	$(call synthesize,$(BUILD)/trial/utlb_$*,UTLB_ENTRIES=$*)

# layout stages through global placement
# Each stage lists the scripts that it sources, so that an edit of a later stage redoes nothing here.
FLOW_DIR := $(RELEASE_BUILD)/flow
FLOW_SCRIPTS := flow
FLOW_STAGE_SCRIPTS := $(wildcard $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl place.tcl cts.tcl shift_hold.tcl route.tcl eco.tcl finish.tcl views.tcl))
# the ECO stages of release 1.1 (eco_*.tcl) are no input of these stages
FLOW_SHARED := $(filter-out $(FLOW_STAGE_SCRIPTS) $(FLOW_SCRIPTS)/eco_%.tcl,$(wildcard $(FLOW_SCRIPTS)/*.tcl))
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl settings.tcl setup.tcl macros.tcl pdn.tcl bumps.tcl pins.tcl scan_swap.tcl)
PLACE_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,place.tcl settings.tcl setup.tcl scan.tcl)
FLOORPLAN_DB := $(FLOW_DIR)/1_floorplan.odb
FLOORPLAN_DEF := $(FLOW_DIR)/1_floorplan.def
PLACED_DB := $(FLOW_DIR)/2_place.odb
PLACED_DEF := $(FLOW_DIR)/2_place.def
FLOW_SETTINGS = $(LAYPNR_VERSION) $(THREADS) $(PLATFORM_DIR)

# $(call run_stage,SCRIPT,PREVIOUS DATABASE,OUTPUT BASE[,CONSTRAINTS])
define run_stage
@echo "layout: $(1) to $(3)"
@rm -f $(3).odb $(3).def
@$(VIEW_ENV) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(or $(4),$(FLOW_SDC)) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_THREADS=$(THREADS) \
	$(LAYPNR) -threads $(THREADS) -no_splash -log $(3).log -exit $(1) > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(3).log | tail -20; exit 1; }
@test -s $(3).odb -a -s $(3).def
endef

.PHONY: floorplan place
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB)

$(FLOW_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(FLOW_SDC),$(FLOW_SETTINGS))

$(FLOORPLAN_DB) $(FLOORPLAN_DEF) &: $(FLOW_DIR)/1_floorplan.sha256
	$(call run_stage,$(FLOW_SCRIPTS)/floorplan.tcl,,$(FLOW_DIR)/1_floorplan)

$(FLOW_DIR)/2_place.sha256: $(FLOORPLAN_DB) $(PLACE_SCRIPTS) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(FLOORPLAN_DB) $(PLACE_SCRIPTS) $(FLOW_SDC),$(FLOW_SETTINGS))

$(PLACED_DB) $(PLACED_DEF) &: $(FLOW_DIR)/2_place.sha256
	$(call run_stage,$(FLOW_SCRIPTS)/place.tcl,$(FLOORPLAN_DB),$(FLOW_DIR)/2_place)

# layout stages after placement: clock tree, routing and the final views
CTS_DB := $(FLOW_DIR)/3_cts.odb
ROUTED_DB := $(FLOW_DIR)/5_route.odb
FINAL_DEF := $(FLOW_DIR)/6_final.def
FINAL_GDS := $(FLOW_DIR)/6_final.gds

.PHONY: cts route final
cts: $(CTS_DB)
route: $(ROUTED_DB)
final: $(RELEASE_LAYOUT).gds doc/layout.png

$(FLOW_DIR)/3_cts.sha256: $(PLACED_DB) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SHARED) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(PLACED_DB) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SHARED) $(FLOW_SDC),$(FLOW_SETTINGS))

$(CTS_DB) $(FLOW_DIR)/3_cts.def &: $(FLOW_DIR)/3_cts.sha256
	$(call run_stage,$(FLOW_SCRIPTS)/cts.tcl,$(PLACED_DB),$(FLOW_DIR)/3_cts)

# hold of the scan hops, repaired with the shift constraints
SHIFT_DB := $(FLOW_DIR)/4_shift.odb

$(FLOW_DIR)/4_shift.sha256: $(CTS_DB) $(FLOW_SCRIPTS)/shift_hold.tcl $(FLOW_SHARED) constraints/shift.sdc FORCE
	$(call stamp,$@,$(CTS_DB) $(FLOW_SCRIPTS)/shift_hold.tcl $(FLOW_SHARED) constraints/shift.sdc,$(FLOW_SETTINGS))

$(SHIFT_DB) $(FLOW_DIR)/4_shift.def &: $(FLOW_DIR)/4_shift.sha256
	$(call run_stage,$(FLOW_SCRIPTS)/shift_hold.tcl,$(CTS_DB),$(FLOW_DIR)/4_shift,constraints/shift.sdc)

$(FLOW_DIR)/5_route.sha256: $(SHIFT_DB) $(FLOW_SCRIPTS)/route.tcl $(FLOW_SHARED) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(SHIFT_DB) $(FLOW_SCRIPTS)/route.tcl $(FLOW_SHARED) $(FLOW_SDC),$(FLOW_SETTINGS))

$(ROUTED_DB) $(FLOW_DIR)/5_route.def &: $(FLOW_DIR)/5_route.sha256
	$(call run_stage,$(FLOW_SCRIPTS)/route.tcl,$(SHIFT_DB),$(FLOW_DIR)/5_route)

# slew repair on the extracted routes, an ECO of the routed database
ECO_DB := $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/5_eco.sha256: $(ROUTED_DB) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SHARED) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(ROUTED_DB) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SHARED) $(FLOW_SDC),$(FLOW_SETTINGS))

$(ECO_DB) $(FLOW_DIR)/5_eco.def &: $(FLOW_DIR)/5_eco.sha256
	$(call run_stage,$(FLOW_SCRIPTS)/eco.tcl,$(ROUTED_DB),$(FLOW_DIR)/5_eco)

$(FLOW_DIR)/6_final.sha256: $(ECO_DB) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/gds_merge.py $(FLOW_SHARED) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(ECO_DB) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/gds_merge.py $(FLOW_SHARED) $(FLOW_SDC),$(FLOW_SETTINGS) $(GDS_DATE))

$(FLOW_DIR)/6_final.odb: $(FINAL_DEF) ;

$(FINAL_GDS) $(FINAL_DEF): export FLOW_GDS_DATE := $(GDS_DATE)
$(FINAL_GDS) $(FINAL_DEF) &: $(FLOW_DIR)/6_final.sha256
	@rm -f $(FINAL_GDS)
	$(call run_stage,$(FLOW_SCRIPTS)/finish.tcl,$(ECO_DB),$(FLOW_DIR)/6_final)
	@test -s $(FINAL_GDS)

# picture of the routed layout, reduced to 64 colours to stay small for the readme, without the date
# chunks, so that a rebuild leaves the committed file as it is
doc/layout.png: $(RELEASE_LAYOUT).def $(FLOW_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_IN=$(RELEASE_LAYOUT).def FLOW_OUT=$(RELEASE_LAYOUT) \
		openroad -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(RELEASE_LAYOUT).picture.log 2>&1
	convert $(RELEASE_LAYOUT).png -colors 64 -define png:exclude-chunks=date,time PNG8:$@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 kB"; exit 1; }

# clock measurements on the final layout
# The skew of the four group trees is measured in func and the stagger steps in shift, each at both
# corners on extracted parasitics. Each script prints PASS or FAIL a line and exits 1 on a FAIL.
CLOCK_CHECKS := clock_skew:func stagger:shift
CLOCK_CORNERS := ss ff
CLOCK_CHECK_LOGS := $(foreach check,$(CLOCK_CHECKS),$(foreach corner,$(CLOCK_CORNERS),$(RELEASE_LAYOUT).$(firstword $(subst :, ,$(check))).$(corner).log))

.PHONY: clock-checks clock-checks-test
clock-checks: $(CLOCK_CHECK_LOGS)

CHECK_SHARED := scripts/read_layout.tcl scripts/clock_trace.tcl

$(RELEASE_LAYOUT).%.log: $(RELEASE_LAYOUT).def scripts/measure_setup.tcl scripts/corner_libraries.tcl $(CHECK_SHARED) $(wildcard scripts/clock_skew.tcl scripts/stagger.tcl) constraints/func.sdc constraints/shift.sdc
	@rm -f $@
	@check=$(basename $*); corner=$(subst .,,$(suffix $*)); \
	mode=$$(echo '$(CLOCK_CHECKS)' | tr ' ' '\n' | grep "^$$check:" | cut -d: -f2); \
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LAYOUT=$(RELEASE_LAYOUT).odb CHECK_CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc \
		$(LAYPNR) -threads $(THREADS) -no_splash -log $@.run -exit scripts/$$check.tcl > /dev/null 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $@.run; test $$status -eq 0 && ! grep -q '^FAIL ' $@.run && mv $@.run $@

# each clock measurement must fail on a small design without stagger and with one late group
clock-checks-test:
	@for check in $(CLOCK_CHECKS); do \
		script=$${check%%:*}; mode=$${check#*:}; \
		PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LAYOUT=tests/cases/clock_bad/sandpiper_tlb.def CHECK_CORNER=ss \
			CHECK_SDC=tests/cases/clock_bad/$$mode.sdc $(LAYPNR) -no_splash -log $(BUILD)/clock_bad.$$script.log \
			-exit scripts/$$script.tcl > /dev/null 2>&1 && { echo "$$script passed a bad layout"; exit 1; }; \
		cat $(BUILD)/clock_bad.$$script.log >> $(BUILD)/clock_bad.log; \
	done; \
	for name in $$(cat tests/cases/clock_bad/expected_failures.txt); do \
		grep -q "^FAIL *$$name " $(BUILD)/clock_bad.log || { echo "no FAIL line for $$name"; exit 1; }; \
	done; rm -f $(BUILD)/clock_bad.log
	@echo "clock checks fail the bad layout on every expected target"

# checks on the placed design, in both modes
# Each mode's constraints are read under --no-guess, so an object that matches nothing stops the run.
# Unconstrained endpoints are judged by the script, which accepts an endpoint bounded by set_max_delay.
.PHONY: placed-checks
placed-checks: $(FLOW_DIR)/2_place.func.passed $(FLOW_DIR)/2_place.shift.passed

$(FLOW_DIR)/2_place.%.passed: $(PLACED_DB) constraints/%.sdc tools/placed_check.tcl
	@echo "placed checks: $*"
	@rm -f $@ $(FLOW_DIR)/2_place.$*.json
	@$(VIEW_ENV) FLOW_IN=$(PLACED_DB) FLOW_SDC=constraints/$*.sdc FLOW_REPORT=$(FLOW_DIR)/2_place.$* \
		$(LAYPNR) --run-record $(FLOW_DIR)/2_place.$*.json --no-guess --allow STA-9764 -threads $(THREADS) -no_splash \
		-log $(FLOW_DIR)/2_place.$*.check.log -exit tools/placed_check.tcl > /dev/null 2>&1 \
		|| { grep -E '^(Check|The run ends)|ERROR' $(FLOW_DIR)/2_place.$*.check.log; exit 1; }
	@touch $@

# floorplan and scan targets
# The check script prints PASS, FAIL or NA a line and exits 1 on a FAIL. NA lines (such as chains not
# stitched yet) are shown, not failed.
FLOORPLAN_CHECK := scripts/check_floorplan.tcl

.PHONY: floorplan-check floorplan-check-test
floorplan-check: $(FLOW_DIR)/1_floorplan.layout.checked $(FLOW_DIR)/2_place.layout.checked

%.layout.checked: %.odb $(FLOORPLAN_CHECK) $(CHECK_SHARED) $(FLOW_SCRIPTS)/settings.tcl
	@echo "floorplan and scan check: $*"
	@rm -f $@
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LAYOUT=$< CHECK_SCAN_MAP=$*.scan_map.txt \
		$(LAYPNR) -no_splash -log $*.layout.log \
		-exit $(FLOORPLAN_CHECK) > /dev/null 2>&1; status=$$?; \
		grep -E '^(FAIL|NA) ' $*.layout.log; \
		test $$status -eq 0 && ! grep -q '^FAIL ' $*.layout.log
	@touch $@

# the check must fail on a layout built to miss every target, once sized by its utilization and once
# against a frozen outline
floorplan-check-test:
	@for case in :expected_failures frozen_:frozen_expected_failures; do \
		settings=tests/cases/floorplan_bad/$${case%%:*}settings.tcl; expected=tests/cases/floorplan_bad/$${case#*:}.txt; \
		PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LAYOUT=tests/cases/floorplan_bad/sandpiper_tlb.def \
			CHECK_SETTINGS=$$settings $(LAYPNR) -no_splash -log $(BUILD)/floorplan_bad.log \
			-exit $(FLOORPLAN_CHECK) > /dev/null 2>&1; status=$$?; \
		test $$status -ne 0 || { echo "the floorplan check passed a bad layout with $$settings"; exit 1; }; \
		for name in $$(cat $$expected); do \
			grep -q "^FAIL *$$name " $(BUILD)/floorplan_bad.log || { echo "no FAIL line for $$name with $$settings"; exit 1; }; \
		done; \
	done
	@echo "floorplan check fails the bad layout on every expected target"

# the scan items must fail on a chain that crosses all four groups and ends on a synchronizer
.PHONY: scan-check-test
scan-check-test:
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LAYOUT=tests/cases/scan_bad/sandpiper_tlb.def $(LAYPNR) -no_splash \
		-log $(BUILD)/scan_bad.log -exit $(FLOORPLAN_CHECK) > /dev/null 2>&1; status=$$?; \
		test $$status -ne 0 || { echo "the scan check passed a bad layout"; exit 1; }; \
		for name in $$(cat tests/cases/scan_bad/expected_failures.txt); do \
			grep -q "^FAIL *$$name " $(BUILD)/scan_bad.log || { echo "no FAIL line for $$name"; exit 1; }; \
		done
	@echo "scan check fails the bad layout on every expected target"

# equivalence of the placed netlist with the rtl
# Two proofs: the rtl against the synthesized netlist, guided by synthesis's inner stages, and that
# netlist against the placed one register by register. Placement clones clock gates for the shift
# groups, which a proof from the rtl cannot pair, while the second proof takes them as copies. The
# checker refuses inputs in its working folder and paths through a link, so each job runs in the real
# folder with its inputs one level below. Scan outputs exist only in the layout and are taken off every
# design, and scan_en is held at 0.
EQ_DIR := $(RELEASE_BUILD)/eq

.PHONY: equivalence
equivalence: $(EQ_DIR)/rtl.passed $(EQ_DIR)/layout.passed

$(EQ_DIR)/reference.sha256: $(RELEASE_RTL) FORCE
	$(call stamp,$@,$(RELEASE_RTL),$(GATESYN_VERSION) $(LIBS) $(SYNTH_PARAMETERS))

$(EQ_DIR)/in/ref.v: $(EQ_DIR)/reference.sha256
	@mkdir -p $(@D)
	@echo "equivalence: reference"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out \
		--findings $(EQ_DIR)/findings.txt -o $@ $(RELEASE_RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# $(call eq_copy,NETLIST OR DATABASE,OUTPUT)
define eq_copy
@mkdir -p $(dir $(2))
@$(VIEW_ENV) FLOW_TOP=$(TOP) FLOW_IN=$(1) FLOW_OUT=$(2) $(LAYPNR) -no_splash -log $(2).log -exit tools/eq_netlist.tcl > /dev/null 2>&1 \
	|| { tail -20 $(2).log; exit 1; }
endef

$(EQ_DIR)/in/synth.v: $(SYNTH_NETLIST) tools/eq_netlist.tcl
	@echo "equivalence: synthesized netlist"
	$(call eq_copy,$(SYNTH_NETLIST),$@)

$(EQ_DIR)/in/placed.v: $(PLACED_DB) tools/eq_netlist.tcl
	@echo "equivalence: placed netlist"
	$(call eq_copy,$(PLACED_DB),$@)

# An x, undriven net or full_case of the rtl may take any value in the netlist, as the reference's
# findings tell; the job then lets the reference's x match either value, and says so.
EQ_UNKNOWNS := ^(x|undriven|full_case|parallel_case)[[:space:]]
EQ_LIBERTY = liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS),'$(lib)'))]

$(EQ_DIR)/rtl.passed: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/synth.v
	@echo "equivalence: rtl against synthesis"
	@rm -f $@
	@rm -rf $(EQ_DIR)/rtl && mkdir -p $(EQ_DIR)/rtl/in
	@cp $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/ref.v.boxes $(EQ_DIR)/in/synth.v $(EQ_DIR)/rtl/in/
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/rtl/in/stages
	@if grep -qE '$(EQ_UNKNOWNS)' $(EQ_DIR)/findings.txt; then \
		echo "the rtl leaves values open, so the reference's x is taken as any value:"; \
		grep -E '$(EQ_UNKNOWNS)' $(EQ_DIR)/findings.txt; \
		golden_x=dont_care; \
	else \
		golden_x=free; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "$(EQ_LIBERTY)"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eq.log'"; } > $(EQ_DIR)/rtl/job.yaml
	@cd $$(realpath $(EQ_DIR)/rtl) && $(EQCHECK) --config job.yaml > check.out 2>&1 \
		|| { grep -E 'Verdict|diagnosis' check.out | tail -20; exit 1; }
	@grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(EQ_DIR)/rtl/check.out
	@touch $@

$(EQ_DIR)/layout.passed: $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/placed.v
	@echo "equivalence: synthesis against placement"
	@rm -f $@
	@rm -rf $(EQ_DIR)/layout && mkdir -p $(EQ_DIR)/layout/in
	@cp $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/placed.v $(EQ_DIR)/layout/in/
	@{ echo "input_paths: ['in/synth.v', 'in/placed.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "$(EQ_LIBERTY)"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "clock_gates: as_enables"; \
	  echo "clock: ['clk', 'hclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eq.log'"; } > $(EQ_DIR)/layout/job.yaml
	@cd $$(realpath $(EQ_DIR)/layout) && $(EQCHECK) --config job.yaml > check.out 2>&1 \
		|| { grep -E 'Verdict|diagnosis' check.out | tail -20; exit 1; }
	@grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(EQ_DIR)/layout/check.out
	@touch $@

# alignment study of the chip's bump array on the routed layout (outside CI): the router's drop
# estimate of both nets for each offset and either net on the lower-left site, a session for each x offset
BUMP_OFFSETS_X ?= 0 10 20 30 40
BUMP_OFFSETS_Y ?= 0 10 20 30 40
BUMP_ACTIVITY ?= 0.2
BUMP_LAYER_RESISTANCE ?=
BUMP_DIR ?= $(RELEASE_BUILD)/bump_alignment

.PHONY: bump-alignment
bump-alignment: $(RELEASE_LAYOUT).def
	@rm -rf $(BUMP_DIR) && mkdir -p $(BUMP_DIR)
	@index=0; for offset_x in $(BUMP_OFFSETS_X); do \
		index=$$((index + 1)); \
		PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LAYOUT=$(RELEASE_LAYOUT).odb CHECK_CORNER=ss CHECK_SDC=constraints/func.sdc \
			BUMP_OFFSETS_X=$$offset_x BUMP_OFFSETS_Y='$(BUMP_OFFSETS_Y)' BUMP_ACTIVITY=$(BUMP_ACTIVITY) BUMP_LAYER_RESISTANCE='$(BUMP_LAYER_RESISTANCE)' BUMP_WORK=$(BUMP_DIR)/work \
			$(LAYPNR) -threads 2 -no_splash -log $(BUMP_DIR)/run.$$index.log -exit scripts/bump_alignment.tcl > /dev/null 2>&1 & \
	done; wait
	@cat $(BUMP_DIR)/run.*.log | grep '^ALIGN' | sort -k1,1 > $(BUMP_DIR)/alignments.txt
	@test $$(wc -l < $(BUMP_DIR)/alignments.txt) -eq $$(( $(words $(BUMP_OFFSETS_X)) * $(words $(BUMP_OFFSETS_Y)) * 2 )) \
		|| { echo "bump alignment: $$(wc -l < $(BUMP_DIR)/alignments.txt) results, not one for each alignment"; grep -h ERROR $(BUMP_DIR)/run.*.log | head; exit 1; }
	@awk '{ worst = 0; for (i = 1; i <= NF; i++) if ($$i ~ /%$$/) { value = $$i + 0; if (value > worst) worst = value } \
		printf "%5.2f%%  %s\n", worst, $$0 }' $(BUMP_DIR)/alignments.txt | sort -rn | tee $(BUMP_DIR)/ranked.txt | head -12
