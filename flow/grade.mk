# release 1.2: the 1.15 GHz speed grade, release 1.1's function laid out anew on the same outline and pins
GRADE_SETTINGS = flow/ccu_1150.mk
GRADE_DIR := $(shell sed -n 's/^BUILD_DIR = //p' $(GRADE_SETTINGS))
GRADE_CONFIG = signoff/ccu_1150.toml
GRADE_LAYOUT_DIR = $(GRADE_DIR)/layout
GRADE_BACKEND_DIR = $(GRADE_DIR)/backend
GRADE_HANDOFF_DIR = $(GRADE_DIR)/handoff

# The shared stages run in a make of their own that reads the grade's
# settings, on the RTL of release 1.1 with the bank choice of release 1.5.
grade_make = $(MAKE) --no-print-directory LEVEL_SETTINGS=$(GRADE_SETTINGS) RTL="$(bank_rtl)"

.PHONY: level-check grade-synth grade-place grade-kinds grade-layout grade-hold-margin grade-equiv grade-equiv-placed grade-handoff grade-checks grade-scan-enable grade-views-check-selftest \
	grade-views-check grade-lef-check grade-lef-selftest grade-picture grade-early signoff-1150 ci-grade

# the period of the level's settings is the one its functional constraints give clk
level-check:
	@test -n "$(CLOCK_PERIOD_PS)" || { echo "level: $(LEVEL_SETTINGS) gives no CLOCK_PERIOD_PS"; exit 1; }
	@grep -q '^create_clock -name clk -period $(CLOCK_PERIOD_PS) ' $(SDC_FUNC) || \
	  { echo "level: $(SDC_FUNC) does not give clk the $(CLOCK_PERIOD_PS) ps of $(LEVEL_SETTINGS)"; exit 1; }
	@echo "level: $(LEVEL_SETTINGS): clk $(CLOCK_PERIOD_PS) ps in $(SDC_FUNC), build folder $(BUILD_DIR)"

grade-synth: bank-tree
	$(grade_make) level-check
	$(grade_make) synth

grade-place: grade-synth
	$(grade_make) layout-place

grade-layout: grade-synth
	$(grade_make) finish

grade-kinds: grade-place
	$(grade_make) layout-kinds

grade-equiv-placed: grade-place
	$(grade_make) equiv NETLIST=$(GRADE_LAYOUT_DIR)/ccu_placed.v

grade-equiv: grade-layout
	$(grade_make) equiv NETLIST=$(GRADE_BACKEND_DIR)/ccu_final.v

grade-handoff: grade-layout
	$(grade_make) handoff

# the project's own checks on the grade's layout
grade-checks: grade-layout
	$(grade_make) clock-report
	$(grade_make) measure
	$(grade_make) x-reset NETLIST=$(GRADE_BACKEND_DIR)/ccu_final.v DFT_DIR=$(GRADE_DIR)/dft \
	  XRESET_RTL="$$(ls tb/models/*.v | sort | tr '\n' ' ') $(bank_rtl)"
	$(grade_make) scan-shift NETLIST=$(GRADE_BACKEND_DIR)/ccu_final.v DFT_DIR=$(GRADE_DIR)/dft
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan-def $(GRADE_LAYOUT_DIR)/ccu_floorplan.def \
	  $(GRADE_BACKEND_DIR)/ccu_final.def

grade-scan-enable: grade-handoff
	$(grade_make) scan-enable

grade-views-check-selftest:
	$(grade_make) views-check-selftest VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_1150

grade-views-check:
	$(grade_make) views-check VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_1150

# the ECO stage's hold margin from the flow's and sign-off's hold slack on the same pins
grade-hold-margin:
	python3 scripts/hold_margin.py --flow $(GRADE_BACKEND_DIR)/ccu_routed_hold.tsv \
	  --signoff $(BUILD_DIR)/signoff/ccu_1150 --aim 5

