RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_BUILD ?= build/model

MODEL_SMALL := -e 's/^  WALKERS: 2;/  WALKERS: 1;/'
MODEL_NO_CORE_RESET := -e 's/^  CORE_RESETS: 1;/  CORE_RESETS: 0;/'
MODEL_NO_FABRIC_RESET := -e 's/^  FABRIC_RESETS: 1;/  FABRIC_RESETS: 0;/'
MODEL_NO_RESET := $(MODEL_NO_CORE_RESET) $(MODEL_NO_FABRIC_RESET)
MODEL_TWO_SLOTS := -e 's/^  SLOTS: 1;/  SLOTS: 2;/'
MODEL_TWO_IDS := -e 's/^  IDS: 3;/  IDS: 2;/'
MODEL_NO_REMAP := -e 's/^  REMAPS: 1;/  REMAPS: 0;/'
MODEL_TEARDOWN := -e 's/^  TEARDOWNS: 0;/  TEARDOWNS: 1;/'
MODEL_FIND_LATE_PARK := -e 's/^  FIND_LATE_PARK: false;/  FIND_LATE_PARK: true;/'
model_old_rule = -e 's/^  $(1): false;/  $(1): true;/'

# name, source model, settings, text the run must print
define model_run
$(MODEL_BUILD)/$(1).m: model/$(2).m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(3) $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^>')" -eq $(words $(filter 's/%,$(3))) \
		|| { echo "$(1): a setting did not apply to model/$(2).m"; rm -f $$@; exit 1; }

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $$@.c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	rm -f $$@
	status=0; timeout $(MODEL_TIMEOUT) $$< > $$@.run 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "$(1): time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if ! grep -qF '$(4)' $$@.run; then echo "$(1): expected '$(4)'"; tail -20 $$@.run; exit 1; fi
	mv $$@.run $$@
	grep -E 'states, .* rules fired' $$@ | sed 's/^/$(1): /'

MODEL_LOGS += $(MODEL_BUILD)/$(1).log
endef

# current rules
$(eval $(call model_run,messages,messages,$(MODEL_NO_RESET),No error found))
$(eval $(call model_run,messages_two_slots,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(MODEL_TWO_SLOTS),No error found))
$(eval $(call model_run,messages_core_reset,messages,$(MODEL_SMALL) $(MODEL_NO_FABRIC_RESET),No error found))
$(eval $(call model_run,messages_fabric_reset,messages,$(MODEL_SMALL) $(MODEL_NO_CORE_RESET),No error found))
$(eval $(call model_run,messages_abort_ctx,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(MODEL_TEARDOWN),No error found))
$(eval $(call model_run,messages_abort_ctx_two_slots,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(MODEL_TWO_SLOTS) $(MODEL_NO_REMAP) $(MODEL_TEARDOWN),No error found))
$(eval $(call model_run,pipeline,pipeline,,No error found))
$(eval $(call model_run,pipeline_two_slots,pipeline,$(MODEL_TWO_IDS) $(MODEL_TWO_SLOTS),No error found))

# cases that must be reached, each stopping with its trace
$(eval $(call model_run,messages_late_park,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(MODEL_TEARDOWN) $(MODEL_FIND_LATE_PARK),miss that waited for the freed slot parked late and aborted by a repeated ABORT_CTX))

# earlier rules must still fail
$(eval $(call model_run,messages_wait_faulted,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(call model_old_rule,WAIT_FOR_FAULTED_WALKS) $(call model_old_rule,UNRESERVED_SLOTS),liveness property "every request answered and every command finished" violated))
$(eval $(call model_run,messages_record_first,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(call model_old_rule,RECORD_BEFORE_PARKING),liveness property "every request answered and every command finished" violated))
$(eval $(call model_run,messages_single_probe,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(call model_old_rule,SINGLE_SET_PROBE),invariant "no old translation cached after acknowledge" failed))
$(eval $(call model_run,messages_fill_keeps,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(call model_old_rule,FILL_KEEPS_SAME_PAGE),invariant "one translation of a page in the micro-TLB" failed))
$(eval $(call model_run,messages_single_abort_ctx,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(MODEL_TEARDOWN) $(call model_old_rule,SINGLE_ABORT_CTX),liveness property "every request answered and every command finished" violated))
$(eval $(call model_run,messages_inv_ctx_first,messages,$(MODEL_SMALL) $(MODEL_NO_RESET) $(MODEL_TEARDOWN) $(call model_old_rule,INV_CTX_BEFORE_ABORT_CTX),invariant "no old translation cached after acknowledge" failed))
$(eval $(call model_run,messages_full_walker_starts,messages,$(MODEL_NO_RESET) $(MODEL_TWO_SLOTS) $(MODEL_NO_REMAP) $(call model_old_rule,FULL_WALKER_STARTS_WALK),invariant "one walk of a page open to joining" failed))
$(eval $(call model_run,messages_short_reset,messages,$(MODEL_SMALL) $(MODEL_NO_CORE_RESET) $(call model_old_rule,SHORT_FABRIC_RESET),new command overlaps the previous one))
$(eval $(call model_run,pipeline_ready_drop,pipeline,$(call model_old_rule,ONE_CYCLE_READY_DROP),invariant "waiting return overtaken by a bounded number of hits" failed))
$(eval $(call model_run,pipeline_blocked_miss,pipeline,$(call model_old_rule,WAIT_BEHIND_BLOCKED_MISS),liveness property "every request answered" violated))
$(eval $(call model_run,pipeline_input_register,pipeline,$(call model_old_rule,WAIT_FOR_INPUT_REGISTER),liveness property "every request answered" violated))

# one run at a time, to keep to the thread limit
.PHONY: model model-runs
model:
	rm -f $(MODEL_LOGS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 model-runs

model-runs: $(MODEL_LOGS)
