# release 1.1: the dispatch entry's bank bit, as a metal-only change on the released layout, and release 1.5: the
# bank chosen at the descriptor handshake, as a second metal-only change on release 1.1's layout
ECO1_DIR = $(BUILD_DIR)/eco1
ECO1_TREE = $(ECO1_DIR)/tree
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_BACKEND_DIR = $(ECO1_DIR)/backend
ECO1_BANK_SYNTH_DIR = $(ECO1_DIR)/bank/synth
ECO1_FINAL_DIR = $(ECO1_DIR)/bank/backend
ECO1_HANDOFF_DIR = $(ECO1_DIR)/handoff
ECO1_CONFIG = signoff/ccu_eco1.toml

# the patched RTL, listed once the tree is built
eco1_rtl = $$( { ls $(ECO1_TREE)/rtl/ccu_pkg.sv; ls $(ECO1_TREE)/rtl/*.sv | grep -v '/ccu_pkg.sv$$' | sort; } | tr '\n' ' ')
eco1_make = $(MAKE) --no-print-directory

.PHONY: eco1-synth eco1-layout eco1-bank-synth eco1-bank-layout eco1-equiv eco1-equiv-selftest eco1-checks eco1-views eco1-handoff eco1-views-check eco1-views-check-selftest eco1-scan-enable eco1-picture eco1-bank-picture \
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

# synthesis of the RTL with both patches, for equivalence and sign-off of the level
eco1-bank-synth: bank-tree
	$(eco1_make) synth RTL="$(bank_rtl)" SYNTH_DIR=$(ECO1_BANK_SYNTH_DIR)

# the second change, on release 1.1's routed database
eco1_bank_inputs = $(ECO1_BACKEND_DIR)/ccu_final.odb $(ECO1_BACKEND_DIR)/register_map.txt $(BACKEND_DIR)/merge_gds.py \
	flow/settings.tcl $(SDC_FUNC) $(SDC_COMMON) flow/eco1_bank.tcl

eco1-bank-layout: eco1-layout
	@mkdir -p $(ECO1_FINAL_DIR)
	@sum=$$({ $(PNR_VERSION); $(KLAYOUT) -v; cat $(eco1_bank_inputs); } | sha256sum | cut -c1-64); \
	if [ -f $(ECO1_FINAL_DIR)/eco1_bank.sum ] && [ "$$(cat $(ECO1_FINAL_DIR)/eco1_bank.sum)" = "$$sum" ] && \
	  [ -f $(ECO1_FINAL_DIR)/ccu_final.gds ]; then \
	  echo "eco1-bank: the ECO layout is up to date"; \
	else \
	  rm -f $(ECO1_FINAL_DIR)/eco1_bank.sum; \
	  start=$$(date +%s); \
	  ECO_DIR=$(ECO1_FINAL_DIR) ECO_START=$(ECO1_BACKEND_DIR)/ccu_final.odb MERGE_SCRIPT=$(BACKEND_DIR)/merge_gds.py \
	    KLAYOUT=$(KLAYOUT) $(PNR_RUN) flow/eco1_bank.tcl >$(ECO1_FINAL_DIR)/eco1_bank.log 2>&1 || \
	    { tail -20 $(ECO1_FINAL_DIR)/eco1_bank.log; exit 1; }; \
	  echo "eco1-bank: the ECO stage took $$(( $$(date +%s) - start )) s"; \
	  echo $$sum >$(ECO1_FINAL_DIR)/eco1_bank.sum; \
	fi
	@grep '^eco1_bank:' $(ECO1_FINAL_DIR)/eco1_bank.log | cut -c1-300
	@echo "release 1.1 routed DEF $$(sha256sum $(ECO1_BACKEND_DIR)/ccu_final.def | cut -c1-16)"

# the level's netlist against the RTL with both patches
eco1-equiv: eco1-bank-synth eco1-bank-layout
	$(eco1_make) equiv RTL="$(bank_rtl)" SYNTH_DIR=$(ECO1_BANK_SYNTH_DIR) NETLIST=$(ECO1_FINAL_DIR)/ccu_final.v \
	  EQUIV_REGISTER_MAP=$(ECO1_FINAL_DIR)/register_map.txt

# the project's own checks on the level's layout
eco1-checks: bank-tree eco1-bank-layout
	$(PYTHON) scripts/clock_report.py --layout $(ECO1_FINAL_DIR)/ccu_final.def --run "$(PNR_RUN)" \
	  --mode func=$(SDC_FUNC) --mode shift=$(SDC_SHIFT) --work $(ECO1_FINAL_DIR)/clock \
	  >$(ECO1_FINAL_DIR)/clock_report.txt; status=$$?; cat $(ECO1_FINAL_DIR)/clock_report.txt; exit $$status
	$(PYTHON) scripts/measure.py --layout $(ECO1_FINAL_DIR)/ccu_final.def >$(ECO1_FINAL_DIR)/measure.txt; \
	  status=$$?; cat $(ECO1_FINAL_DIR)/measure.txt; exit $$status
	$(eco1_make) x-reset NETLIST=$(ECO1_FINAL_DIR)/ccu_final.v DFT_DIR=$(ECO1_DIR)/dft \
	  XRESET_RTL="$$(ls tb/models/*.v | sort | tr '\n' ' ') $(bank_rtl)"
	$(eco1_make) scan-shift NETLIST=$(ECO1_FINAL_DIR)/ccu_final.v DFT_DIR=$(ECO1_DIR)/dft \
	  SCAN_USED_SPARES=$(ECO1_FINAL_DIR)/used_spare_flops.txt
	$(eco1_make) eco1-layout-check

# hand-off views of the level, from the database of the second change
eco1-views: eco1-bank-layout
	$(eco1_make) views-only BACKEND_DIR=$(ECO1_FINAL_DIR)

eco1-handoff: eco1-views
	$(eco1_make) handoff-only BACKEND_DIR=$(ECO1_FINAL_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR)

eco1-scan-enable: eco1-handoff
	$(eco1_make) scan-enable BACKEND_DIR=$(ECO1_FINAL_DIR)

eco1-views-check-selftest:
	$(eco1_make) views-check-selftest BACKEND_DIR=$(ECO1_FINAL_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	  VIEWS_SELFTEST_DIR=$(ECO1_DIR)/views-selftest VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_eco1

eco1-views-check:
	$(eco1_make) views-check BACKEND_DIR=$(ECO1_FINAL_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	  VIEWS_CHECK_DIR=$(ECO1_DIR)/views-check VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_eco1

# the whole sign-off of the level, with the project's own checks
.PHONY: levels-eco1 signoff-run-eco1

levels-eco1: eco1-equiv eco1-handoff eco1-checks eco1-scan-enable

signoff-run-eco1:
	$(SIGNOFF) run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/ccu_eco1

signoff-eco1: levels-eco1
	$(MAKE) --no-print-directory signoff-run-eco1

# the equivalence of the level's netlist, seen to fail on two copies: one whose pin buffer of disp_data[56] reads
# the main flop's QN, one whose select of the head's bank takes the entries the wrong way round
ECO1_BAD_DIR = $(ECO1_DIR)/equiv-selftest
eco1_bad_copies = inverted,driver:disp_data[56],A,net:eco1_main_bank_n swapped,driver:eco1_bank_meta_bank_n,A2,B2

eco1-equiv-selftest: eco1-bank-synth eco1-bank-layout
	rm -rf $(ECO1_BAD_DIR)
	mkdir -p $(ECO1_BAD_DIR)/synth
	cp -r $(ECO1_BANK_SYNTH_DIR)/ccu.v $(ECO1_BANK_SYNTH_DIR)/stages $(ECO1_BANK_SYNTH_DIR)/settings.txt $(ECO1_BAD_DIR)/synth/
	for copy in $(eco1_bad_copies); do \
	  set -- $$(echo "$$copy" | tr ',' ' '); name=$$1; \
	  python3 tests/eco/swap_pins.py $(ECO1_FINAL_DIR)/ccu_final.v $(ECO1_BAD_DIR)/ccu_$$name.v "$$2" $$3 $$4 || exit 1; \
	  $(eco1_make) equiv RTL="$(bank_rtl)" SYNTH_DIR=$(ECO1_BAD_DIR)/synth NETLIST=$(ECO1_BAD_DIR)/ccu_$$name.v \
	    EQUIV_REGISTER_MAP=$(ECO1_FINAL_DIR)/register_map.txt >$(ECO1_BAD_DIR)/equiv_$$name.log 2>&1; \
	    status=$$?; \
	  if [ $$status -eq 0 ]; then echo "eco1-equiv-selftest: the $$name copy passed"; exit 1; fi; \
	  grep -q '$(EQUIV_REFUTED)' $(ECO1_BAD_DIR)/equiv_$$name.log || \
	    { echo "eco1-equiv-selftest: no difference was shown in the $$name copy"; exit 1; }; \
	  echo "eco1-equiv-selftest: the $$name copy fails as it must"; \
	done

# the nets that each change routed, over the outline and the SRAMs
eco1-picture: eco1-layout
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd before=$(BACKEND_DIR)/ccu_final.def \
	  -rd after=$(ECO1_BACKEND_DIR)/ccu_final.def -rd out=runs/ccu_eco1.png

eco1-bank-picture: eco1-bank-layout
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd before=$(ECO1_BACKEND_DIR)/ccu_final.def \
	  -rd after=$(ECO1_FINAL_DIR)/ccu_final.def -rd out=runs/ccu_eco1_bank.png

# the layout check on the level's database, with the spare flops that both changes used
.PHONY: eco1-layout-check

eco1-layout-check: eco1-bank-layout
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan-def $(LAYOUT_DIR)/ccu_floorplan.def \
	  --used-spares $(ECO1_FINAL_DIR)/used_spare_flops.txt $(ECO1_FINAL_DIR)/ccu_final.def
