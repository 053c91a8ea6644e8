# rtl mutants of the patched copy against the bench's invalidate test
INVALIDATE_CASES ?= tests/cases/invalidate_mutants
INVALIDATE_MUTANTS ?= $(basename $(notdir $(wildcard $(INVALIDATE_CASES)/*.patch)))
INVALIDATE_SEEDS ?= 1 2 3 4 5
INVALIDATE_SECONDS ?= 300
MUTANT_DIR := $(ECO_DIR)/mutants
MUTANT_BASE := $(MUTANT_DIR)/unmutated
MUTANT_SETTINGS = $(if $(and $(SIM_PERIOD),$(SIM_MODELS),$(VERILATOR_FLAGS),$(ECO_SRC),$(ECO_DESIGN)),defined)

# the bench of one copy, built by the simulator with the sign-off's verilator options
# $(call mutant_bench,FOLDER)
define mutant_bench
@python3 -c 'import json, sys; \
	design, source, folder, models = json.load(open(sys.argv[1])), sys.argv[2] + "/", sys.argv[3], sys.argv[4:]; \
	move = lambda paths: [path.replace(source, folder + "/src/", 1) for path in paths]; \
	design["files"], design["bench"]["files"], [design["model"]] = move(design["files"]), move(design["bench"]["files"]), move([design["model"]]); \
	json.dump(design, open(folder + "/design.json", "w"), indent=2); \
	print("\n".join(design["files"] + models + design["bench"]["files"]))' \
	$(ECO_DESIGN) $(ECO_SRC) $(1) $(SIM_MODELS) > $(1)/files.f
@rm -rf $(1)/obj
@poppy verilate $(VERILATOR_FLAGS) --Mdir $(1)/obj -o bench -f $(1)/files.f > $(1)/build.log 2>&1 \
	|| { grep -m 5 -i 'error' $(1)/build.log; echo "$(1): the bench does not build"; exit 1; }
@cp $(1)/obj/bench $(1)/bench
endef

$(MUTANT_BASE)/bench: $(ECO_SRC)/applied
	@test -n "$(MUTANT_SETTINGS)" || { echo "invalidate mutants: the simulation or patched-copy settings are not defined"; exit 1; }
	@rm -rf $(MUTANT_BASE) && mkdir -p $(MUTANT_BASE)
	@cp -r $(ECO_SRC) $(MUTANT_BASE)/src
	$(call mutant_bench,$(MUTANT_BASE))

# the patch must apply exactly and change the rtl alone
$(MUTANT_DIR)/%/bench: $(INVALIDATE_CASES)/%.patch $(ECO_SRC)/applied
	@test -n "$(MUTANT_SETTINGS)" || { echo "invalidate mutants: the simulation or patched-copy settings are not defined"; exit 1; }
	@rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*
	@cp -r $(ECO_SRC) $(MUTANT_DIR)/$*/src
	@patch -d $(MUTANT_DIR)/$*/src -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -i $(abspath $<) < /dev/null \
		|| { echo "$*: the mutant does not apply to $(ECO_SRC)"; exit 1; }
	@diff -r -q -x applied $(ECO_SRC) $(MUTANT_DIR)/$*/src > $(MUTANT_DIR)/$*/changed.txt; \
		test $$? -eq 1 || { echo "$*: the mutant changes nothing"; exit 1; }
	@! grep -v -E '^Files $(ECO_SRC)/rtl/[^ ]+ and ' $(MUTANT_DIR)/$*/changed.txt \
		|| { echo "$*: the mutant changes more than the rtl"; exit 1; }
	$(call mutant_bench,$(MUTANT_DIR)/$*)

# the unmutated copy must pass every seed, and each mutant must fail every seed with the bench's
# own verdict; a pass, a crash, a time-out or a run without a verdict fails the target.
# the simulator's global seed is set beside the bench's +seed: with +seed alone, seeds 1 to 3 gave
# one and the same run there.
.PHONY: invalidate-mutants
invalidate-mutants: $(MUTANT_BASE)/bench $(foreach mutant,$(INVALIDATE_MUTANTS),$(MUTANT_DIR)/$(mutant)/bench)
	@test -n "$(INVALIDATE_MUTANTS)" || { echo "invalidate mutants: none in $(INVALIDATE_CASES)"; exit 1; }
	@missed=0; base_failed=0; \
	for mutant in unmutated $(INVALIDATE_MUTANTS); do \
		folder=$(MUTANT_DIR)/$$mutant; \
		for seed in $(INVALIDATE_SEEDS); do \
			log=$$folder/run.seed$$seed.log; \
			timeout $(INVALIDATE_SECONDS) $$folder/bench +verilator+seed+$$seed +test=invalidate +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
			code=$$?; \
			verdict=$$(grep -v '^- \|^$$' $$log | tail -1); \
			case "$$verdict" in \
				"BENCH PASS") outcome=passed ;; \
				"BENCH FAIL"*) outcome=failed ;; \
				*) outcome="no verdict (exit $$code)" ;; \
			esac; \
			[ $$code -eq 0 ] || outcome="no verdict (exit $$code)"; \
			printf '%-26s seed %-3s %-22s %s\n' "$$mutant" "$$seed" "$$outcome" "$$(grep -m 1 '^ERROR' $$log | cut -c 1-110)"; \
			if [ $$mutant = unmutated ]; then \
				[ "$$outcome" = passed ] || base_failed=$$((base_failed + 1)); \
			else \
				[ "$$outcome" = failed ] || missed=$$((missed + 1)); \
			fi; \
		done; \
	done; \
	runs=$$(( $(words $(INVALIDATE_MUTANTS)) * $(words $(INVALIDATE_SEEDS)) )); \
	echo "invalidate mutants: $$((runs - missed)) of $$runs mutant runs fail, $$base_failed unmutated runs fail"; \
	[ $$base_failed -eq 0 ] || { echo "the unmutated copy fails, so the mutants' runs decide nothing"; exit 1; }; \
	[ $$missed -eq 0 ] || { echo "$$missed mutant runs pass or end without a verdict"; exit 1; }
