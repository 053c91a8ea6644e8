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

# synthesis
SYNTH_VT := LVT RVT SLVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*
SYNTH_PARAMETERS :=
TRIAL_ENTRIES := 4 8 16

# layout
FLOW_SDC := constraints/func.sdc

# release 1.2: release 1.1's patches (the context abort) and the fixes of release 1.2, applied to a
# copy of the 1.0 sources and laid out anew
ECO := release_1_2
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/$(ECO)/design.json
ECO_PATCHES := $(sort $(wildcard eco/abort_ctx/*.patch)) $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_ORIGINALS := $(RTL) $(wildcard rtl/macros/*.v) $(wildcard tb/*.sv) model/tlb_ref_pkg.sv

# the date in each release's GDS, fixed for the release, so that a rebuild gives the same bytes
GDS_DATE_1_0 := 2026-12-26T03:47:59
GDS_DATE_1_2 := 2026-12-27T12:00:00

# the release that the layout, the sign-off, the hand-off views and the own checks refer to
RELEASE ?= 1.2
CONFIG_1_0 := signoff/sandpiper_tlb.toml
CONFIG_ECO := signoff/sandpiper_tlb_$(ECO).toml
ifeq ($(RELEASE),1.0)
CONFIG := $(CONFIG_1_0)
RELEASE_DESIGN := design.json
RELEASE_BUILD := $(BUILD)
RELEASE_VIEWS := views
GDS_DATE := $(GDS_DATE_1_0)
else ifeq ($(RELEASE),1.2)
CONFIG := $(CONFIG_ECO)
RELEASE_DESIGN := $(ECO_DESIGN)
RELEASE_BUILD := $(ECO_DIR)
RELEASE_VIEWS := views/$(ECO)
GDS_DATE := $(GDS_DATE_1_2)
else
$(error RELEASE is 1.0 or 1.2, not $(RELEASE))
endif
RELEASE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_DESIGN))
RELEASE_LAYOUT := $(RELEASE_BUILD)/flow/6_final

-include tools/flow.mk
-include tools/sim.mk
-include tools/views.mk
-include tools/model_check.mk
-include tools/replacement.mk
-include tools/seeds.mk
-include tools/mutants.mk
-include tools/scan_dead.mk
-include model/model.mk

# sign-off
.PHONY: signoff-bench signoff-bench-eco signoff-early signoff signoff-1.0 signoff-shift

# the bench on the RTL, its coverage and the mutants, in a folder of their own
BENCH_CHECKS := lock,design,bench,coverage,mutants

signoff-bench:
	signoff run $(CONFIG_1_0) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

signoff-bench-eco: $(ECO_SRC)/applied
	signoff run $(CONFIG_ECO) -j $(THREADS) --only $(BENCH_CHECKS) --out $(ECO_DIR)/signoff/bench

signoff-early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF)

# the release run: the layout of the release and its views, then both workloads side by side on half the cores each, recorded in runs/signoff.csv,
# then the project's own checks of that layout: the four-state reset check, clock skew, insertion
# delay and stagger, the floorplan, scan groups and chains, the hand-off views, and the Liberty models
# against the netlist. Every part runs; the target fails if any part fails or cannot run.
# SIGNOFF_FLAGS=--release applies the release bars instead of recording. RELEASE=1.0 signs off the
# 1.0 layout with its own configuration (make signoff-1.0).
SIGNOFF_JOBS ?= $(shell echo $$(( $$(nproc) / 2 > 1 ? $$(nproc) / 2 : 1 )))
SIGNOFF_FLAGS ?= --record
SIGNOFF_OWN := sim-x clock-checks final-check views-check model-check
SIGNOFF_LOGS := $(RELEASE_BUILD)/signoff

signoff: $(RELEASE_LAYOUT).gds views
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/func.log 2>&1 & func_pid=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D workload=shift > $(SIGNOFF_LOGS)/shift.log 2>&1 & shift_pid=$$!; \
	echo "sign-off of release $(RELEASE): func and shift workloads on $(SIGNOFF_JOBS) cores each (logs in $(SIGNOFF_LOGS))"; \
	wait $$func_pid; func=$$?; wait $$shift_pid; shift=$$?; \
	for mode in func shift; do echo "== $$mode"; grep -E '^(FAIL|ERROR|OPEN)|^SIGNOFF ' $(SIGNOFF_LOGS)/$$mode.log | tail -40; done; \
	echo "sign-off: func exit $$func, shift exit $$shift after $$(( $$(date +%s) - start )) s"; \
	own=0; $(MAKE) --no-print-directory -k $(SIGNOFF_OWN) RELEASE=$(RELEASE) || own=1; \
	echo "own checks: $$([ $$own -eq 0 ] && echo pass || echo FAIL) ($(SIGNOFF_OWN))"; \
	for mode in func shift; do grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$$mode.log || { echo "$$mode: no SIGNOFF PASS"; exit 1; }; done; \
	test $$func -eq 0 -a $$shift -eq 0 -a $$own -eq 0

signoff-1.0:
	$(MAKE) signoff RELEASE=1.0

.PHONY: final-check
final-check: $(RELEASE_LAYOUT).layout.checked

signoff-shift: $(RELEASE_LAYOUT).gds
	signoff run $(CONFIG) -j $(THREADS) -D workload=shift

# power settings for sign-off, from the floorplan's bump feed points
POWER_CONFIG_PREFIX := $(if $(filter 1.0,$(RELEASE)),power,power_$(ECO))
POWER_CONFIG_RUNS := $(if $(filter 1.0,$(RELEASE)),,shift=test=shift$(comma)scan_map=$(TOP).scan_map.txt)

.PHONY: power-config
power-config: $(FLOORPLAN_DB)
	tclsh scripts/power_config.tcl $(FLOW_DIR)/1_floorplan.sources.toml signoff $(PLATFORM_DIR) $(POWER_CONFIG_PREFIX) $(POWER_CONFIG_RUNS)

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

# the patched copy of the sources
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_DIR)/sources.sha256: $(ECO_ORIGINALS) $(ECO_PATCHES) $(ECO_DESIGN) FORCE
	$(call stamp,$@,$(ECO_ORIGINALS) $(ECO_PATCHES) $(ECO_DESIGN),)

$(ECO_SRC)/applied: $(ECO_DIR)/sources.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_ORIGINALS) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
		missing = [f for f in d["files"] + d["bench"]["files"] + [d["model"]] if not os.path.isfile(f)]; \
		sys.exit("missing from the patched copy: " + " ".join(missing) if missing else 0)' $(ECO_DESIGN)
	@echo "patched copy: $(ECO_SRC) ($(notdir $(ECO_PATCHES)))"
	@touch $@

$(addprefix $(ECO_SRC)/,$(ECO_ORIGINALS)): $(ECO_SRC)/applied ;

# continuous integration
.PHONY: ci
ci: signoff-bench signoff-bench-eco seeds seeds-test invalidate-mutants placed-checks equivalence signoff-early \
	floorplan-check floorplan-check-test scan-check-test clock-checks-test views-check-test sim-x-test model-o2o-test

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/trial $(BUILD)/flow $(BUILD)/eq $(ECO_DIR)
