ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/cache

.DEFAULT_GOAL := all

include $(ROOT)/tools/tools.mk

ifndef unit_sim
$(error the simulator include defines no unit_sim command)
endif

SEEDS = 1 2 3 4 5

RUNS = $(foreach n,$(SEEDS),cache-$(n) inflight-$(n))

.PHONY: all $(RUNS)

all:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  if $(MAKE) --no-print-directory -s $$run; then passed=$$((passed + 1)); echo "$$run: pass"; \
	  else failed=$$((failed + 1)); echo "$$run: FAIL (log in build/cache/$$run.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a run passes when the simulator exits 0 and the testbench printed its pass line
$(foreach n,$(SEEDS),cache-$(n)): cache-%:
	$(call unit_sim,cache.f,tb_cache,,$*) +seed=$* >$(BUILD)/$@.log 2>&1
	grep -q '^tb_cache: PASS' $(BUILD)/$@.log

$(foreach n,$(SEEDS),inflight-$(n)): inflight-%:
	$(call unit_sim,inflight.f,tb_inflight,,$*) +seed=$* >$(BUILD)/$@.log 2>&1
	grep -q '^tb_inflight: PASS' $(BUILD)/$@.log
