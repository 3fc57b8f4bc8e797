include tools/sim_dft.mk

DFT_DIR = build/dft
DFT_CELL_DIR = $(DFT_DIR)/cells

# the kit has models of its RVT cells only, so each flavor gets a renamed copy
DFT_KIT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_KIT_CELL_FILES = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
DFT_CELL_FLAVORS = R L SL
DFT_CELL_MODELS = $(foreach flavor,$(DFT_CELL_FLAVORS),$(addprefix $(DFT_CELL_DIR)/$(flavor)/,$(DFT_KIT_CELL_FILES)))
DFT_SRAM_MODELS = $(sort $(wildcard tb/models/fakeram_*.v))

XRESET_RTL ?= $(sort $(wildcard tb/models/*.v)) rtl/ccu_pkg.sv $(filter-out rtl/ccu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XRESET_TB = tests/xreset/xreset_tb.sv
SCAN_TB = tests/scan/scan_tb.sv
SCAN_TRACE = tests/scan/scan_chains.py
SCAN_CHAINS = 16

# spare flops that a metal-only change stitched into chains, one instance per line
SCAN_USED_SPARES ?=

# a netlist counts as given only on the command line or from the environment,
# since the synthesis rules give NETLIST a default of their own
dft_netlist_given = $(filter command line environment,$(origin NETLIST))
SCAN_NETLIST = $(if $(dft_netlist_given),$(NETLIST),$(or $(LAYOUT_DIR),build/layout)/ccu_placed.v)

.PHONY: x-reset scan-shift x-reset-selftest scan-shift-selftest

define dft_cell_model_rule
$(DFT_CELL_DIR)/$(1)/%.v: $(DFT_KIT_CELL_DIR)/%.v
	@mkdir -p $$(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< >$$@
endef

$(foreach flavor,$(DFT_CELL_FLAVORS),$(eval $(call dft_cell_model_rule,$(flavor))))

# $(call dft_file_list,FILE,SOURCES)
define dft_file_list
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@$(foreach source,$(2),echo $(source) >>$(1);)
endef

# $(call dft_step,NAME,LOG,COMMAND,PASS LINE,EXPECTED OUTCOME)
# only an exit of 0 together with the pass line passes
define dft_step
{ start=$$(date +%s%N); \
	$(3) >$(2) 2>&1; status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E '^(x-reset|scan-shift|chain)[: ]' $(2) | head -40; \
	if [ $$status -eq 0 ] && grep -q '^$(4)' $(2); then outcome=pass; else outcome=fail; fi; \
	echo "$(1): $$outcome in $$elapsed ms, exit $$status, log $(2)"; \
	[ $$outcome = $(5) ] || { echo "$(1): expected $(5)"; tail -5 $(2); false; }; }
endef

dft_run = @$(call dft_step,$(1),$(2),$(3),$(4),$(5))

# four-state reset
xreset_rtl_list = $(DFT_DIR)/xreset/rtl.f
xreset_gates_list = $(DFT_DIR)/xreset/gates.f

x-reset: $(if $(dft_netlist_given),$(DFT_CELL_MODELS))
	$(call dft_file_list,$(xreset_rtl_list),$(XRESET_RTL) $(XRESET_TB))
ifneq ($(dft_netlist_given),)
	@test -f $(NETLIST) || { echo "x-reset: no netlist $(NETLIST)"; exit 1; }
	$(call dft_file_list,$(xreset_gates_list),$(DFT_CELL_MODELS) $(DFT_SRAM_MODELS) $(NETLIST) $(XRESET_TB))
endif
	@failed=0; \
	$(call dft_step,x-reset rtl,$(DFT_DIR)/xreset/rtl.log,$(call dft_sim_reset,$(xreset_rtl_list),xreset_tb),x-reset: passed,pass) || failed=1; \
	$(if $(dft_netlist_given),$(call dft_step,x-reset gates,$(DFT_DIR)/xreset/gates.log,$(call dft_sim_reset_gates,$(xreset_gates_list),xreset_tb),x-reset: passed,pass) || failed=1;) \
	exit $$failed

# scan shift through every chain
# the simulation also runs when the trace fails, so that every traced chain is reported
# $(call dft_scan_shift,NETLIST,FOLDER,EXPECTED OUTCOME,USED SPARES)
define dft_scan_shift
	@test -f $(1) || { echo "scan-shift: no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	@rm -f $(2)/chains.svh $(2)/chains.txt $(2)/trace.log $(2)/sim.log
	$(call dft_file_list,$(2)/sim.f,$(DFT_CELL_MODELS) $(DFT_SRAM_MODELS) $(1) $(SCAN_TB))
	@start=$$(date +%s%N); \
	python3 $(SCAN_TRACE) $(1) --chains $(SCAN_CHAINS) --header $(2)/chains.svh --report $(2)/chains.txt \
	  $(if $(4),--used-spares $(4)) >$(2)/trace.log 2>&1; trace=$$?; \
	traced=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -q '^scan-shift: traced' $(2)/trace.log || trace=1; \
	grep -E '^scan-shift' $(2)/trace.log | head -20; \
	sim=1; \
	if [ -f $(2)/chains.svh ]; then \
	  $(call dft_sim_gates,$(2)/sim.f,scan_tb,$(call dft_include,$(2))) >$(2)/sim.log 2>&1; sim=$$?; \
	  grep -q '^scan-shift: passed' $(2)/sim.log || sim=1; \
	  grep -E '^(chain|scan-shift) ' $(2)/sim.log | head -40; \
	else \
	  echo "scan-shift: no chain table, nothing simulated"; \
	fi; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$trace -eq 0 ] && [ $$sim -eq 0 ]; then outcome=pass; else outcome=fail; fi; \
	echo "scan-shift $(1)$(if $(4), with $(4)): $$outcome in $$elapsed ms ($$traced ms tracing), logs in $(2)"; \
	[ $$outcome = $(3) ] || { echo "scan-shift: expected $(3)"; exit 1; }
endef

scan-shift: $(DFT_CELL_MODELS)
	$(call dft_scan_shift,$(SCAN_NETLIST),$(DFT_DIR)/scan,pass,$(SCAN_USED_SPARES))

# checks seen to fail on broken copies
DFT_SELFTEST_DIR = $(DFT_DIR)/selftest
DFT_SCAN_BREAK = python3 tests/scan/break_chain.py

# $(call dft_scan_breaks,NETLIST,FOLDER,CLOCK GATE)
define dft_scan_breaks
	$(call dft_scan_shift,$(1),$(2)/intact,pass)
	$(DFT_SCAN_BREAK) $(1) $(2)/swapped.v --report $(2)/intact/chains.txt --chain 3 --stage 1 --swap 4
	$(call dft_scan_shift,$(2)/swapped.v,$(2)/swapped,fail)
	$(DFT_SCAN_BREAK) $(1) $(2)/cut.v --report $(2)/intact/chains.txt --chain 5 --stage 2 --cut
	$(call dft_scan_shift,$(2)/cut.v,$(2)/cut,fail)
	$(if $(3),$(DFT_SCAN_BREAK) $(1) $(2)/held_gate.v --report $(2)/intact/chains.txt --hold-gate '$(3)')
	$(if $(3),$(call dft_scan_shift,$(2)/held_gate.v,$(2)/held_gate,fail))
endef

SCAN_BREAK_GATE ?=

# $(call dft_scan_reported,FOLDER,PATTERN)
dft_scan_reported = @grep -q '$(2)' $(1)/trace.log || { echo "scan-shift-selftest: no '$(2)' in $(1)/trace.log"; exit 1; }

# spare flops, two of them stitched into chains
spare_dir = $(DFT_SELFTEST_DIR)/spares
spare_netlist = $(spare_dir)/ccu_spares.v

scan-shift-selftest: $(DFT_CELL_MODELS)
	@mkdir -p $(DFT_SELFTEST_DIR)/small
	python3 tests/scan/small_netlist.py $(DFT_SELFTEST_DIR)/small/ccu_small.v
	$(call dft_scan_breaks,$(DFT_SELFTEST_DIR)/small/ccu_small.v,$(DFT_SELFTEST_DIR)/small,clock_gate)
	@mkdir -p $(spare_dir)
	python3 tests/scan/small_netlist.py $(spare_netlist) --spares --used-list $(spare_dir)/used.txt \
	  --tied-list $(spare_dir)/tied.txt
	$(call dft_scan_shift,$(spare_netlist),$(spare_dir)/listed,pass,$(spare_dir)/used.txt)
	@test $$(grep -c '^scan-shift: used spare .* on chain [0-9]*$$' $(spare_dir)/listed/trace.log) -eq 2 || \
	  { echo "scan-shift-selftest: the two used spares were not traced on chains"; exit 1; }
	$(call dft_scan_shift,$(spare_netlist),$(spare_dir)/unlisted,fail)
	$(call dft_scan_reported,$(spare_dir)/unlisted,^scan-shift: 2 spare flops off clk)
	head -1 $(spare_dir)/used.txt >$(spare_dir)/partly_used.txt
	$(call dft_scan_shift,$(spare_netlist),$(spare_dir)/partly_listed,fail,$(spare_dir)/partly_used.txt)
	$(call dft_scan_reported,$(spare_dir)/partly_listed,^scan-shift: 1 spare flops off clk)
	{ cat $(spare_dir)/used.txt; head -1 $(spare_dir)/tied.txt; } >$(spare_dir)/tied_used.txt
	$(call dft_scan_shift,$(spare_netlist),$(spare_dir)/tied_listed,fail,$(spare_dir)/tied_used.txt)
	$(call dft_scan_reported,$(spare_dir)/tied_listed,^scan-shift: used spare .* on no chain)
	rm -f $(spare_dir)/missing.txt
	$(call dft_scan_shift,$(spare_netlist),$(spare_dir)/no_list,fail,$(spare_dir)/missing.txt)
	$(call dft_scan_reported,$(spare_dir)/no_list,cannot read the list of used spare flops)
ifneq ($(dft_netlist_given),)
	$(call dft_scan_breaks,$(NETLIST),$(DFT_SELFTEST_DIR)/given,$(SCAN_BREAK_GATE))
endif

xreset_bad_dir = $(DFT_SELFTEST_DIR)/xreset_rtl
xreset_bad_list = $(DFT_SELFTEST_DIR)/xreset.f

x-reset-selftest:
	@rm -rf $(xreset_bad_dir)
	@mkdir -p $(xreset_bad_dir)
	@cp rtl/*.sv $(xreset_bad_dir)/
	sed -i "/disp_valid_q <= 1'b0;/d" $(xreset_bad_dir)/ccu_append.sv
	@! cmp -s rtl/ccu_append.sv $(xreset_bad_dir)/ccu_append.sv || { echo "x-reset-selftest: no reset of disp_valid_q found"; exit 1; }
	$(call dft_file_list,$(xreset_bad_list),$(sort $(wildcard tb/models/*.v)) $(xreset_bad_dir)/ccu_pkg.sv \
	  $(filter-out %/ccu_pkg.sv,$(addprefix $(xreset_bad_dir)/,$(notdir $(sort $(wildcard rtl/*.sv))))) $(XRESET_TB))
	$(call dft_run,x-reset without the reset of disp_valid_q,$(DFT_SELFTEST_DIR)/xreset.log,$(call dft_sim_reset,$(xreset_bad_list),xreset_tb),x-reset: passed,fail)
	@grep -q '^x-reset: FAIL disp_valid ' $(DFT_SELFTEST_DIR)/xreset.log || { echo "x-reset-selftest: disp_valid was not reported"; exit 1; }
