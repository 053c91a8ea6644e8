# seed sweep of the bench runs on release 1.0 and on the patched copy of release 1.2
SEEDS ?= 30
SEEDS_JOBS ?= 8
# seconds a run, about ten times the longest run of make sim
SEEDS_TIMEOUT ?= 60
SEEDS_BENCHES ?= 1.0 1.2
SEEDS_DIR ?= $(or $(BUILD),build)/seeds
SEEDS_KNOWN ?= tests/cases/seed_sweep/known_failures.csv
SEEDS_BAD := tests/cases/seed_sweep_bad

SEEDS_DESIGN_1.0 := design.json
SEEDS_DESIGN_1.2 := $(or $(ECO_DESIGN),eco/release_1_2/design.json)

# built by verilator and not by poppy verilate, because poppy keeps a random stream for each process
# and the bench's +seed then reseeds only its main process, so a seed's outcome differs from the
# sign-off's simulator. a run that starts from random state also gets the seed as verilator's own.
SEEDS_START_STATE := +verilator+rand+reset+2
SEEDS_START_SEED := +verilator+seed+{seed}
SEEDS_REPORT := '- '

# one bench build a release, with the options of sim.mk
# $(call seeds_bench,RELEASE)
define seeds_bench
SEEDS_SOURCES_$(1) = $$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' $$(SEEDS_DESIGN_$(1)) $$(SIM_MODELS))

$$(SEEDS_DIR)/$(1)/sim/bench: $$(SEEDS_SOURCES_$(1)) $$(SEEDS_DESIGN_$(1))
	@$$(if $$(and $$(VERILATOR_FLAGS),$$(SIM_MODELS)),true,echo "seed sweep: VERILATOR_FLAGS or SIM_MODELS is not defined (tools/sim.mk)"; false)
	@rm -rf $$(SEEDS_DIR)/$(1)/sim && mkdir -p $$(SEEDS_DIR)/$(1)/sim
	@start=$$$$(date +%s); \
	verilator $$(VERILATOR_FLAGS) --Mdir $$(SEEDS_DIR)/$(1)/sim -o bench $$(SEEDS_SOURCES_$(1)) > $$(SEEDS_DIR)/$(1)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $$(SEEDS_DIR)/$(1)/build.log; echo "seed sweep: the $(1) bench does not build"; exit 1; }; \
	echo "seed sweep: $(1) bench built in $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach release,1.0 1.2,$(eval $(call seeds_bench,$(release))))

SEEDS_EXECUTABLES := $(foreach release,$(SEEDS_BENCHES),$(SEEDS_DIR)/$(release)/sim/bench)

SEEDS_COMPARE = python3 scripts/seed_sweep.py compare --results $(SEEDS_DIR)/results.csv --known $(SEEDS_KNOWN) \
	--summary $(SEEDS_DIR)/summary.csv

.PHONY: seeds-build seeds seeds-compare seeds-test
seeds-build: $(SEEDS_EXECUTABLES)

# every run of the locked run lists over seeds 1 to SEEDS, then the comparison with the known failures
seeds: $(SEEDS_EXECUTABLES) scripts/seed_sweep.py $(SEEDS_KNOWN)
	@rm -rf $(addprefix $(SEEDS_DIR)/,$(addsuffix /logs,$(SEEDS_BENCHES))) $(SEEDS_DIR)/results.csv
	python3 scripts/seed_sweep.py run $(foreach release,$(SEEDS_BENCHES),--bench $(release),$(SEEDS_DIR)/$(release)/sim/bench,$(SEEDS_DESIGN_$(release))) \
		--seeds 1-$(SEEDS) --jobs $(SEEDS_JOBS) --timeout $(SEEDS_TIMEOUT) \
		--start-state '$(SEEDS_START_STATE)' --start-seed '$(SEEDS_START_SEED)' --report-prefix $(SEEDS_REPORT) \
		--out $(SEEDS_DIR)
	$(SEEDS_COMPARE)

seeds-compare: scripts/seed_sweep.py $(SEEDS_KNOWN)
	$(SEEDS_COMPARE)

# the comparison must fail a result table with an unlisted failure and a list with a run that passed
seeds-test: scripts/seed_sweep.py $(SEEDS_BAD)/results.csv $(SEEDS_BAD)/known_failures.csv $(SEEDS_BAD)/expected.txt
	@mkdir -p $(SEEDS_DIR)/bad
	@python3 scripts/seed_sweep.py compare --results $(SEEDS_BAD)/results.csv --known $(SEEDS_BAD)/known_failures.csv \
		--summary $(SEEDS_DIR)/bad/summary.csv > $(SEEDS_DIR)/bad/compare.log 2>&1; status=$$?; \
	cat $(SEEDS_DIR)/bad/compare.log; \
	[ $$status -eq 1 ] || { echo "the comparison gave exit $$status on the bad input, not 1"; exit 1; }; \
	while read -r line; do \
		grep -qF "$$line" $(SEEDS_DIR)/bad/compare.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(SEEDS_BAD)/expected.txt
	@echo "seed sweep comparison fails the bad input for both reasons"
