# the shift run must fail a final netlist whose chain 5 ends on a constant
# The kit has Verilog models of its regular-threshold cells only. The other thresholds behave alike, so the copy
# names the regular cells.
SCAN_DEAD_DIR := $(SIM_DIR)/scan_dead
SCAN_DEAD_NETLIST ?= $(RELEASE_LAYOUT).v
SCAN_DEAD_MAP ?= $(RELEASE_BUILD)/views/$(TOP).scan_map.txt
SCAN_DEAD_CASE := tests/cases/scan_dead

.PHONY: scan-dead-test sim-scan-dead-test
scan-dead-test:
	@$(MAKE) --no-print-directory sim-scan-dead-test SIM_DESIGN=$(RELEASE_DESIGN) SIM_DIR=$(RELEASE_BUILD)/sim

sim-scan-dead-test: $(SCAN_DEAD_NETLIST) $(SCAN_DEAD_MAP) $(SIM_BENCH) $(SCAN_DEAD_CASE)/tie_scan_out.sed $(SCAN_DEAD_CASE)/expected_failures.txt
	@mkdir -p $(SCAN_DEAD_DIR)
	@sed -E -e 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' -f $(SCAN_DEAD_CASE)/tie_scan_out.sed $(SCAN_DEAD_NETLIST) > $(SCAN_DEAD_DIR)/$(TOP).v
	@test "$$(grep -c 'scan_dead_5' $(SCAN_DEAD_DIR)/$(TOP).v)" = 2 || { echo "the bad-netlist edit did not cut scan_out[5] from its driver"; exit 1; }
	@verilator $(VERILATOR_FLAGS) --Mdir $(SCAN_DEAD_DIR)/obj -o bench $(SCAN_DEAD_DIR)/$(TOP).v $(SIM_MODELS) $(SIM_BENCH) \
		> $(SCAN_DEAD_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(SCAN_DEAD_DIR)/build.log; exit 1; }
	@$(SCAN_DEAD_DIR)/obj/bench +test=shift +scan_map=$(SCAN_DEAD_MAP) +period_ns=$(SIM_PERIOD) > $(SCAN_DEAD_DIR)/run.log 2>&1; status=$$?; \
		grep '^ERROR' $(SCAN_DEAD_DIR)/run.log | head -3; \
		! grep -q '^BENCH PASS' $(SCAN_DEAD_DIR)/run.log || { echo "the shift check passed a netlist with a dead chain"; exit 1; }; \
		grep -q '^BENCH FAIL' $(SCAN_DEAD_DIR)/run.log || { echo "the dead chain's run gave no BENCH FAIL (exit $$status)"; exit 1; }; \
		while read -r line; do \
			grep -qF "$$line" $(SCAN_DEAD_DIR)/run.log || { echo "no failure: $$line"; exit 1; }; \
		done < $(SCAN_DEAD_CASE)/expected_failures.txt
	@echo "the shift check fails the netlist whose chain 5 ends on a constant"
