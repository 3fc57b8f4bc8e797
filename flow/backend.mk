BACKEND_DIR ?= $(BUILD_DIR)/backend
KLAYOUT ?= klayout
PYTHON ?= python3
# the level's constraint file of each mode, as MODE=FILE
view_modes = func=$(SDC_FUNC) shift=$(SDC_SHIFT)
backend_env = LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) BACKEND_DIR=$(BACKEND_DIR) KLAYOUT=$(KLAYOUT) \
	VIEW_MODES="$(view_modes)"
backend_common = flow/settings.tcl $(LAYOUT_SDC) $(SDC_COMMON)

# A stage takes its name, script, inputs, output, extra environment, extra version command and,
# where it is not a router script, its own command.
# As in the placement flow, a stage runs again only when the content of its
# inputs, the router's version and the level's settings included, differs
# from what it last ran on.
define backend_stage
	@mkdir -p $(BACKEND_DIR)
	@sum=$$({ $(PNR_VERSION); $(6) cat $(3) $(LEVEL_SETTINGS); } | sha256sum | cut -c1-64); \
	if [ -f $(BACKEND_DIR)/$(1).sum ] && [ "$$(cat $(BACKEND_DIR)/$(1).sum)" = "$$sum" ] && [ -f $(4) ]; then \
	  echo "backend: $(1) is up to date"; \
	else \
	  rm -f $(BACKEND_DIR)/$(1).sum; \
	  start=$$(date +%s); \
	  $(backend_env) $(5) $(if $(7),$(7),$(PNR_RUN) flow/$(2).tcl) >$(BACKEND_DIR)/$(1).log 2>&1 || { tail -20 $(BACKEND_DIR)/$(1).log; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "backend: $(1) took $$seconds s"; \
	  echo "$(1) $$seconds" >>$(BACKEND_DIR)/times.txt; \
	  echo $$sum >$(BACKEND_DIR)/$(1).sum; \
	fi
endef

.PHONY: cts route eco finish views clock-report measure

cts: layout-place
	$(call backend_stage,cts,cts,$(LAYOUT_DIR)/ccu_placed.def $(backend_common) flow/cts.tcl flow/scan_reorder.tcl flow/vt_share.tcl,$(BACKEND_DIR)/ccu_cts.odb)

route: cts
	$(call backend_stage,route,route,$(BACKEND_DIR)/ccu_cts.odb $(backend_common) flow/route.tcl,$(BACKEND_DIR)/ccu_routed.odb)

eco: route
	$(call backend_stage,eco,eco,$(BACKEND_DIR)/ccu_routed.odb $(backend_common) flow/eco.tcl,$(BACKEND_DIR)/ccu_eco.odb)

finish: eco
	$(call backend_stage,finish,finish,$(BACKEND_DIR)/ccu_eco.odb flow/settings.tcl flow/finish.tcl,$(BACKEND_DIR)/ccu_final.gds,ROUTED_DB=$(BACKEND_DIR)/ccu_eco.odb,$(KLAYOUT) -v;)

# Each corner and mode is written in sessions of its own: extraction and the
# block's own timing as sign-off runs them, in OpenROAD, then the router's
# model and abstract, then the model's arcs moved to the hand-off constraints.
# The shift mode reads the functional session's parasitics.
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit
views_timing_inputs = $(BACKEND_DIR)/ccu_final.def $(backend_common) flow/views_timing.tcl
shift_timing_inputs = $(BACKEND_DIR)/ccu_final.def $(backend_common) $(SDC_SHIFT) flow/views_timing.tcl flow/shift_liberty.tcl
shift_model_inputs = $(BACKEND_DIR)/ccu_final.odb $(backend_common) $(SDC_SHIFT) flow/views.tcl flow/shift_liberty.tcl
calibrate_inputs = $(BACKEND_DIR)/ccu_final.v flow/settings.tcl flow/views_blackbox.tcl scripts/calibrate_views.py scripts/check_views.py
calibrate_run = $(PYTHON) scripts/calibrate_views.py --view-dir $(BACKEND_DIR)/views --netlist $(BACKEND_DIR)/ccu_final.v --run "$(PNR_RUN)"

.PHONY: views-only

views: finish
	$(MAKE) --no-print-directory views-only

# the view stages alone, on the final database in BACKEND_DIR
views-only:
	$(call backend_stage,views_timing_ss,views_timing,$(views_timing_inputs),$(BACKEND_DIR)/views/target_ss.tsv,VIEW_CORNER=ss,$(OPENROAD) -version;,$(OPENROAD_RUN) flow/views_timing.tcl)
	$(call backend_stage,views_ss,views,$(BACKEND_DIR)/ccu_final.odb $(BACKEND_DIR)/views/ccu_ss.spef $(backend_common) flow/views.tcl,$(BACKEND_DIR)/views/ccu_ss_raw.lib,VIEW_CORNER=ss)
	$(call backend_stage,calibrate_ss,calibrate,$(BACKEND_DIR)/views/ccu_ss_raw.lib $(BACKEND_DIR)/views/ccu_func_ss.sdc $(BACKEND_DIR)/views/target_ss.tsv $(calibrate_inputs),$(BACKEND_DIR)/views/ccu_ss.lib,,,$(calibrate_run) --corner ss)
	$(call backend_stage,views_timing_ff,views_timing,$(views_timing_inputs),$(BACKEND_DIR)/views/target_ff.tsv,VIEW_CORNER=ff,$(OPENROAD) -version;,$(OPENROAD_RUN) flow/views_timing.tcl)
	$(call backend_stage,views_ff,views,$(BACKEND_DIR)/ccu_final.odb $(BACKEND_DIR)/views/ccu_ff.spef $(backend_common) flow/views.tcl,$(BACKEND_DIR)/views/ccu_ff_raw.lib,VIEW_CORNER=ff)
	$(call backend_stage,calibrate_ff,calibrate,$(BACKEND_DIR)/views/ccu_ff_raw.lib $(BACKEND_DIR)/views/ccu_func_ff.sdc $(BACKEND_DIR)/views/target_ff.tsv $(calibrate_inputs),$(BACKEND_DIR)/views/ccu_ff.lib,,,$(calibrate_run) --corner ff)
	$(call backend_stage,views_timing_shift_ss,views_timing,$(BACKEND_DIR)/views/ccu_ss.spef $(shift_timing_inputs),$(BACKEND_DIR)/views/target_shift_ss.tsv,VIEW_CORNER=ss VIEW_MODE=shift,$(OPENROAD) -version;,$(OPENROAD_RUN) flow/views_timing.tcl)
	$(call backend_stage,views_shift_ss,views,$(BACKEND_DIR)/views/ccu_ss.spef $(shift_model_inputs),$(BACKEND_DIR)/views/ccu_shift_ss_raw.lib,VIEW_CORNER=ss VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT))
	$(call backend_stage,calibrate_shift_ss,calibrate,$(BACKEND_DIR)/views/ccu_shift_ss_raw.lib $(BACKEND_DIR)/views/ccu_shift_ss.sdc $(BACKEND_DIR)/views/target_shift_ss.tsv $(calibrate_inputs),$(BACKEND_DIR)/views/ccu_shift_ss.lib,,,$(calibrate_run) --corner ss --mode shift)
	$(call backend_stage,views_timing_shift_ff,views_timing,$(BACKEND_DIR)/views/ccu_ff.spef $(shift_timing_inputs),$(BACKEND_DIR)/views/target_shift_ff.tsv,VIEW_CORNER=ff VIEW_MODE=shift,$(OPENROAD) -version;,$(OPENROAD_RUN) flow/views_timing.tcl)
	$(call backend_stage,views_shift_ff,views,$(BACKEND_DIR)/views/ccu_ff.spef $(shift_model_inputs),$(BACKEND_DIR)/views/ccu_shift_ff_raw.lib,VIEW_CORNER=ff VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT))
	$(call backend_stage,calibrate_shift_ff,calibrate,$(BACKEND_DIR)/views/ccu_shift_ff_raw.lib $(BACKEND_DIR)/views/ccu_shift_ff.sdc $(BACKEND_DIR)/views/target_shift_ff.tsv $(calibrate_inputs),$(BACKEND_DIR)/views/ccu_shift_ff.lib,,,$(calibrate_run) --corner ff --mode shift)

