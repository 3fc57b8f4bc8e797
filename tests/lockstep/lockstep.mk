include tools/sim_lockstep.mk

LOCKSTEP_CANDIDATE_TREE ?= $(BUILD_DIR)/lp/tree
LOCKSTEP_DIR ?= $(BUILD_DIR)/lockstep
LOCKSTEP_REFERENCE_TREE = $(BANK_TREE)
LOCKSTEP_BENCH = $(BANK_TREE)/tb/ccu_tb.sv
LOCKSTEP_DESIGN = eco/ccu_lp.json
LOCKSTEP_MODELS = $(sort $(wildcard tb/models/*.v))
LOCKSTEP_GENERATE = python3 tests/lockstep/lockstep.py

# the level's core clock, also the testbench's default
LOCKSTEP_PERIOD_NS ?= 0.943
LOCKSTEP_TIMEOUT ?= 900

LOCKSTEP_NETLIST = $(if $(dft_netlist_given),$(NETLIST),$(BUILD_DIR)/ccu_lp/backend/ccu_final.v)

.PHONY: lp-lockstep lp-lockstep-netlist lp-lockstep-selftest

# $(call lockstep_prepare,FOLDER,CANDIDATE OPTIONS,MODELS[,TEST])
lockstep_prepare = $(LOCKSTEP_GENERATE) --reference $(LOCKSTEP_REFERENCE_TREE) $(2) --models $(3) \
	--bench $(LOCKSTEP_BENCH) --runs $(LOCKSTEP_DESIGN) --plusargs +period_ns=$(LOCKSTEP_PERIOD_NS) \
	$(if $(4),--only $(4)) --out $(1)

# Every run of FOLDER is finished before the outcome is decided, and a run
# that left no result counts as neither a pass nor a failure.
# $(call lockstep_runs,NAME,FOLDER,rtl or gates,EXPECTED OUTCOME)
define lockstep_runs
	@test -s $(2)/runs.txt || { echo "$(1): no runs listed in $(2)/runs.txt"; exit 1; }
	@rm -f $(2)/*.result
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LOCKSTEP_JOBS) --output-sync=target \
	  LOCKSTEP_RUN_DIR=$(2) LOCKSTEP_RUN_LEVEL=$(3) $$(sed 's/^/lockstep-run-/' $(2)/runs.txt)
	@total=$$(wc -l <$(2)/runs.txt); \
	passed=$$(cat $(2)/*.result 2>/dev/null | grep -cx pass); \
	failed=$$(cat $(2)/*.result 2>/dev/null | grep -cx fail); \
	echo "$(1): $$passed of $$total runs passed, $$failed failed, logs in $(2)"; \
	if [ $(4) = pass ]; then count=$$passed; else count=$$failed; fi; \
	[ $$total -gt 0 ] && [ $$count -eq $$total ] || { echo "$(1): expected every run to $(4)"; exit 1; }
endef

lockstep_run_sim = $(if $(filter gates,$(LOCKSTEP_RUN_LEVEL)),lockstep_sim_gates,lockstep_sim)

# only an exit of 0 with the pass lines of both the testbench and the comparison passes,
# and the outcome is left in a file for lockstep_runs
lockstep-run-%:
	@log=$(LOCKSTEP_RUN_DIR)/$*.log; start=$$(date +%s%N); \
	timeout $(LOCKSTEP_TIMEOUT) $(call $(lockstep_run_sim),$(LOCKSTEP_RUN_DIR)/$*.f) >$$log 2>&1; status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^lockstep: passed' $$log; then outcome=pass; else outcome=fail; fi; \
	[ $$status -ne 124 ] || echo "lockstep $*: stopped after $(LOCKSTEP_TIMEOUT) s"; \
	grep -E '^(lockstep: (mismatch|FAILED|passed|scan_out)|BENCH FAIL)' $$log | head -8; \
	echo "lockstep $*: $$outcome in $$elapsed ms, exit $$status"; \
	echo $$outcome >$(LOCKSTEP_RUN_DIR)/$*.result

# release 1.4's RTL beside release 1.1's, every output compared at every rising edge of clk and pclk,
# and every clk edge at the data gates of datapath stages 17 to 32 checked against their enable
lockstep_rtl_dir = $(LOCKSTEP_DIR)/rtl
LOCKSTEP_DATA_GATES = 17:32

lp-lockstep: eco-tree
	$(call lockstep_prepare,$(lockstep_rtl_dir),--candidate $(LOCKSTEP_CANDIDATE_TREE) --data-gates $(LOCKSTEP_DATA_GATES),$(LOCKSTEP_MODELS))
	$(call lockstep_runs,lp-lockstep,$(lockstep_rtl_dir),rtl,pass)
	@grep -h '^lockstep: data gates of stages' $(lockstep_rtl_dir)/*.log | grep ' [1-9][0-9]* closed for a cone-culled cluster, 0 errors$$' || \
	  { echo "lp-lockstep: no run closed a data gate for a cone-culled cluster"; exit 1; }

# A netlist beside release 1.1's RTL, which then takes its clock gate from the kit's models. The
# netlist's scan_out carries the chains and is left out, and a bit that the RTL leaves unknown after
# both resets is counted but not compared.
lockstep_netlist_dir = $(LOCKSTEP_DIR)/netlist

lp-lockstep-netlist: eco-tree $(DFT_CELL_MODELS)
	@test -f $(LOCKSTEP_NETLIST) || { echo "lp-lockstep-netlist: no netlist $(LOCKSTEP_NETLIST)"; exit 1; }
	$(call lockstep_prepare,$(lockstep_netlist_dir),--netlist $(LOCKSTEP_NETLIST),$(DFT_CELL_MODELS) $(DFT_SRAM_MODELS))
	$(call lockstep_runs,lp-lockstep-netlist,$(lockstep_netlist_dir),gates,pass)

# copies of release 1.1, one intact and one with disp_valid a clk cycle late
lockstep_selftest_dir = $(LOCKSTEP_DIR)/selftest
LOCKSTEP_SELFTEST_TEST = all_hits

# $(call lockstep_copy,FOLDER)
lockstep_copy = rm -rf $(1) && mkdir -p $(1)/tb && cp -r $(LOCKSTEP_REFERENCE_TREE)/rtl $(1)/rtl && cp -r tb/models $(1)/tb/models

lockstep_late = $(lockstep_selftest_dir)/late_tree/rtl/ccu.sv

lp-lockstep-selftest: eco-tree
	@$(call lockstep_copy,$(lockstep_selftest_dir)/intact_tree)
	@$(call lockstep_copy,$(lockstep_selftest_dir)/late_tree)
	sed -i 's/^  assign disp_valid = \(.*\);$$/  logic disp_valid_late;\n  always_ff @(posedge clk) disp_valid_late <= \1;\n  assign disp_valid = disp_valid_late;/' $(lockstep_late)
	@! cmp -s $(LOCKSTEP_REFERENCE_TREE)/rtl/ccu.sv $(lockstep_late) || { echo "lp-lockstep-selftest: no assignment of disp_valid found"; exit 1; }
	$(call lockstep_prepare,$(lockstep_selftest_dir)/intact,--candidate $(lockstep_selftest_dir)/intact_tree,$(LOCKSTEP_MODELS),$(LOCKSTEP_SELFTEST_TEST))
	$(call lockstep_runs,lockstep on an intact copy,$(lockstep_selftest_dir)/intact,rtl,pass)
	$(call lockstep_prepare,$(lockstep_selftest_dir)/late,--candidate $(lockstep_selftest_dir)/late_tree,$(LOCKSTEP_MODELS),$(LOCKSTEP_SELFTEST_TEST))
	$(call lockstep_runs,lockstep with disp_valid a cycle late,$(lockstep_selftest_dir)/late,rtl,fail)
	@grep -q '^BENCH PASS' $(lockstep_selftest_dir)/late/*.log || { echo "lp-lockstep-selftest: the testbench failed on the late copy"; exit 1; }
	@grep -q '^lockstep: mismatch .* disp_valid: ' $(lockstep_selftest_dir)/late/*.log || \
	  { echo "lp-lockstep-selftest: the log names no mismatch of disp_valid"; exit 1; }
	@grep '^lockstep: disp_valid differs' $(lockstep_selftest_dir)/late/*.log
	@! grep '^lockstep: mismatch' $(lockstep_selftest_dir)/late/*.log | grep -v ' disp_valid: ' || \
	  { echo "lp-lockstep-selftest: ports other than disp_valid were reported"; exit 1; }

# a copy of the power patch's tree whose data gates stay open for cone-culled clusters, which changes no port
lockstep_open_tree = $(lockstep_selftest_dir)/open_tree

.PHONY: lp-lockstep-gate-selftest

lp-lockstep-gate-selftest: lp-tree
	@rm -rf $(lockstep_open_tree) && mkdir -p $(lockstep_open_tree) && cp -r $(LOCKSTEP_CANDIDATE_TREE)/rtl $(LOCKSTEP_CANDIDATE_TREE)/tb $(lockstep_open_tree)/
	sed -i 's/^\(      \.en      (valid\[k-1\] && !stall\) && !cone_flag\[k-1\]),$$/\1),/' $(lockstep_open_tree)/rtl/ccu_datapath.sv
	@! cmp -s $(LOCKSTEP_CANDIDATE_TREE)/rtl/ccu_datapath.sv $(lockstep_open_tree)/rtl/ccu_datapath.sv || \
	  { echo "lp-lockstep-gate-selftest: no data gate enable found"; exit 1; }
	@diff $(LOCKSTEP_CANDIDATE_TREE)/rtl/ccu_datapath.sv $(lockstep_open_tree)/rtl/ccu_datapath.sv | grep '^[<>]'
	$(call lockstep_prepare,$(lockstep_selftest_dir)/open,--candidate $(lockstep_open_tree) --data-gates $(LOCKSTEP_DATA_GATES),$(LOCKSTEP_MODELS),$(LOCKSTEP_SELFTEST_TEST))
	$(call lockstep_runs,lockstep with the data gates open for culled clusters,$(lockstep_selftest_dir)/open,rtl,fail)
	@grep -q '^BENCH PASS' $(lockstep_selftest_dir)/open/*.log || { echo "lp-lockstep-gate-selftest: the testbench failed on the open copy"; exit 1; }
	@! grep '^lockstep: mismatch' $(lockstep_selftest_dir)/open/*.log || \
	  { echo "lp-lockstep-gate-selftest: ports were reported"; exit 1; }
	@grep -m 3 '^lockstep: data gate of stage' $(lockstep_selftest_dir)/open/*.log || \
	  { echo "lp-lockstep-gate-selftest: the log names no data gate"; exit 1; }
	@grep '^lockstep: data gates of stages' $(lockstep_selftest_dir)/open/*.log
