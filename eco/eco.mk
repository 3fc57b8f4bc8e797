ECO_TREE = $(BUILD_DIR)/eco1/tree
ECO_PATCH = eco/ccu_eco1.patch
ECO_FROZEN = rtl tb model tests design.json
ECO_CHECK_DIR = $(BUILD_DIR)/eco1-check
ECO_UNIT_SLOTS = 16 32 48

.PHONY: eco-tree eco-unit eco-selftest ci-function-eco1

# the same cases as the frozen tree's, and bank_swap, each case in a process of its own
eco_case_names = python3 -c 'import sys; sys.path.insert(0, "model"); import make_cases; print(*make_cases.CASES, sep="\n")'
eco_cases = $(eco_case_names) | xargs -P 8 -I CASE python3 model/make_cases.py CASE && \
	printf '32\n48\n' | xargs -P 2 -I SLOTS python3 model/make_cases.py --draw-slots SLOTS --suffix _SLOTS frames capacity

# The copy is rebuilt only when the content of the frozen tree, the patch or this file differs from what it
# was built from, as for the layout stages. The frozen cases are left out, since the copy makes its own.
eco_inputs = find $(ECO_FROZEN) -type f ! -path 'tests/cases/*' ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum

eco-tree:
	@mkdir -p $(ECO_CHECK_DIR)
	@sum=$$({ $(eco_inputs); sha256sum $(ECO_PATCH) eco/eco.mk; python3 --version; } | sha256sum | cut -c1-64); \
	if [ -f $(ECO_TREE)/inputs.sum ] && [ "$$(cat $(ECO_TREE)/inputs.sum)" = "$$sum" ]; then \
	  echo "eco: $(ECO_TREE) is up to date"; \
	else \
	  start=$$(date +%s); \
	  rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) && cp -r $(ECO_FROZEN) $(ECO_TREE)/ || exit 1; \
	  rm -rf $(ECO_TREE)/tests/cases/*; \
	  find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +; \
	  patch -p1 -d $(ECO_TREE) --no-backup-if-mismatch --forward <$(ECO_PATCH) >$(ECO_CHECK_DIR)/patch.log 2>&1 || \
	    { cat $(ECO_CHECK_DIR)/patch.log; exit 1; }; \
	  ( cd $(ECO_TREE) && $(eco_cases) ) >$(ECO_CHECK_DIR)/cases.log 2>&1 || { tail -20 $(ECO_CHECK_DIR)/cases.log; exit 1; }; \
	  cat $(ECO_CHECK_DIR)/cases.log; \
	  echo $$sum >$(ECO_TREE)/inputs.sum; \
	  echo "eco: $(ECO_TREE) built in $$(( $$(date +%s) - start )) s"; \
	fi

# $(call eco_list,FILE,SOURCES)
define eco_list
	@rm -f $(1)
	@$(foreach source,$(2),echo $(source) >>$(1);)
endef

# $(call eco_run,NAME,LOG,COMMAND,PASS LINE,EXPECTED OUTCOME[,LINE THAT A FAILURE MUST SHOW])
# only an exit of 0 together with the pass line passes
define eco_run
	@$(3) >$(2) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '$(4)' $(2); then outcome=pass; else outcome=fail; fi; \
	echo "$(1): $$outcome, exit $$status, log $(2)"; \
	[ $$outcome = $(5) ] || { echo "$(1): expected $(5)"; tail -5 $(2); exit 1; }; \
	$(if $(6),grep -m 1 '$(6)' $(2) || { echo "$(1): the log shows no '$(6)'"; exit 1; })
endef

eco_unit_files = $(shell cat $(ECO_TREE)/tests/unit/control/append.f)
eco_unit_pass = ^tb_ccu_append .* errors=0$$
eco_unit_runs = $(addprefix eco-unit-,$(ECO_UNIT_SLOTS))

.PHONY: $(eco_unit_runs)

eco-unit: $(eco_unit_runs)

$(eco_unit_runs): eco-unit-%: eco-tree
	$(call eco_list,$(ECO_CHECK_DIR)/append-$*.f,$(addprefix $(ECO_TREE)/,$(eco_unit_files)))
	$(call eco_run,append-$*,$(ECO_CHECK_DIR)/append-$*.log,$(call unit_sim,$(ECO_CHECK_DIR)/append-$*.f,tb_ccu_append,DRAW_SLOTS=$*,1),$(eco_unit_pass),pass)

# the patched bench's directed run and the patched unit test, on the patched RTL and on the frozen RTL
eco_bench_args = +test=bank_swap +cases=$(ECO_TREE)/tests/cases +period_ns=0.943
eco_bench_fail = constant bank [01] in bit 56, expected [01]
eco_unit_fail = bank [01] in bit 56, expected [01]

eco-selftest: eco-unit
	$(call eco_list,$(ECO_CHECK_DIR)/bench_patched.f,$(sort $(wildcard tb/models/*.v)) $(addprefix $(ECO_TREE)/,$(RTL)) \
	  $(ECO_TREE)/tb/ccu_tb.sv $(eco_bench_args))
	$(call eco_list,$(ECO_CHECK_DIR)/bench_frozen.f,$(sort $(wildcard tb/models/*.v)) $(RTL) $(ECO_TREE)/tb/ccu_tb.sv \
	  $(eco_bench_args))
	$(call eco_list,$(ECO_CHECK_DIR)/append_frozen.f,$(foreach file,$(eco_unit_files),$(if $(filter rtl/%,$(file)),$(file),$(ECO_TREE)/$(file))))
	$(call eco_run,bank_swap on the patched RTL,$(ECO_CHECK_DIR)/bench_patched.log,$(call unit_sim,$(ECO_CHECK_DIR)/bench_patched.f,ccu_tb,,1),^BENCH PASS,pass)
	$(call eco_run,bank_swap on the frozen RTL,$(ECO_CHECK_DIR)/bench_frozen.log,$(call unit_sim,$(ECO_CHECK_DIR)/bench_frozen.f,ccu_tb,,1),^BENCH PASS,fail,$(eco_bench_fail))
	$(call eco_run,append-16 on the frozen RTL,$(ECO_CHECK_DIR)/append_frozen.log,$(call unit_sim,$(ECO_CHECK_DIR)/append_frozen.f,tb_ccu_append,DRAW_SLOTS=16,1),$(eco_unit_pass),fail,$(eco_unit_fail))

# sign-off's function checks on the ECO level
ci-function-eco1: bank-tree
	$(SIGNOFF) run signoff/ccu_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci-function-eco1
