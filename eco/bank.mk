# release 1.5: the bank chosen at the descriptor handshake, and PYRAMID reset to 0 in the model, applied after
# release 1.1's patch to a copy of the patched tree
BANK_TREE = $(BUILD_DIR)/bank/tree
BANK_PATCH = eco/ccu_bank.patch
BANK_CHECK_DIR = $(BUILD_DIR)/bank-check

bank_rtl = $$( { ls $(BANK_TREE)/rtl/ccu_pkg.sv; ls $(BANK_TREE)/rtl/*.sv | grep -v '/ccu_pkg.sv$$' | sort; } | tr '\n' ' ')

.PHONY: bank-tree bank-unit bank-selftest bank-second-selftest bank-rule-selftest

# As for release 1.1's copy, the tree is rebuilt only when the content of its inputs differs from what it
# was built from. It is made from the frozen tree with both patches, so that it can be built beside release
# 1.1's copy, and its cases are made anew, since the patch changes the model and the bank_swap case.
bank-tree:
	@mkdir -p $(BANK_CHECK_DIR)
	@sum=$$({ $(eco_inputs); sha256sum $(ECO_PATCH) eco/eco.mk $(BANK_PATCH) eco/bank.mk; python3 --version; } | sha256sum | cut -c1-64); \
	if [ -f $(BANK_TREE)/inputs.sum ] && [ "$$(cat $(BANK_TREE)/inputs.sum)" = "$$sum" ]; then \
	  echo "bank: $(BANK_TREE) is up to date"; \
	else \
	  rm -rf $(BANK_TREE) && mkdir -p $(BANK_TREE) && cp -r $(ECO_FROZEN) $(BANK_TREE)/ || exit 1; \
	  rm -rf $(BANK_TREE)/tests/cases/*; \
	  find $(BANK_TREE) -name __pycache__ -prune -exec rm -rf {} +; \
	  patch -p1 -d $(BANK_TREE) --no-backup-if-mismatch --forward <$(ECO_PATCH) >$(BANK_CHECK_DIR)/patch.log 2>&1 && \
	  patch -p1 -d $(BANK_TREE) --no-backup-if-mismatch --forward <$(BANK_PATCH) >>$(BANK_CHECK_DIR)/patch.log 2>&1 || \
	    { cat $(BANK_CHECK_DIR)/patch.log; exit 1; }; \
	  ( cd $(BANK_TREE) && $(eco_cases) ) >$(BANK_CHECK_DIR)/cases.log 2>&1 || { tail -20 $(BANK_CHECK_DIR)/cases.log; exit 1; }; \
	  cat $(BANK_CHECK_DIR)/cases.log; \
	  echo $$sum >$(BANK_TREE)/inputs.sum; \
	  echo "bank: $(BANK_TREE) built"; \
	fi

bank_unit_files = $(shell cat $(BANK_TREE)/tests/unit/control/intake.f)
bank_unit_pass = ^tb_ccu_intake .* errors=0$$
bank_unit_runs = $(addprefix bank-unit-,$(ECO_UNIT_SLOTS))

.PHONY: $(bank_unit_runs)

bank-unit: $(bank_unit_runs)

$(bank_unit_runs): bank-unit-%: bank-tree
	$(call eco_list,$(BANK_CHECK_DIR)/intake-$*.f,$(addprefix $(BANK_TREE)/,$(bank_unit_files)))
	$(call eco_run,intake-$*,$(BANK_CHECK_DIR)/intake-$*.log,$(call unit_sim,$(BANK_CHECK_DIR)/intake-$*.f,tb_ccu_intake,DRAW_SLOTS=$*,1),$(bank_unit_pass),pass)

# The patched bench case, unit test and model check pass on the patched tree and fail on release 1.1's.
# The case's first miss on release 1.1's RTL is the frame start held behind the stalled dispatch port.
bank_bench_args = +test=bank_swap +cases=$(BANK_TREE)/tests/cases +period_ns=0.943
bank_bench_fail = dispatch entry 942 is 01000002000003c7, expected 00000002000003c7
bank_unit_fail = frame_swap=0 for push=1 frame=1 committed=1
bank_model_fail = PYRAMID of the shadow bank after reset reads 00110000, expected 0

bank-selftest: bank-unit eco-tree bank-second-selftest bank-rule-selftest
	$(call eco_list,$(BANK_CHECK_DIR)/bench_patched.f,$(sort $(wildcard tb/models/*.v)) $(addprefix $(BANK_TREE)/,$(RTL)) \
	  $(BANK_TREE)/tb/ccu_tb.sv $(bank_bench_args))
	$(call eco_list,$(BANK_CHECK_DIR)/bench_release.f,$(sort $(wildcard tb/models/*.v)) $(addprefix $(ECO_TREE)/,$(RTL)) \
	  $(BANK_TREE)/tb/ccu_tb.sv $(bank_bench_args))
	$(call eco_list,$(BANK_CHECK_DIR)/intake_release.f,$(foreach file,$(bank_unit_files),$(if $(filter rtl/%,$(file)),$(ECO_TREE)/$(file),$(BANK_TREE)/$(file))))
	$(call eco_run,bank_swap on the patched RTL,$(BANK_CHECK_DIR)/bench_patched.log,$(call unit_sim,$(BANK_CHECK_DIR)/bench_patched.f,ccu_tb,,1),^BENCH PASS,pass)
	$(call eco_run,bank_swap on release 1.1's RTL,$(BANK_CHECK_DIR)/bench_release.log,$(call unit_sim,$(BANK_CHECK_DIR)/bench_release.f,ccu_tb,,1),^BENCH PASS,fail,$(bank_bench_fail))
	$(call eco_run,intake-16 on release 1.1's RTL,$(BANK_CHECK_DIR)/intake_release.log,$(call unit_sim,$(BANK_CHECK_DIR)/intake_release.f,tb_ccu_intake,DRAW_SLOTS=16,1),$(bank_unit_pass),fail,$(bank_unit_fail))
	$(call eco_run,model check on the patched model,$(BANK_CHECK_DIR)/model_patched.log,python3 tests/model/check_pyramid.py $(BANK_TREE)/model,^model check passed,pass)
	$(call eco_run,model check on release 1.1's model,$(BANK_CHECK_DIR)/model_release.log,python3 tests/model/check_pyramid.py $(ECO_TREE)/model,^model check passed,fail,$(bank_model_fail))

# The case's second stalled sequence alone, which tests/bank/second_sequence.py writes from the patched
# generator, passes on the patched RTL and fails on release 1.1's at the STATUS read 300 cycles after the
# committed frame start's handshake.
BANK_SECOND_DIR = $(BANK_CHECK_DIR)/second
bank_second_args = +test=bank_swap +cases=$(BANK_SECOND_DIR) +period_ns=0.943
bank_second_fail = APB read of 004 returned 00000003, expected 00000008 under mask 00000003

bank-second-selftest: bank-tree eco-tree
	python3 tests/bank/second_sequence.py $(BANK_TREE)/model $(BANK_SECOND_DIR)
	$(call eco_list,$(BANK_CHECK_DIR)/second_patched.f,$(sort $(wildcard tb/models/*.v)) $(addprefix $(BANK_TREE)/,$(RTL)) \
	  $(BANK_TREE)/tb/ccu_tb.sv $(bank_second_args))
	$(call eco_list,$(BANK_CHECK_DIR)/second_release.f,$(sort $(wildcard tb/models/*.v)) $(addprefix $(ECO_TREE)/,$(RTL)) \
	  $(BANK_TREE)/tb/ccu_tb.sv $(bank_second_args))
	$(call eco_run,second sequence on the patched RTL,$(BANK_CHECK_DIR)/second_patched.log,$(call unit_sim,$(BANK_CHECK_DIR)/second_patched.f,ccu_tb,,1),^BENCH PASS,pass)
	$(call eco_run,second sequence on release 1.1's RTL,$(BANK_CHECK_DIR)/second_release.log,$(call unit_sim,$(BANK_CHECK_DIR)/second_release.f,ccu_tb,,1),^BENCH PASS,fail,$(bank_second_fail))

# The software rule that the integration notes give for release 1.0, written by tests/bank/software_rule.py
# from the patched generator. Kept, it gives the handshake rule's outcome on the patched RTL, release 1.1's and
# release 1.0's. The two sequences that kept only the former rule pass on the patched RTL and fail on both
# older ones. Release 1.0's expected entries have bit 56 cleared.
BANK_RULE_DIR = $(BANK_CHECK_DIR)/rule
bank_rule_nocommit_fail_11 = dispatch entry 563 is 0000000400000233, expected 0100000400000233
bank_rule_nocommit_fail_10 = APB read of 01c returned 00000000, expected 00000001
bank_rule_lost_fail = APB read of 004 returned 00000008, expected 00000002
bank_rule_name_patched = the patched RTL
bank_rule_name_release_1.1 = release 1.1's RTL
bank_rule_name_release_1.0 = release 1.0's RTL

# $(call bank_rule_run,CASE,RTL FILES,EXPECTED FOLDER,LABEL,EXPECTED OUTCOME[,LINE THAT A FAILURE MUST SHOW])
define bank_rule_run
	$(call eco_list,$(BANK_RULE_DIR)/$(1)_$(4).f,$(sort $(wildcard tb/models/*.v)) $(2) $(BANK_TREE)/tb/ccu_tb.sv \
	  +test=workload +case=$(1) +cases=$(BANK_RULE_DIR)/$(3) +period_ns=0.943)
	$(call eco_run,$(1) on $(bank_rule_name_$(4)),$(BANK_RULE_DIR)/$(1)_$(4).log,$(call unit_sim,$(BANK_RULE_DIR)/$(1)_$(4).f,ccu_tb,,1),^BENCH PASS,$(5),$(6))
endef

bank-rule-selftest: bank-tree eco-tree
	python3 tests/bank/software_rule.py $(BANK_TREE)/model $(BANK_RULE_DIR)
	$(call bank_rule_run,software_rule,$(addprefix $(BANK_TREE)/,$(RTL)),handshake,patched,pass)
	$(call bank_rule_run,software_rule,$(addprefix $(ECO_TREE)/,$(RTL)),handshake,release_1.1,pass)
	$(call bank_rule_run,software_rule,$(RTL),release10,release_1.0,pass)
	$(call bank_rule_run,nocommit_commit,$(addprefix $(BANK_TREE)/,$(RTL)),handshake,patched,pass)
	$(call bank_rule_run,nocommit_commit,$(addprefix $(ECO_TREE)/,$(RTL)),handshake,release_1.1,fail,$(bank_rule_nocommit_fail_11))
	$(call bank_rule_run,nocommit_commit,$(RTL),release10,release_1.0,fail,$(bank_rule_nocommit_fail_10))
	$(call bank_rule_run,lost_commit,$(addprefix $(BANK_TREE)/,$(RTL)),handshake,patched,pass)
	$(call bank_rule_run,lost_commit,$(addprefix $(ECO_TREE)/,$(RTL)),handshake,release_1.1,fail,$(bank_rule_lost_fail))
	$(call bank_rule_run,lost_commit,$(RTL),release10,release_1.0,fail,$(bank_rule_lost_fail))
