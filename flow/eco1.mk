# release 1.1: the dispatch entry's bank bit, as a metal-only change on the released layout
ECO1_DIR = $(BUILD_DIR)/eco1
ECO1_TREE = $(ECO1_DIR)/tree
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_BACKEND_DIR = $(ECO1_DIR)/backend
ECO1_HANDOFF_DIR = $(ECO1_DIR)/handoff
ECO1_CONFIG = signoff/ccu_eco1.toml

# the patched RTL, listed once the tree is built
eco1_rtl = $$( { ls $(ECO1_TREE)/rtl/ccu_pkg.sv; ls $(ECO1_TREE)/rtl/*.sv | grep -v '/ccu_pkg.sv$$' | sort; } | tr '\n' ' ')
eco1_make = $(MAKE) --no-print-directory

.PHONY: eco1-synth eco1-layout eco1-equiv eco1-equiv-selftest eco1-checks eco1-views eco1-handoff eco1-views-check eco1-views-check-selftest eco1-scan-enable eco1-picture \
	signoff-eco1

# synthesis of the patched RTL, for equivalence and sign-off
eco1-synth: eco-tree
	$(eco1_make) synth RTL="$(eco1_rtl)" SYNTH_DIR=$(ECO1_SYNTH_DIR)

# the change itself, on the released routed and filled database
eco1_inputs = $(BACKEND_DIR)/ccu_final.odb $(BACKEND_DIR)/merge_gds.py flow/settings.tcl $(SDC_FUNC) $(SDC_COMMON) \
	flow/eco1.tcl

eco1-layout: finish
	@mkdir -p $(ECO1_BACKEND_DIR)
	@sum=$$({ $(PNR_VERSION); $(KLAYOUT) -v; cat $(eco1_inputs); } | sha256sum | cut -c1-64); \
	if [ -f $(ECO1_BACKEND_DIR)/eco1.sum ] && [ "$$(cat $(ECO1_BACKEND_DIR)/eco1.sum)" = "$$sum" ] && \
	  [ -f $(ECO1_BACKEND_DIR)/ccu_final.gds ]; then \
	  echo "eco1: the ECO layout is up to date"; \
	else \
	  rm -f $(ECO1_BACKEND_DIR)/eco1.sum; \
	  start=$$(date +%s); \
	  ECO_DIR=$(ECO1_BACKEND_DIR) ECO_START=$(BACKEND_DIR)/ccu_final.odb MERGE_SCRIPT=$(BACKEND_DIR)/merge_gds.py \
	    KLAYOUT=$(KLAYOUT) $(PNR_RUN) flow/eco1.tcl >$(ECO1_BACKEND_DIR)/eco1.log 2>&1 || \
	    { tail -20 $(ECO1_BACKEND_DIR)/eco1.log; exit 1; }; \
	  echo "eco1: the ECO stage took $$(( $$(date +%s) - start )) s"; \
	  echo $$sum >$(ECO1_BACKEND_DIR)/eco1.sum; \
	fi
	@grep '^eco1:' $(ECO1_BACKEND_DIR)/eco1.log | cut -c1-300
	@echo "released routed DEF $$(sha256sum $(BACKEND_DIR)/ccu_final.def | cut -c1-16)"

# the ECO netlist against the patched RTL
eco1-equiv: eco1-synth eco1-layout
	$(eco1_make) equiv RTL="$(eco1_rtl)" SYNTH_DIR=$(ECO1_SYNTH_DIR) NETLIST=$(ECO1_BACKEND_DIR)/ccu_final.v \
	  EQUIV_REGISTER_MAP=$(ECO1_BACKEND_DIR)/register_map.txt

# the project's own checks on the ECO layout
eco1-checks: eco-tree eco1-layout
	$(PYTHON) scripts/clock_report.py --layout $(ECO1_BACKEND_DIR)/ccu_final.def --run "$(PNR_RUN)" \
	  --mode func=$(SDC_FUNC) --mode shift=$(SDC_SHIFT) --work $(ECO1_BACKEND_DIR)/clock \
	  >$(ECO1_BACKEND_DIR)/clock_report.txt; status=$$?; cat $(ECO1_BACKEND_DIR)/clock_report.txt; exit $$status
	$(PYTHON) scripts/measure.py --layout $(ECO1_BACKEND_DIR)/ccu_final.def >$(ECO1_BACKEND_DIR)/measure.txt; \
	  status=$$?; cat $(ECO1_BACKEND_DIR)/measure.txt; exit $$status
	$(eco1_make) x-reset NETLIST=$(ECO1_BACKEND_DIR)/ccu_final.v DFT_DIR=$(ECO1_DIR)/dft \
	  XRESET_RTL="$$(ls tb/models/*.v | sort | tr '\n' ' ') $(eco1_rtl)"
	$(eco1_make) scan-shift NETLIST=$(ECO1_BACKEND_DIR)/ccu_final.v DFT_DIR=$(ECO1_DIR)/dft \
	  SCAN_USED_SPARES=$(ECO1_BACKEND_DIR)/used_spare_flops.txt
	$(eco1_make) eco1-layout-check

# hand-off views of release 1.1, from the ECO database
eco1-views: eco1-layout
	$(eco1_make) views-only BACKEND_DIR=$(ECO1_BACKEND_DIR)

eco1-handoff: eco1-views
	$(eco1_make) handoff-only BACKEND_DIR=$(ECO1_BACKEND_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR)

eco1-scan-enable: eco1-handoff
	$(eco1_make) scan-enable BACKEND_DIR=$(ECO1_BACKEND_DIR)

eco1-views-check-selftest:
	$(eco1_make) views-check-selftest BACKEND_DIR=$(ECO1_BACKEND_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	  VIEWS_SELFTEST_DIR=$(ECO1_DIR)/views-selftest VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_eco1

eco1-views-check:
	$(eco1_make) views-check BACKEND_DIR=$(ECO1_BACKEND_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	  VIEWS_CHECK_DIR=$(ECO1_DIR)/views-check VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_eco1

# the whole sign-off of the ECO level, with the project's own checks
.PHONY: levels-eco1 signoff-run-eco1

levels-eco1: eco1-equiv eco1-handoff eco1-checks eco1-scan-enable

signoff-run-eco1:
	$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/ccu_eco1

signoff-eco1: levels-eco1
	$(MAKE) --no-print-directory signoff-run-eco1

# the equivalence of the change, seen to fail on a copy whose pin buffer reads the main flop's QN
ECO1_BAD_DIR = $(ECO1_DIR)/equiv-selftest

eco1-equiv-selftest: eco1-synth eco1-layout
	rm -rf $(ECO1_BAD_DIR)
	mkdir -p $(ECO1_BAD_DIR)/synth
	cp -r $(ECO1_SYNTH_DIR)/ccu.v $(ECO1_SYNTH_DIR)/stages $(ECO1_SYNTH_DIR)/settings.txt $(ECO1_BAD_DIR)/synth/
	python3 tests/eco/swap_pins.py $(ECO1_BACKEND_DIR)/ccu_final.v $(ECO1_BAD_DIR)/ccu_inverted.v \
	  'driver:disp_data[56]' A net:eco1_main_bank_n
	$(eco1_make) equiv RTL="$(eco1_rtl)" SYNTH_DIR=$(ECO1_BAD_DIR)/synth NETLIST=$(ECO1_BAD_DIR)/ccu_inverted.v \
	  EQUIV_REGISTER_MAP=$(ECO1_BACKEND_DIR)/register_map.txt >$(ECO1_BAD_DIR)/equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(ECO1_BAD_DIR)/equiv.log; \
	  if [ $$status -eq 0 ]; then echo "eco1-equiv-selftest: the inverted copy passed"; exit 1; fi; \
	  grep -q 'Verdict: NOT-EQUIVALENT' $(ECO1_BAD_DIR)/equiv.log || { echo "eco1-equiv-selftest: no difference was shown"; exit 1; }; \
	  echo "eco1-equiv-selftest: the inverted copy fails as it must"

# the nets that the change routed, over the outline and the SRAMs
eco1-picture: eco1-layout
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd before=$(BACKEND_DIR)/ccu_final.def \
	  -rd after=$(ECO1_BACKEND_DIR)/ccu_final.def -rd out=runs/ccu_eco1.png

# the layout check on the ECO database, with the spare flops that the change used
.PHONY: eco1-layout-check

eco1-layout-check: eco1-layout
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan-def $(LAYOUT_DIR)/ccu_floorplan.def \
	  --used-spares $(ECO1_BACKEND_DIR)/used_spare_flops.txt $(ECO1_BACKEND_DIR)/ccu_final.def