# the routed layout, in 64 colours to keep the committed file small
grade-picture: grade-layout
	QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py $(GRADE_BACKEND_DIR)/ccu_final.def \
	  $(GRADE_BACKEND_DIR)/picture.png >$(GRADE_BACKEND_DIR)/picture.log 2>&1 || { tail -20 $(GRADE_BACKEND_DIR)/picture.log; exit 1; }
	convert $(GRADE_BACKEND_DIR)/picture.png -colors 64 PNG8:runs/ccu_1150.png

# the whole sign-off of the grade, with the project's own checks
.PHONY: levels-1150 signoff-run-1150

levels-1150: grade-equiv grade-handoff grade-checks grade-scan-enable

signoff-run-1150:
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/ccu_1150

signoff-1150: levels-1150
	$(MAKE) --no-print-directory signoff-run-1150

# continuous integration: the grade's lock and design, its flow through placement, equivalence and early sign-off
grade-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_LAYOUT_DIR)/ccu_placed.def --out $(BUILD_DIR)/signoff/ci-early-1150

ci-grade: grade-equiv-placed grade-early
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design --out $(BUILD_DIR)/signoff/ci-function-1150
	$(grade_make) layout-check

# the grade's abstract against release 1.1's: size, every pin's layer and shapes, supply pins
grade-lef-check:
	python3 scripts/compare_lef.py $(ECO1_HANDOFF_DIR)/ccu.lef $(GRADE_HANDOFF_DIR)/ccu.lef

# the comparison, seen to fail on copies of 1.1's abstract with one edit each
GRADE_LEF_SELFTEST_DIR = $(GRADE_DIR)/lef-selftest

# $(call lef_must_fail,NAME,SED EDIT,LINE THAT THE FAILURE MUST SHOW)
define lef_must_fail
	sed '$(2)' $(ECO1_HANDOFF_DIR)/ccu.lef >$(GRADE_LEF_SELFTEST_DIR)/$(1).lef
	! cmp -s $(ECO1_HANDOFF_DIR)/ccu.lef $(GRADE_LEF_SELFTEST_DIR)/$(1).lef
	! python3 scripts/compare_lef.py $(ECO1_HANDOFF_DIR)/ccu.lef $(GRADE_LEF_SELFTEST_DIR)/$(1).lef \
	  >$(GRADE_LEF_SELFTEST_DIR)/$(1).txt
	grep '$(3)' $(GRADE_LEF_SELFTEST_DIR)/$(1).txt
endef

grade-lef-selftest:
	@mkdir -p $(GRADE_LEF_SELFTEST_DIR)
	$(call lef_must_fail,pin_layer,/^  PIN disp_valid$$/$(comma)/^  END disp_valid$$/ s/LAYER M5/LAYER M4/,FAIL lef: pin disp_valid: shapes differ)
	$(call lef_must_fail,supply_strap,0$(comma)/^ *RECT .* 121.58 ;$$/{//d},FAIL lef: pin VDD: shapes differ)
	$(call lef_must_fail,size,s/^  SIZE .*/  SIZE 184.032 BY 245.376 ;/,FAIL lef: SIZE)
	$(call lef_must_fail,pin_gone,/^  PIN scan_en$$/$(comma)/^  END scan_en$$/d,FAIL lef: pin scan_en is missing)

# The grade built for an 840 ps synthesis target through the tree stage, in a folder of its own. Its
# placement once put a clock inverter into a scan link, on which the tree stage's scan reorder stopped.
GRADE_840_SETTINGS = $(BUILD_DIR)/ccu_1150_840.mk

.PHONY: grade-840-cts

grade-840-cts: eco-tree
	sed -e 's|^BUILD_DIR = .*|BUILD_DIR = $(BUILD_DIR)/ccu_1150_840|' -e 's|^SYNTH_PERIOD_PS = .*|SYNTH_PERIOD_PS = 840|' \
	  $(GRADE_SETTINGS) >$(GRADE_840_SETTINGS)
	$(MAKE) --no-print-directory LEVEL_SETTINGS=$(GRADE_840_SETTINGS) RTL="$(eco1_rtl)" cts
	grep '^scan reorder:' $(BUILD_DIR)/ccu_1150_840/backend/cts.log
