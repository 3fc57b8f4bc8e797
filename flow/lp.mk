# release 1.4: the low-power version of release 1.1, laid out anew on release 1.1's outline, pins and grid
LP_SETTINGS = flow/ccu_lp.mk
LP_DIR := $(shell sed -n 's/^BUILD_DIR = //p' $(LP_SETTINGS))
LP_CONFIG = signoff/ccu_lp.toml
LP_LAYOUT_DIR = $(LP_DIR)/layout
LP_BACKEND_DIR = $(LP_DIR)/backend
LP_HANDOFF_DIR = $(LP_DIR)/handoff

# The shared stages run in a make of their own that reads the level's
# settings, on the RTL of release 1.1 with the power patch.
lp_make = $(MAKE) --no-print-directory LEVEL_SETTINGS=$(LP_SETTINGS) RTL="$(lp_rtl)"

.PHONY: lp-synth lp-place lp-kinds lp-trial lp-layout lp-equiv lp-equiv-placed lp-handoff lp-checks lp-scan-enable lp-views-check-selftest \
	lp-layout-check lp-views-check lp-lef-check lp-picture lp-early lp-hold-margin lp-power signoff-lp ci-lp lp-equiv-release

lp-synth: lp-tree
	$(lp_make) level-check
	$(lp_make) synth

lp-place: lp-synth
	$(lp_make) layout-place

lp-kinds: lp-place
	$(lp_make) layout-kinds

# the trial's global route on the placed design: overflow and the congestion map by region
lp-trial: lp-place
	$(lp_make) layout-route-trial

lp-layout: lp-synth
	$(lp_make) finish

lp-layout-check: lp-place
	$(lp_make) layout-check

lp-equiv-placed: lp-place
	$(lp_make) equiv NETLIST=$(LP_LAYOUT_DIR)/ccu_placed.v

lp-equiv: lp-layout
	$(lp_make) equiv NETLIST=$(LP_BACKEND_DIR)/ccu_final.v

lp-handoff: lp-layout
	$(lp_make) handoff

# the project's own checks on the level's layout
lp-checks: lp-layout
	$(lp_make) clock-report
	$(lp_make) measure
	$(lp_make) x-reset NETLIST=$(LP_BACKEND_DIR)/ccu_final.v DFT_DIR=$(LP_DIR)/dft \
	  XRESET_RTL="$(lp_models) $(lp_rtl)"
	$(lp_make) scan-shift NETLIST=$(LP_BACKEND_DIR)/ccu_final.v DFT_DIR=$(LP_DIR)/dft
	$(lp_make) layout-check-final

lp-scan-enable: lp-handoff
	$(lp_make) scan-enable

lp-views-check-selftest:
	$(lp_make) views-check-selftest VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_lp

lp-views-check:
	$(lp_make) views-check VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_lp

# the ECO stage's hold margin from the flow's and sign-off's hold slack on the same pins
lp-hold-margin:
	python3 scripts/hold_margin.py --flow $(LP_BACKEND_DIR)/ccu_routed_hold.tsv \
	  --signoff $(BUILD_DIR)/signoff/ccu_lp --aim 5

# sign-off's power check alone, on the routed layout, in a folder of its own
lp-power: lp-layout
	$(SIGNOFF) run $(LP_CONFIG) --only power -v --out $(BUILD_DIR)/signoff/power-lp

# the routed layout, in 64 colours to keep the committed file small
lp-picture: lp-layout
	QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py $(LP_BACKEND_DIR)/ccu_final.def \
	  $(LP_BACKEND_DIR)/picture.png >$(LP_BACKEND_DIR)/picture.log 2>&1 || { tail -20 $(LP_BACKEND_DIR)/picture.log; exit 1; }
	convert $(LP_BACKEND_DIR)/picture.png -colors 64 PNG8:runs/ccu_lp.png

# the whole sign-off of the level, with the project's own checks
.PHONY: levels-lp signoff-run-lp

levels-lp: lp-equiv lp-handoff lp-checks lp-scan-enable
	$(MAKE) --no-print-directory lp-lockstep-netlist NETLIST=$(LP_BACKEND_DIR)/ccu_final.v

signoff-run-lp:
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/ccu_lp

signoff-lp: levels-lp
	$(MAKE) --no-print-directory signoff-run-lp

# continuous integration: the level's function checks (its RTL differs from release 1.1's), its unit
# tests, the cycle-by-cycle comparison with release 1.1, its flow through placement, equivalence and
# early sign-off
lp-early: lp-place
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_LAYOUT_DIR)/ccu_placed.def --out $(BUILD_DIR)/signoff/ci-early-lp

