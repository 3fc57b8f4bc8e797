# release 1.3: the compact derivative, release 1.1's function laid out anew at 943 ps on 85% of the box
COMPACT_SETTINGS = flow/ccu_compact.mk
COMPACT_DIR := $(shell sed -n 's/^BUILD_DIR = //p' $(COMPACT_SETTINGS))
COMPACT_CONFIG = signoff/ccu_compact.toml
COMPACT_LAYOUT_DIR = $(COMPACT_DIR)/layout
COMPACT_BACKEND_DIR = $(COMPACT_DIR)/backend
COMPACT_HANDOFF_DIR = $(COMPACT_DIR)/handoff

# The shared stages run in a make of their own that reads the derivative's
# settings, on the RTL of release 1.1 with the bank choice of release 1.5.
compact_make = $(MAKE) --no-print-directory LEVEL_SETTINGS=$(COMPACT_SETTINGS) RTL="$(bank_rtl)"

.PHONY: compact-synth compact-place compact-kinds compact-trial compact-layout compact-equiv compact-equiv-placed compact-scan-enable compact-views-check-selftest \
	compact-handoff compact-checks compact-layout-check compact-views-check compact-lef-check compact-lef-selftest \
	compact-picture compact-trial-picture compact-early compact-hold-margin signoff-compact ci-compact

compact-synth: bank-tree
	$(compact_make) level-check
	$(compact_make) synth

compact-place: compact-synth
	$(compact_make) layout-place

compact-kinds: compact-place
	$(compact_make) layout-kinds

# the trial's global route on the placed design: overflow and the congestion map by region
compact-trial: compact-place
	$(compact_make) layout-route-trial

compact-layout: compact-synth
	$(compact_make) finish

compact-layout-check: compact-place
	$(compact_make) layout-check

compact-equiv-placed: compact-place
	$(compact_make) equiv NETLIST=$(COMPACT_LAYOUT_DIR)/ccu_placed.v

compact-equiv: compact-layout
	$(compact_make) equiv NETLIST=$(COMPACT_BACKEND_DIR)/ccu_final.v

compact-handoff: compact-layout
	$(compact_make) handoff

# the project's own checks on the derivative's layout
compact-checks: compact-layout
	$(compact_make) clock-report
	$(compact_make) measure
	$(compact_make) x-reset NETLIST=$(COMPACT_BACKEND_DIR)/ccu_final.v DFT_DIR=$(COMPACT_DIR)/dft \
	  XRESET_RTL="$$(ls tb/models/*.v | sort | tr '\n' ' ') $(bank_rtl)"
	$(compact_make) scan-shift NETLIST=$(COMPACT_BACKEND_DIR)/ccu_final.v DFT_DIR=$(COMPACT_DIR)/dft
	$(compact_make) layout-check-final

compact-scan-enable: compact-handoff
	$(compact_make) scan-enable

compact-views-check-selftest:
	$(compact_make) views-check-selftest VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_compact

compact-views-check:
	$(compact_make) views-check VIEWS_SIGNOFF_DIR=$(BUILD_DIR)/signoff/ccu_compact

# the ECO stage's hold margin from the flow's and sign-off's hold slack on the same pins
compact-hold-margin:
	python3 scripts/hold_margin.py --flow $(COMPACT_BACKEND_DIR)/ccu_routed_hold.tsv \
	  --signoff $(BUILD_DIR)/signoff/ccu_compact --aim 5

# the placed and the routed layout, in 64 colours to keep the committed files small
compact-trial-picture: compact-place
	QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py $(COMPACT_LAYOUT_DIR)/ccu_placed.def \
	  $(COMPACT_LAYOUT_DIR)/picture.png >$(COMPACT_LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(COMPACT_LAYOUT_DIR)/picture.log; exit 1; }
	convert $(COMPACT_LAYOUT_DIR)/picture.png -colors 64 PNG8:runs/ccu_compact_placed.png

compact-picture: compact-layout
	QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py $(COMPACT_BACKEND_DIR)/ccu_final.def \
	  $(COMPACT_BACKEND_DIR)/picture.png >$(COMPACT_BACKEND_DIR)/picture.log 2>&1 || { tail -20 $(COMPACT_BACKEND_DIR)/picture.log; exit 1; }
	convert $(COMPACT_BACKEND_DIR)/picture.png -colors 64 PNG8:runs/ccu_compact.png

# the whole sign-off of the derivative, with the project's own checks
.PHONY: levels-compact signoff-run-compact

