# release 1.4: unit tests of the patched tree
LP_UNIT_DIR = $(BUILD_DIR)/lp-unit
LP_SELFTEST_DIR = $(LP_UNIT_DIR)/selftest

.PHONY: lp-unit lp-unit-selftest

# the unit folders take the simulator include from this repository and write their logs to the build folder,
# because the tree holds no tools and stays as it was built
lp_unit_make = $(MAKE) --no-print-directory -C $(1) ROOT=$(CURDIR) BUILD=$(abspath $(2))

lp-unit: lp-tree
	@start=$$(date +%s); \
	$(call lp_unit_make,$(LP_TREE)/tests/unit/cache,$(LP_UNIT_DIR)/cache) || exit 1; \
	echo "lp-unit: cache unit tests took $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(call lp_unit_make,$(LP_TREE)/tests/unit/sram_gate,$(LP_UNIT_DIR)/sram_gate) || exit 1; \
	echo "lp-unit: sram gate unit test took $$(( $$(date +%s) - start )) s"
	@grep -h '^tb_sram_gate: \(sram\|u_\)' $(LP_UNIT_DIR)/sram_gate/sram_gate-1.log

# $(call lp_unit_copy,NAME,FILE,LINE,CHANGED LINE)
# a copy of the tree with one line of one file changed; a line that is not found stops the self-test
define lp_unit_copy
	@rm -rf $(LP_SELFTEST_DIR)/$(1)
	@mkdir -p $(LP_SELFTEST_DIR)/$(1)/tree
	@cp -r $(LP_TREE)/. $(LP_SELFTEST_DIR)/$(1)/tree/
	@sed -i "s/$(3)/$(4)/" $(LP_SELFTEST_DIR)/$(1)/tree/$(2)
	@! cmp -s $(LP_TREE)/$(2) $(LP_SELFTEST_DIR)/$(1)/tree/$(2) || \
	  { echo "$(1): $(2) has no line to change"; exit 1; }
	@diff $(LP_TREE)/$(2) $(LP_SELFTEST_DIR)/$(1)/tree/$(2) | grep '^[<>]'
endef

# $(call lp_unit_fails,NAME,LINE THAT THE LOG MUST SHOW[,ANOTHER LINE THAT IT MUST SHOW])
# the gate test on the copy must end with a nonzero exit or without its pass line
define lp_unit_fails
	@log=$(abspath $(LP_SELFTEST_DIR)/$(1)/sram_gate.log); start=$$(date +%s%N); \
	( cd $(LP_SELFTEST_DIR)/$(1)/tree/tests/unit/sram_gate && \
	  $(call unit_sim,sram_gate.f,tb_sram_gate,,1) +seed=1 ) >$$log 2>&1; status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && grep -q '^tb_sram_gate: PASS' $$log; then outcome=pass; else outcome=fail; fi; \
	echo "$(1): $$outcome in $$elapsed ms, exit $$status, log $$log"; \
	[ $$outcome = fail ] || { echo "$(1): expected fail"; exit 1; }; \
	for line in '$(2)' $(if $(3),'$(3)'); do \
	  grep -m 1 "$$line" $$log || { echo "$(1): the log shows no '$$line'"; tail -5 $$log; exit 1; }; \
	done
endef

lp-unit-selftest: lp-unit
	$(call lp_unit_copy,no-fill-write,rtl/ccu_depth_test.sv,ram_clock_en\[b\] = bank_we || read;,ram_clock_en[b] = read;)
	$(call lp_unit_fails,no-fill-write,dut\.u_tile_bank[0-3]\.gate_open_on_access,u_tile_bank[0-3] written with its gated clock closed)
	$(call lp_unit_copy,no-inflight-read,rtl/ccu_inflight.sv,ram_clock_en\[k\] = write_here\[k\] || read_here\[k\];,ram_clock_en[k] = write_here[k];)
	$(call lp_unit_fails,no-inflight-read,dut\.u_inflight[01]\.gate_open_on_access,u_inflight[01] read with its gated clock closed)
	$(call lp_unit_copy,no-test-enable,rtl/ccu_sram_clock_gate.sv,\.SE \( *\)(test_en),.SE \1(1'b0))
	$(call lp_unit_fails,no-test-enable,scan shift: u_[a-z_]*[0-9] gated clock missed)
