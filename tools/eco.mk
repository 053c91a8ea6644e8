# release 1.1: the context-abort ECO on the 1.0 routed database

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

# synthesis of the patched rtl with the 1.0 settings
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied $(SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(ECO_RTL) $(filter-out $(RTL),$(SYNTH_INPUTS)),$(SYNTH_SETTINGS) $(SYNTH_PARAMETERS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(ECO_SYNTH_DIR),$(SYNTH_PARAMETERS),$(ECO_RTL))

# the registers whose next state changes: the 1.0 netlist against the patched one, registers paired
# by name; the proof must fail, and the points that differ are the ECO's registers
ECO_PATCH_DIR := $(ECO_DIR)/patch

$(ECO_PATCH_DIR)/changed.txt: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	@echo "eco: registers whose next state changes"
	@rm -rf $(ECO_PATCH_DIR)/diff && mkdir -p $(ECO_PATCH_DIR)/diff/in
	@cp $(SYNTH_NETLIST) $(ECO_PATCH_DIR)/diff/in/old.v
	@cp $(ECO_SYNTH_NETLIST) $(ECO_PATCH_DIR)/diff/in/new.v
	@{ echo "input_paths: ['in/old.v', 'in/new.v']"; \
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
	  echo "log_file: 'eq.log'"; } > $(ECO_PATCH_DIR)/diff/job.yaml
	@cd $$(realpath $(ECO_PATCH_DIR)/diff) && $(EQCHECK) --config job.yaml > check.out 2>&1; status=$$?; \
		test $$status -eq 1 || { echo "eco: the netlists' comparison ended with exit $$status, not a difference"; exit 1; }
	@grep -o 'Found difference for PO: [^ ]*' $(ECO_PATCH_DIR)/diff/check.out | sed 's/.*PO: //; s/:data$$//' > $@.new
	@test -s $@.new || { echo "eco: no differing register was read from the comparison"; exit 1; }
	@! grep -v -E '^[^ ]+\$$_(DFF|SDFF)' $@.new || { echo "eco: a differing point is not a register"; exit 1; }
	@mv $@.new $@
	@echo "eco: $$(wc -l < $@) registers change"

# connections of the 1.0 routed database and of the patched netlist
$(ECO_PATCH_DIR)/old.dump: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/eco_dump.tcl
	@mkdir -p $(@D)
	@$(VIEW_ENV) FLOW_IN=$< FLOW_OUT=$@ $(LAYPNR) -threads $(THREADS) -no_splash -log $@.log -exit $(FLOW_SCRIPTS)/eco_dump.tcl > /dev/null 2>&1 \
		|| { grep -E 'ERROR' $@.log | tail -20; exit 1; }

$(ECO_PATCH_DIR)/new.dump: $(ECO_SYNTH_NETLIST) $(FLOW_SCRIPTS)/eco_dump.tcl
	@mkdir -p $(@D)
	@$(VIEW_ENV) FLOW_IN=$< FLOW_OUT=$@ $(LAYPNR) -threads $(THREADS) -no_splash -log $@.log -exit $(FLOW_SCRIPTS)/eco_dump.tcl > /dev/null 2>&1 \
		|| { grep -E 'ERROR' $@.log | tail -20; exit 1; }

# the patch: gates added above the first nets of the 1.0 database that already carry their function
ECO_PREFIX := eco_$(ECO)

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_PATCH_DIR)/old.dump $(ECO_PATCH_DIR)/new.dump $(ECO_PATCH_DIR)/changed.txt scripts/eco_patch.py
	@python3 scripts/eco_patch.py --old $(ECO_PATCH_DIR)/old.dump --new $(ECO_PATCH_DIR)/new.dump \
		--changed $(ECO_PATCH_DIR)/changed.txt $(addprefix --lib ,$(LIBS)) --hold scan_en=0 --prefix $(ECO_PREFIX) \
		--tcl $@.new --report $(ECO_PATCH_DIR)/patch.txt
	@mv $@.new $@

# layout stages on the 1.0 routed database: the edit with its placement, the routes, the final views
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_START := $(FLOW_DIR)/6_final.odb
ECO_EDIT_DB := $(ECO_LAYOUT)/1_edit.odb
ECO_ROUTE_DB := $(ECO_LAYOUT)/2_route.odb
ECO_FINAL_DEF := $(ECO_LAYOUT)/3_final.def
ECO_FINAL_GDS := $(ECO_LAYOUT)/3_final.gds

.PHONY: eco-edit eco-route eco-final
eco-edit: $(ECO_EDIT_DB)
eco-route: $(ECO_ROUTE_DB)
eco-final: $(ECO_FINAL_GDS)

$(ECO_LAYOUT)/1_edit.sha256: $(ECO_START) $(ECO_PATCH_DIR)/patch.tcl $(FLOW_SCRIPTS)/eco_edit.tcl $(FLOW_SHARED) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(ECO_START) $(ECO_PATCH_DIR)/patch.tcl $(FLOW_SCRIPTS)/eco_edit.tcl $(FLOW_SHARED) $(FLOW_SDC),$(FLOW_SETTINGS))