levels-compact: compact-equiv compact-handoff compact-checks compact-scan-enable

signoff-run-compact:
	$(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/ccu_compact

signoff-compact: levels-compact
	$(MAKE) --no-print-directory signoff-run-compact

# continuous integration: the derivative's lock and design, its flow through placement, equivalence and early sign-off
compact-early: compact-place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT_DIR)/ccu_placed.def --out $(BUILD_DIR)/signoff/ci-early-compact

ci-compact: compact-equiv-placed compact-early
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design --out $(BUILD_DIR)/signoff/ci-function-compact
	$(compact_make) layout-check

# the derivative's abstract against release 1.1's: pins by edge and order, supply straps, the box
compact-lef-check:
	python3 scripts/compare_lef.py --derivative $(ECO1_HANDOFF_DIR)/ccu.lef $(COMPACT_HANDOFF_DIR)/ccu.lef

# the comparison, seen to fail on copies of the derivative's abstract with one edit each
COMPACT_LEF_SELFTEST_DIR = $(COMPACT_DIR)/lef-selftest
COMPACT_LEF = $(COMPACT_HANDOFF_DIR)/ccu.lef

# $(call compact_lef_must_fail,NAME,SED EDIT,LINE THAT THE FAILURE MUST SHOW)
define compact_lef_must_fail
	sed '$(2)' $(COMPACT_LEF) >$(COMPACT_LEF_SELFTEST_DIR)/$(1).lef
	! cmp -s $(COMPACT_LEF) $(COMPACT_LEF_SELFTEST_DIR)/$(1).lef
	! python3 scripts/compare_lef.py --derivative $(ECO1_HANDOFF_DIR)/ccu.lef $(COMPACT_LEF_SELFTEST_DIR)/$(1).lef \
	  >$(COMPACT_LEF_SELFTEST_DIR)/$(1).txt
	grep '$(3)' $(COMPACT_LEF_SELFTEST_DIR)/$(1).txt
endef

compact-lef-selftest:
	@mkdir -p $(COMPACT_LEF_SELFTEST_DIR)
	$(call compact_lef_must_fail,box,s/^  SIZE .*/  SIZE 169.56 BY 226.8 ;/,FAIL lef: SIZE 169.56 BY 226.8 is)
	$(call compact_lef_must_fail,notch,/LAYER M1 ;/{n;s/112\.86/100.0/g},FAIL lef: the notch is)
	$(call compact_lef_must_fail,direction,/^  PIN disp_ready$$/$(comma)/^  END disp_ready$$/ s/DIRECTION INPUT/DIRECTION OUTPUT/,FAIL lef: pin disp_ready: DIRECTION)
	$(call compact_lef_must_fail,pin_layer,/^  PIN disp_valid$$/$(comma)/^  END disp_valid$$/ s/LAYER M5/LAYER M4/,FAIL lef: pin disp_valid: layers)
	$(call compact_lef_must_fail,pin_order,s/disp_data\[0\]/disp_data[x]/; s/disp_data\[1\]/disp_data[0]/; s/disp_data\[x\]/disp_data[1]/,FAIL lef: pin order on the south edge)
	$(call compact_lef_must_fail,pin_edge,/^  PIN scan_en$$/$(comma)/^  END scan_en$$/ s/RECT  0 [0-9.]* 0\.192 [0-9.]* ;/RECT  30.0 0 30.024 0.192 ;/,FAIL lef: pin order on the)
	$(call compact_lef_must_fail,pin_gone,/^  PIN scan_en$$/$(comma)/^  END scan_en$$/d,FAIL lef: pin scan_en is missing)
	$(call compact_lef_must_fail,strap_width,/^  PIN VDD$$/$(comma)/^  END VDD$$/ s/^\( *RECT  *[0-9.]* [0-9.]* [0-9]*\)\.76 /\1.86 /,FAIL lef: pin VDD: straps. widths)
	$(call compact_lef_must_fail,strap_pitch,/^  PIN VDD$$/$(comma)/^  END VDD$$/{/RECT/{n;/RECT/d}},FAIL lef: pin VDD: straps. pitches)
	$(call compact_lef_must_fail,strap_offset,/^  PIN VSS$$/$(comma)/^  END VSS$$/ s/^\( *RECT  *\)3\.36 \([0-9.]*\) 4\.96/\12.36 \2 3.96/,FAIL lef: pin VSS: straps. offset)