# scan_en timed in the shift mode with its constant lifted, as figures for the level above, since
# sign-off holds it constant in both modes
scan_enable_inputs = $(BACKEND_DIR)/ccu_final.def $(BACKEND_DIR)/views/ccu_ss.spef $(BACKEND_DIR)/views/ccu_ff.spef \
	flow/settings.tcl flow/shift_liberty.tcl $(SDC_SHIFT) $(SDC_COMMON) scripts/scan_enable.tcl scripts/scan_enable.py

.PHONY: scan-enable

scan-enable:
	$(call backend_stage,scan_enable,scan_enable,$(scan_enable_inputs),$(BACKEND_DIR)/scan_enable/scan_enable_ff.tsv,,$(OPENROAD) -version;,$(PYTHON) scripts/scan_enable.py --backend $(BACKEND_DIR) --sdc $(SDC_SHIFT) --lib-dir $(LIB_DIR) --out $(BACKEND_DIR)/scan_enable --run "$(OPENROAD_RUN)")
	@cat $(BACKEND_DIR)/scan_enable.log

clock-report: finish
	$(PYTHON) scripts/clock_report.py --layout $(BACKEND_DIR)/ccu_final.def --run "$(PNR_RUN)" \
	  $(addprefix --mode ,$(view_modes)) --work $(BACKEND_DIR)/clock >$(BACKEND_DIR)/clock_report.txt; \
	  status=$$?; cat $(BACKEND_DIR)/clock_report.txt; exit $$status

measure: finish
	$(PYTHON) scripts/measure.py --layout $(BACKEND_DIR)/ccu_final.def >$(BACKEND_DIR)/measure.txt; \
	  status=$$?; cat $(BACKEND_DIR)/measure.txt; exit $$status

# the layout check on the final layout, with the level's settings
.PHONY: layout-check-final

layout-check-final: finish
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan-def $(LAYOUT_DIR)/ccu_floorplan.def \
	  $(BACKEND_DIR)/ccu_final.def