ci-lp: lp-equiv-placed lp-early
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci-function-lp
	$(lp_make) layout-check
	$(MAKE) --no-print-directory lp-unit
	$(MAKE) --no-print-directory lp-lockstep

# the level's abstract against release 1.1's: size, every pin's layer and shapes, supply pins
lp-lef-check:
	python3 scripts/compare_lef.py $(ECO1_HANDOFF_DIR)/ccu.lef $(LP_HANDOFF_DIR)/ccu.lef

# the RTL without the power patch against the power patch's synthesized netlist, as far as the check decides
lp-equiv-release: lp-synth
	$(lp_make) -o $(LP_DIR)/synth/ccu.v equiv RTL="$(bank_rtl)" NETLIST=$(LP_DIR)/synth/ccu.v \
	  EQUIV_DIR=$(LP_DIR)/synth/equiv-release

# The power patch's SRAM gates alone, with release 1.1's datapath, for a layout that measures that lever
# on its own. The data gates' saving is then the difference from the level's layout.
LP_SRAM_TREE = $(BUILD_DIR)/lp-sram/tree

lp_sram_rtl = $$( { ls $(LP_SRAM_TREE)/rtl/ccu_pkg.sv; ls $(LP_SRAM_TREE)/rtl/*.sv | grep -v '/ccu_pkg.sv$$' | sort; } | tr '\n' ' ')

.PHONY: lp-sram-tree

lp-sram-tree: lp-tree
	@sum=$$({ cat $(LP_TREE)/inputs.sum; sha256sum $(ECO_TREE)/rtl/ccu_datapath.sv; } | sha256sum | cut -c1-64); \
	if [ -f $(LP_SRAM_TREE)/inputs.sum ] && [ "$$(cat $(LP_SRAM_TREE)/inputs.sum)" = "$$sum" ]; then \
	  echo "lp: $(LP_SRAM_TREE) is up to date"; \
	else \
	  rm -rf $(LP_SRAM_TREE) && mkdir -p $(LP_SRAM_TREE) && cp -r $(LP_TREE)/. $(LP_SRAM_TREE)/ || exit 1; \
	  cp $(ECO_TREE)/rtl/ccu_datapath.sv $(LP_SRAM_TREE)/rtl/ccu_datapath.sv || exit 1; \
	  echo $$sum >$(LP_SRAM_TREE)/inputs.sum; \
	  echo "lp: $(LP_SRAM_TREE) built with release 1.1's datapath"; \
	fi

# The SRAM gates alone, laid out under the level's settings in a folder of their own, and judged by
# sign-off's power check alone. The settings, design file and sign-off configuration are copies of the
# level's with the folders changed.
LP_SRAM_SETTINGS = $(BUILD_DIR)/lp-sram/ccu_lp_sram.mk
LP_SRAM_DIR = $(BUILD_DIR)/ccu_lp_sram

.PHONY: lp-sram-layout lp-sram-power

lp-sram-layout: lp-sram-tree
	sed -e 's|^BUILD_DIR = .*|BUILD_DIR = $(LP_SRAM_DIR)|' $(LP_SETTINGS) | cmp -s - $(LP_SRAM_SETTINGS) || \
	  sed -e 's|^BUILD_DIR = .*|BUILD_DIR = $(LP_SRAM_DIR)|' $(LP_SETTINGS) >$(LP_SRAM_SETTINGS)
	$(MAKE) --no-print-directory LEVEL_SETTINGS=$(LP_SRAM_SETTINGS) RTL="$(lp_sram_rtl)" synth
	$(MAKE) --no-print-directory LEVEL_SETTINGS=$(LP_SRAM_SETTINGS) RTL="$(lp_sram_rtl)" finish

lp-sram-power: lp-sram-layout
	sed -e 's|build/lp/tree/|$(LP_SRAM_TREE)/|' eco/ccu_lp.json >$(BUILD_DIR)/lp-sram/ccu_lp_sram.json
	sed -e 's|^design = .*|design = "$(BUILD_DIR)/lp-sram/ccu_lp_sram.json"|' -e 's|"$(LP_DIR)/|"$(LP_SRAM_DIR)/|' \
	  $(LP_CONFIG) >$(BUILD_DIR)/lp-sram/ccu_lp_sram.toml
	$(SIGNOFF) run $(BUILD_DIR)/lp-sram/ccu_lp_sram.toml --only power -v --out $(BUILD_DIR)/signoff/power-lp-sram