$(ECO_EDIT_DB) $(ECO_LAYOUT)/1_edit.def $(ECO_LAYOUT)/1_edit.v $(ECO_LAYOUT)/1_edit.nets &: export ECO_PATCH := $(ECO_PATCH_DIR)/patch.tcl
$(ECO_EDIT_DB) $(ECO_LAYOUT)/1_edit.def $(ECO_LAYOUT)/1_edit.v $(ECO_LAYOUT)/1_edit.nets &: export ECO_PREFIX := $(ECO_PREFIX)
$(ECO_EDIT_DB) $(ECO_LAYOUT)/1_edit.def $(ECO_LAYOUT)/1_edit.v $(ECO_LAYOUT)/1_edit.nets &: $(ECO_LAYOUT)/1_edit.sha256
	$(call run_stage,$(FLOW_SCRIPTS)/eco_edit.tcl,$(ECO_START),$(ECO_LAYOUT)/1_edit)
	@grep -E '^eco edit:' $(ECO_LAYOUT)/1_edit.log

$(ECO_LAYOUT)/2_route.sha256: $(ECO_EDIT_DB) $(ECO_LAYOUT)/1_edit.nets $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SHARED) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(ECO_EDIT_DB) $(ECO_LAYOUT)/1_edit.nets $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SHARED) $(FLOW_SDC),$(FLOW_SETTINGS))

$(ECO_ROUTE_DB) $(ECO_LAYOUT)/2_route.def &: export ECO_NETS := $(ECO_LAYOUT)/1_edit.nets
$(ECO_ROUTE_DB) $(ECO_LAYOUT)/2_route.def &: export ECO_PREFIX := $(ECO_PREFIX)
$(ECO_ROUTE_DB) $(ECO_LAYOUT)/2_route.def &: $(ECO_LAYOUT)/2_route.sha256
	$(call run_stage,$(FLOW_SCRIPTS)/eco_route.tcl,$(ECO_EDIT_DB),$(ECO_LAYOUT)/2_route)
	@grep -E '^eco route:' $(ECO_LAYOUT)/2_route.log

$(ECO_LAYOUT)/3_final.sha256: $(ECO_ROUTE_DB) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/gds_merge.py $(FLOW_SHARED) $(FLOW_SDC) FORCE
	$(call stamp,$@,$(ECO_ROUTE_DB) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/gds_merge.py $(FLOW_SHARED) $(FLOW_SDC),$(FLOW_SETTINGS) $(GDS_DATE_1_1))

$(ECO_FINAL_GDS) $(ECO_FINAL_DEF): export FLOW_GDS_DATE := $(GDS_DATE_1_1)
$(ECO_FINAL_GDS) $(ECO_FINAL_DEF) &: $(ECO_LAYOUT)/3_final.sha256
	@rm -f $(ECO_FINAL_GDS)
	$(call run_stage,$(FLOW_SCRIPTS)/finish.tcl,$(ECO_ROUTE_DB),$(ECO_LAYOUT)/3_final)
	@test -s $(ECO_FINAL_GDS)

# the final netlist of the ECO against the patched rtl's synthesis, registers paired by name
ECO_EQ_DIR := $(ECO_DIR)/eq

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQ_DIR)/edit.passed

$(ECO_EQ_DIR)/in/synth.v: $(ECO_SYNTH_NETLIST) tools/eq_netlist.tcl
	$(call eq_copy,$(ECO_SYNTH_NETLIST),$@)

$(ECO_EQ_DIR)/in/edit.v: $(ECO_FINAL_DEF) tools/eq_netlist.tcl
	$(call eq_copy,$(ECO_LAYOUT)/3_final.odb,$@)

$(ECO_EQ_DIR)/edit.passed: $(ECO_EQ_DIR)/in/synth.v $(ECO_EQ_DIR)/in/edit.v
	@echo "eco: edited netlist against the patched rtl's synthesis"
	@rm -f $@
	@rm -rf $(ECO_EQ_DIR)/edit && mkdir -p $(ECO_EQ_DIR)/edit/in
	@cp $(ECO_EQ_DIR)/in/synth.v $(ECO_EQ_DIR)/in/edit.v $(ECO_EQ_DIR)/edit/in/
	@{ echo "input_paths: ['in/synth.v', 'in/edit.v']"; \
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
	  echo "log_file: 'eq.log'"; } > $(ECO_EQ_DIR)/edit/job.yaml
	@cd $$(realpath $(ECO_EQ_DIR)/edit) && $(EQCHECK) --config job.yaml > check.out 2>&1 \
		|| { grep -E 'Verdict|diagnosis|Found difference' check.out | tail -20; exit 1; }
	@grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(ECO_EQ_DIR)/edit/check.out
	@touch $@

$(ECO_LAYOUT)/3_final.odb: $(ECO_FINAL_DEF) ;
