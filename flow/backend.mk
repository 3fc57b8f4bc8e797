BACKEND_DIR ?= $(BUILD_DIR)/backend
KLAYOUT ?= klayout
PYTHON ?= python3
backend_env = LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(LAYOUT_SDC) BACKEND_DIR=$(BACKEND_DIR) KLAYOUT=$(KLAYOUT)
backend_common = flow/settings.tcl $(LAYOUT_SDC) $(SDC_COMMON)

# A stage takes its name, script, inputs, output, extra environment and extra version command.
# As in the placement flow, a stage runs again only when the content of its
# inputs, the router's version included, differs from what it last ran on.
define backend_stage
	@mkdir -p $(BACKEND_DIR)
	@sum=$$({ $(PNR_VERSION); $(6) cat $(3); } | sha256sum | cut -c1-64); \
	if [ -f $(BACKEND_DIR)/$(1).sum ] && [ "$$(cat $(BACKEND_DIR)/$(1).sum)" = "$$sum" ] && [ -f $(4) ]; then \
	  echo "backend: $(1) is up to date"; \
	else \
	  rm -f $(BACKEND_DIR)/$(1).sum; \
	  start=$$(date +%s); \
	  $(backend_env) $(5) $(PNR_RUN) flow/$(2).tcl >$(BACKEND_DIR)/$(1).log 2>&1 || { tail -20 $(BACKEND_DIR)/$(1).log; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "backend: $(1) took $$seconds s"; \
	  echo "$(1) $$seconds" >>$(BACKEND_DIR)/times.txt; \
	  echo $$sum >$(BACKEND_DIR)/$(1).sum; \
	fi
endef

.PHONY: cts route eco finish views clock-report measure

cts: layout-place
	$(call backend_stage,cts,cts,$(LAYOUT_DIR)/ccu_placed.def $(backend_common) flow/cts.tcl flow/scan_reorder.tcl,$(BACKEND_DIR)/ccu_cts.odb)

route: cts
	$(call backend_stage,route,route,$(BACKEND_DIR)/ccu_cts.odb $(backend_common) flow/route.tcl,$(BACKEND_DIR)/ccu_routed.odb)

eco: route
	$(call backend_stage,eco,eco,$(BACKEND_DIR)/ccu_routed.odb $(backend_common) flow/eco.tcl,$(BACKEND_DIR)/ccu_eco.odb)

finish: eco
	$(call backend_stage,finish,finish,$(BACKEND_DIR)/ccu_eco.odb flow/settings.tcl flow/finish.tcl,$(BACKEND_DIR)/ccu_final.gds,ROUTED_DB=$(BACKEND_DIR)/ccu_eco.odb,$(KLAYOUT) -v;)

# each corner in a session of its own
views: finish
	$(call backend_stage,views_ss,views,$(BACKEND_DIR)/ccu_final.odb $(backend_common) flow/views.tcl,$(BACKEND_DIR)/views/ccu_ss.lib,VIEW_CORNER=ss)
	$(call backend_stage,views_ff,views,$(BACKEND_DIR)/ccu_final.odb $(backend_common) flow/views.tcl,$(BACKEND_DIR)/views/ccu_ff.lib,VIEW_CORNER=ff)

clock-report: finish
	$(PYTHON) scripts/clock_report.py --layout $(BACKEND_DIR)/ccu_final.def --run "$(PNR_RUN)" \
	  --mode func=$(SDC_FUNC) --mode shift=$(SDC_SHIFT) --work $(BACKEND_DIR)/clock >$(BACKEND_DIR)/clock_report.txt; \
	  status=$$?; cat $(BACKEND_DIR)/clock_report.txt; exit $$status

measure: finish
	$(PYTHON) scripts/measure.py --layout $(BACKEND_DIR)/ccu_final.def >$(BACKEND_DIR)/measure.txt; \
	  status=$$?; cat $(BACKEND_DIR)/measure.txt; exit $$status
