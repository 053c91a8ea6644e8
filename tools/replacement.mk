# main-TLB replacement study: the bench's random test traced at the TLBs, then the model on those traces
# and on the BVH-like streams (scripts/replacement_model.py)
REPLACEMENT_DIR ?= $(BUILD)/replacement
REPLACEMENT_SEEDS ?= 1 2 3 4
REPLACEMENT_TRACER := tests/cases/replacement/replacement_trace.sv
REPLACEMENT_TRACES = $(foreach seed,$(REPLACEMENT_SEEDS),$(REPLACEMENT_DIR)/random_$(seed).trace)
REPLACEMENT_FLAGS := --top replacement_trace --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --threads 1 --build-threads 2

$(REPLACEMENT_DIR)/files.f: $(SIM_SOURCES) $(REPLACEMENT_TRACER) $(SIM_DESIGN)
	@mkdir -p $(REPLACEMENT_DIR)
	printf '%s\n' $(SIM_SOURCES) $(REPLACEMENT_TRACER) > $@

# poppy exits with 0 when a bench run fails, so the verdict line decides
$(REPLACEMENT_DIR)/random_%.trace: $(REPLACEMENT_DIR)/files.f
	poppy sim -f $< $(REPLACEMENT_FLAGS) --seed $* +test=random +seed=$* +period_ns=$(SIM_PERIOD) +trace=$@.part \
		> $(REPLACEMENT_DIR)/random_$*.log 2>&1; \
	grep -q '^BENCH PASS' $(REPLACEMENT_DIR)/random_$*.log || { echo "random test, seed $*: no BENCH PASS ($(REPLACEMENT_DIR)/random_$*.log)"; exit 1; }
	mv $@.part $@

.PHONY: replacement replacement-test
replacement: $(REPLACEMENT_TRACES) scripts/replacement_model.py
	set -o pipefail; python3 scripts/replacement_model.py --bench $(REPLACEMENT_TRACES) --bvh | tee $(REPLACEMENT_DIR)/results.txt

# the replay must refuse a trace in which one fill of bank 0 went to the other way
replacement-test: $(REPLACEMENT_DIR)/random_1.trace scripts/replacement_model.py
	@awk '$$1 == "F" && $$3 == 0 && ++fills == 10 { $$4 = 1 - $$4 } { print }' $< > $(REPLACEMENT_DIR)/bad_way.trace
	@! cmp -s $< $(REPLACEMENT_DIR)/bad_way.trace || { echo "the bad-trace edit changed nothing"; exit 1; }
	@python3 scripts/replacement_model.py --check-only --bench $(REPLACEMENT_DIR)/bad_way.trace > $(REPLACEMENT_DIR)/bad_way.log 2>&1; status=$$?; \
		cat $(REPLACEMENT_DIR)/bad_way.log; \
		test $$status -eq 1 && grep -q 'first difference: .*RTL way' $(REPLACEMENT_DIR)/bad_way.log \
			|| { echo "the replay passed a trace with a fill in the wrong way (exit $$status)"; exit 1; }
	@echo "the replay refuses the trace with one fill in the wrong way"

# one bank's LRU bits alone, synthesized with the flow's libraries and barred cells
REPLACEMENT_COST := tests/cases/replacement/lru_bits.sv tests/cases/replacement/lru_bits.sdc
REPLACEMENT_DONT_USE := $(SYNTH_DONT_USE) $(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt))

.PHONY: replacement-cost
replacement-cost: $(REPLACEMENT_COST)
	@mkdir -p $(REPLACEMENT_DIR)/cost
	@$(GATESYN) --top lru_bits $(addprefix --lib ,$(VT_LIBS)) --threads 2 $(foreach pattern,$(REPLACEMENT_DONT_USE),--dont-use '$(pattern)') \
		--sdc tests/cases/replacement/lru_bits.sdc --same-polarity -o $(REPLACEMENT_DIR)/cost/lru_bits.v tests/cases/replacement/lru_bits.sv \
		> $(REPLACEMENT_DIR)/cost/synth.log 2>&1 || { tail -5 $(REPLACEMENT_DIR)/cost/synth.log; exit 1; }
	@grep 'FLOW-04[06]' $(REPLACEMENT_DIR)/cost/synth.log
