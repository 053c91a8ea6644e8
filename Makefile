SHELL := /bin/bash
.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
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
-include model/model.mk

# sign-off
.PHONY: signoff-bench signoff-early signoff signoff-shift

# the bench on the RTL, its coverage and the mutants, in a folder of their own
BENCH_CHECKS := lock,design,bench,coverage,mutants

signoff-bench:
	signoff run $(CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

signoff-early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF)

# both workload variants, then the project's own measurements of the routed layout: clocks, the scan
# groups and chains, and the hand-off views
signoff: final
	signoff run $(CONFIG) -j $(THREADS); func=$$?; \
	signoff run $(CONFIG) -j $(THREADS) -D workload=shift; shift=$$?; \
	$(MAKE) clock-checks final-check views-check && test $$func -eq 0 -a $$shift -eq 0

.PHONY: final-check
final-check: $(FLOW_DIR)/6_final.layout.checked

signoff-shift: final
	signoff run $(CONFIG) -j $(THREADS) -D workload=shift

# power settings for sign-off, from the floorplan's bump feed points
.PHONY: power-config
power-config: $(FLOORPLAN_DB)
	tclsh scripts/power_config.tcl $(FLOW_DIR)/1_floorplan.sources.toml signoff $(PLATFORM_DIR)

# continuous integration
.PHONY: ci
ci: signoff-bench placed-checks equivalence signoff-early floorplan-check floorplan-check-test \
	scan-check-test clock-checks-test views-check-test

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/trial $(BUILD)/flow $(BUILD)/eq
