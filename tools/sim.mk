SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

SIM_DESIGN ?= design.json
SIM_DIR ?= build/sim
SIM_JSON = python3 -c 'import json, sys; d = json.load(open("$(SIM_DESIGN)")); print(eval(sys.argv[1]))'
SIM_RTL := $(shell $(SIM_JSON) '" ".join(d["files"])')
SIM_BENCH := $(shell $(SIM_JSON) '" ".join(d["bench"]["files"])')
SIM_TOP := $(shell $(SIM_JSON) 'd["bench"]["top"]')
SIM_PERIOD := $(shell $(SIM_JSON) 'd["clocks"][0]["period_ns"]')
SIM_MODELS := $(wildcard rtl/macros/*.v) $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_SEED ?= 1

# one plusargs entry a line, the clock period last as sign-off adds it
SIM_RUNS = $(SIM_JSON) '"\n".join(d["bench"]["plusargs"])' | sed 's/$$/ +period_ns=$(SIM_PERIOD)/'

# verilator, as sign-off builds the bench
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module $(SIM_TOP) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MODDUP -Wno-TIMESCALEMOD \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(SIM_DIR)/verilator/bench: $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/verilator -o bench $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(SIM_DIR)/verilator/build.log; exit 1; }

.PHONY: sim-build sim sim-run
sim-build: $(SIM_DIR)/verilator/bench

# every run of the bench; a run passes when its last line before the simulator's report is BENCH PASS
sim: $(SIM_DIR)/verilator/bench
	@failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/ +period_ns=.*//; s#=[^ ]*/#=#g; s/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(SIM_DIR)/verilator/bench $$args > $(SIM_DIR)/run.$$name.log 2>&1; \
		verdict=$$(grep -v '^- \|^$$' $(SIM_DIR)/run.$$name.log | tail -1); \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		printf '%-40s %-24s %6.2f s  %s\n' "$$name" "$$verdict" "$$seconds" "$$(grep '^FIGURE' $(SIM_DIR)/run.$$name.log | tr '\n' ' ')"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < <($(SIM_RUNS)); \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed"; exit 1; }

# one run: make sim-run ARGS="+test=random +seed=5"
sim-run: $(SIM_DIR)/verilator/bench
	$(SIM_DIR)/verilator/bench $(ARGS) +period_ns=$(SIM_PERIOD)

# the team's simulator, four-state
POPPY_FLAGS := --top $(SIM_TOP) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads 1 --build-threads $(THREADS) --seed $(SIM_SEED)

$(SIM_DIR)/poppy/files.f: $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' $(SIM_SOURCES) > $@

.PHONY: sim-poppy sim-poppy-x
sim-poppy: $(SIM_DIR)/poppy/files.f
	@failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/ +period_ns=.*//; s#=[^ ]*/#=#g; s/^+//; s/ +/,/g'); \
		poppy sim -f $< $(POPPY_FLAGS) $$args > $(SIM_DIR)/poppy/run.$$name.log 2>&1; \
		code=$$?; \
		verdict=$$(grep -o 'BENCH \(PASS\|FAIL\).*' $(SIM_DIR)/poppy/run.$$name.log | tail -1); \
		printf '%-40s %-24s exit %s\n' "$$name" "$$verdict" "$$code"; \
		[ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < <($(SIM_RUNS)); \
	[ $$failed -eq 0 ] || { echo "$$failed runs failed"; exit 1; }

# registers start unknown; the bench fails on any unknown control output once reset has acted
sim-poppy-x: $(SIM_DIR)/poppy/files.f
	poppy sim -f $< $(POPPY_FLAGS) +test=xcheck +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/run.xcheck.log 2>&1; \
	code=$$?; \
	tail -3 $(SIM_DIR)/poppy/run.xcheck.log; \
	[ $$code -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/poppy/run.xcheck.log

# the design starts from random register and memory contents, the bench in four states
.PHONY: sim-poppy-random
sim-poppy-random: $(SIM_DIR)/poppy/files.f
	poppy sim -f $< $(POPPY_FLAGS) --two-state=random:$(SIM_SEED) --two-state-module $(shell $(SIM_JSON) 'd["top"]') \
		+test=resets +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/run.random_start.log 2>&1; \
	code=$$?; \
	tail -3 $(SIM_DIR)/poppy/run.random_start.log; \
	[ $$code -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/poppy/run.random_start.log

# the four-state check under a name of its own, for the release run
.PHONY: sim-x sim-x-test
sim-x:
	@$(MAKE) --no-print-directory sim-poppy-x SIM_DESIGN=$(RELEASE_DESIGN) SIM_DIR=$(RELEASE_BUILD)/sim

# the four-state check must fail a design whose port ready register has no reset
SIM_X_BAD := $(SIM_DIR)/xcheck_bad
sim-x-test: $(SIM_SOURCES) tests/cases/xcheck_bad/tlb_port.sed tests/cases/xcheck_bad/expected_failures.txt
	@mkdir -p $(SIM_X_BAD)
	@sed -f tests/cases/xcheck_bad/tlb_port.sed rtl/tlb_port.sv > $(SIM_X_BAD)/tlb_port.sv
	@! cmp -s rtl/tlb_port.sv $(SIM_X_BAD)/tlb_port.sv || { echo "the bad-design edit matched nothing"; exit 1; }
	@printf '%s\n' $(subst rtl/tlb_port.sv,$(SIM_X_BAD)/tlb_port.sv,$(SIM_SOURCES)) > $(SIM_X_BAD)/files.f
	@poppy sim -f $(SIM_X_BAD)/files.f $(POPPY_FLAGS) +test=xcheck +period_ns=$(SIM_PERIOD) > $(SIM_X_BAD)/run.log 2>&1; status=$$?; \
		tail -3 $(SIM_X_BAD)/run.log; \
		! { test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_X_BAD)/run.log; } || { echo "the four-state check passed a bad design"; exit 1; }; \
		grep -q '^BENCH FAIL' $(SIM_X_BAD)/run.log || { echo "the bad design's run gave no BENCH FAIL (exit $$status)"; exit 1; }; \
		while read -r line; do \
			grep -qF "$$line" $(SIM_X_BAD)/run.log || { echo "no failure: $$line"; exit 1; }; \
		done < tests/cases/xcheck_bad/expected_failures.txt
	@echo "four-state check fails the bad design on every expected port"
