SHELL := /bin/bash
.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# the final layout's thread count; placement and routing follow it, so it stays pinned
THREADS ?= 8
BUILD := build

# design
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram7_128x64 fakeram_256x64 fakeregfile_64x64
CONFIG := signoff/sandpiper_tlb.toml

# synthesis
SYNTH_VT := LVT RVT SLVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*
SYNTH_PARAMETERS :=
TRIAL_ENTRIES := 4 8 16

# layout
FLOW_SDC := constraints/func.sdc

-include tools/flow.mk
-include tools/sim.mk
-include tools/views.mk
-include tools/model_check.mk
-include model/model.mk

# sign-off
.PHONY: signoff-bench signoff-early signoff signoff-shift

# the bench on the RTL, its coverage and the mutants, in a folder of their own
BENCH_CHECKS := lock,design,bench,coverage,mutants

signoff-bench:
	signoff run $(CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

signoff-early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF)

# the release run: the views, then both workloads side by side on half the cores each, recorded in
# runs/signoff.csv, then the project's own checks of the routed layout: the four-state reset check,
# clock skew, insertion delay and stagger, the floorplan, scan groups and chains, the hand-off views,
# and the Liberty models against the netlist. Every part runs; the target fails if any part fails or
# cannot run. SIGNOFF_FLAGS=--release applies the release bars instead of recording.
SIGNOFF_JOBS ?= $(shell echo $$(( $$(nproc) / 2 > 1 ? $$(nproc) / 2 : 1 )))
SIGNOFF_FLAGS ?= --record
SIGNOFF_OWN := sim-x clock-checks final-check views-check model-check

signoff: final views
	@mkdir -p $(BUILD)/signoff
	@start=$$(date +%s); \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/func.log 2>&1 & func_pid=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D workload=shift > $(BUILD)/signoff/shift.log 2>&1 & shift_pid=$$!; \
	echo "sign-off: func and shift workloads on $(SIGNOFF_JOBS) cores each (logs in $(BUILD)/signoff)"; \
	wait $$func_pid; func=$$?; wait $$shift_pid; shift=$$?; \
	for mode in func shift; do echo "== $$mode"; grep -E '^(FAIL|ERROR|OPEN)|^SIGNOFF ' $(BUILD)/signoff/$$mode.log | tail -40; done; \
	echo "sign-off: func exit $$func, shift exit $$shift after $$(( $$(date +%s) - start )) s"; \
	own=0; $(MAKE) --no-print-directory -k $(SIGNOFF_OWN) || own=1; \
	echo "own checks: $$([ $$own -eq 0 ] && echo pass || echo FAIL) ($(SIGNOFF_OWN))"; \
	for mode in func shift; do grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$mode.log || { echo "$$mode: no SIGNOFF PASS"; exit 1; }; done; \
	test $$func -eq 0 -a $$shift -eq 0 -a $$own -eq 0

.PHONY: final-check
final-check: $(FLOW_DIR)/6_final.layout.checked

signoff-shift: final
	signoff run $(CONFIG) -j $(THREADS) -D workload=shift

# power settings for sign-off, from the floorplan's bump feed points
.PHONY: power-config
power-config: $(FLOORPLAN_DB)
	tclsh scripts/power_config.tcl $(FLOW_DIR)/1_floorplan.sources.toml signoff $(PLATFORM_DIR)

# the model correction of the views (scripts/model_o2o.py) raises the listed inputs' tables as expected,
# and refuses each list that it cannot place, leaving the model as it was
MODEL_O2O_CASE := tests/cases/model_o2o
.PHONY: model-o2o-test
model-o2o-test: scripts/model_o2o.py scripts/liberty_text.py
	@mkdir -p $(BUILD)/model_o2o
	@cp $(MODEL_O2O_CASE)/model.lib $(BUILD)/model_o2o/good.lib
	@python3 scripts/model_o2o.py --lib $(BUILD)/model_o2o/good.lib --o2o $(MODEL_O2O_CASE)/good.o2o.txt
	@diff $(MODEL_O2O_CASE)/model.lib $(BUILD)/model_o2o/good.lib > $(BUILD)/model_o2o/good.diff; \
		grep -v '^#' $(MODEL_O2O_CASE)/expected.diff | diff - $(BUILD)/model_o2o/good.diff \
		|| { echo "model correction: the raised tables differ from the expected ones"; exit 1; }
	@for case in $(MODEL_O2O_CASE)/bad_*.o2o.txt; do \
		cp $(MODEL_O2O_CASE)/model.lib $(BUILD)/model_o2o/bad.lib; \
		if python3 scripts/model_o2o.py --lib $(BUILD)/model_o2o/bad.lib --o2o $$case; then \
			echo "model correction accepted $$case"; exit 1; fi; \
		cmp -s $(MODEL_O2O_CASE)/model.lib $(BUILD)/model_o2o/bad.lib \
			|| { echo "model correction changed the model on $$case"; exit 1; }; \
	done
	@echo "model correction raises the listed tables and refuses each bad list"

# continuous integration
.PHONY: ci
ci: signoff-bench placed-checks equivalence signoff-early floorplan-check floorplan-check-test \
	scan-check-test clock-checks-test views-check-test sim-x-test model-o2o-test

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/trial $(BUILD)/flow $(BUILD)/eq
