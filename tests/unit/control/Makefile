ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/control

.DEFAULT_GOAL := all

include $(ROOT)/tools/tools.mk

ifndef unit_sim
$(error the simulator include defines no unit_sim command)
endif

SLOTS = 16 32 48
SEEDS = 1 2 3

RUNS = $(foreach s,$(SLOTS),intake-$(s) append-$(s) regs-$(s)) $(foreach n,$(SEEDS),apb-$(n) start-$(n))

.PHONY: all $(RUNS)

# the last runs start the crossing from a random register state
all:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  if $(MAKE) --no-print-directory -s $$run; then passed=$$((passed + 1)); echo "$$run: pass"; \
	  else failed=$$((failed + 1)); echo "$$run: FAIL (log in build/control/$$run.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a run passes when the simulator exits 0 and the testbench printed its summary with no error
define check_log
grep -q '^tb_ccu_$(1) .* errors=0$$' $(BUILD)/$@.log
endef

$(foreach s,$(SLOTS),intake-$(s)): intake-%:
	cd $(ROOT) && $(call unit_sim,tests/unit/control/intake.f,tb_ccu_intake,DRAW_SLOTS=$*,1) >$(BUILD)/$@.log 2>&1
	$(call check_log,intake)

$(foreach s,$(SLOTS),append-$(s)): append-%:
	cd $(ROOT) && $(call unit_sim,tests/unit/control/append.f,tb_ccu_append,DRAW_SLOTS=$*,1) >$(BUILD)/$@.log 2>&1
	$(call check_log,append)

$(foreach s,$(SLOTS),regs-$(s)): regs-%:
	cd $(ROOT) && $(call unit_sim,tests/unit/control/regs.f,tb_ccu_regs,DRAW_SLOTS=$*,1) >$(BUILD)/$@.log 2>&1
	$(call check_log,regs)

$(foreach n,$(SEEDS),apb-$(n)): apb-%:
	cd $(ROOT) && $(call unit_sim,tests/unit/control/apb.f,tb_ccu_apb,,$*) >$(BUILD)/$@.log 2>&1
	$(call check_log,apb)

$(foreach n,$(SEEDS),start-$(n)): start-%:
	cd $(ROOT) && $(call unit_sim,tests/unit/control/apb.f,tb_ccu_apb,,$*,ccu_apb ccu_cdc_bridge ccu_sync) >$(BUILD)/$@.log 2>&1
	$(call check_log,apb)
