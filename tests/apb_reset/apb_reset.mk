APB_RESET_DIR = $(BUILD_DIR)/apb-reset
APB_RESET_TB = tests/apb_reset/apb_reset_tb.sv
APB_RESET_MODELS = $(sort $(wildcard tb/models/*.v))
APB_RESET_SEED ?= 1
APB_RESET_TIMEOUT ?= 600

.PHONY: apb-reset apb-reset-selftest

# $(call apb_reset_list,FILE,RTL FILES)
define apb_reset_list
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@$(foreach source,$(APB_RESET_MODELS) $(2) $(APB_RESET_TB) +seed=$(APB_RESET_SEED),echo $(source) >>$(1);)
endef

# $(call apb_reset_run,NAME,FILE LIST,LOG,EXPECTED OUTCOME[,LINE THAT A FAILURE MUST SHOW])
# only an exit of 0 together with the pass line passes, and a run stopped by the time-out fails
define apb_reset_run
	@start=$$(date +%s%N); \
	timeout $(APB_RESET_TIMEOUT) $(call unit_sim,$(2),apb_reset_tb,,$(APB_RESET_SEED)) >$(3) 2>&1; status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	[ $$status -ne 124 ] || echo "$(1): stopped after $(APB_RESET_TIMEOUT) s"; \
	grep -E '^(apb-reset( clk|:)|APB RESET)' $(3) | head -100; \
	if [ $$status -eq 0 ] && grep -q '^APB RESET PASS' $(3); then outcome=pass; else outcome=fail; fi; \
	echo "$(1): $$outcome in $$elapsed ms, exit $$status, log $(3)"; \
	[ $$outcome = $(4) ] || { echo "$(1): expected $(4)"; tail -5 $(3); exit 1; }; \
	$(if $(5),grep -m 1 -E '$(5)' $(3) || { echo "$(1): the log shows no '$(5)'"; exit 1; })
endef

apb-reset:
	$(call apb_reset_list,$(APB_RESET_DIR)/rtl.f,$(RTL))
	$(call apb_reset_run,apb-reset,$(APB_RESET_DIR)/rtl.f,$(APB_RESET_DIR)/rtl.log,pass)

# A copy whose APB side sees the core reset three pclk flops late. One flop late stays inside the
# table, whose rise bound leaves more than a pclk cycle over what the crossing needs, and two are
# caught only by a write's effect at the start of the rise sweep.
APB_RESET_LATE_DIR = $(APB_RESET_DIR)/late
apb_reset_late_bridge = $(APB_RESET_LATE_DIR)/rtl/ccu_cdc_bridge.sv
apb_reset_late_fail = ^APB RESET FAIL .* rise trial .* pslverr: setup starts .* or more after rst_n rises, expected normal$$

apb-reset-selftest:
	@rm -rf $(APB_RESET_LATE_DIR) && mkdir -p $(APB_RESET_LATE_DIR) && cp -r rtl $(APB_RESET_LATE_DIR)/rtl
	sed -i -e 's/^    \.q   (core_reset_pclk)$$/    .q   (core_reset_early)/' \
	  -e 's/^  logic core_reset_pclk;$$/&\n  logic core_reset_early;\n  logic [3:1] core_reset_late;/' \
	  -e 's/^  \/\/ handshake$$/  always_ff @(posedge pclk) core_reset_late <= {core_reset_late[2:1], core_reset_early};\n  assign core_reset_pclk = core_reset_late[3];\n\n&/' \
	  $(apb_reset_late_bridge)
	@diff rtl/ccu_cdc_bridge.sv $(apb_reset_late_bridge) | grep -c '^>' | grep -qx 6 || \
	  { echo "apb-reset-selftest: the reset copy of the crossing was not found"; exit 1; }
	$(call apb_reset_list,$(APB_RESET_LATE_DIR)/rtl.f,$(addprefix $(APB_RESET_LATE_DIR)/,$(RTL)))
	$(call apb_reset_run,apb-reset on the late copy,$(APB_RESET_LATE_DIR)/rtl.f,$(APB_RESET_LATE_DIR)/rtl.log,fail,$(apb_reset_late_fail))
