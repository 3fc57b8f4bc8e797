include tools/pnr.mk

LAYOUT_DIR ?= $(BUILD_DIR)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/ccu.v
LAYOUT_SDC ?= $(SDC_FUNC)
layout_env = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC)

# A stage runs again only when the content of its inputs, the router's version
# and the level's settings included, differs from what it last ran on. File
# dates are not trusted, because a fresh checkout or a rebuilt netlist can
# change them alone.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@sum=$$({ $(PNR_VERSION); cat $(2) $(LEVEL_SETTINGS); } | sha256sum | cut -c1-64); \
	if [ -f $(LAYOUT_DIR)/$(1).sum ] && [ "$$(cat $(LAYOUT_DIR)/$(1).sum)" = "$$sum" ] && [ -f $(3) ]; then \
	  echo "layout: $(1) is up to date"; \
	else \
	  rm -f $(LAYOUT_DIR)/$(1).sum; \
	  start=$$(date +%s); \
	  $(layout_env) $(PNR_RUN) flow/$(1).tcl >$(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "layout: $(1) took $$seconds s"; \
	  echo "$(1) $$seconds" >>$(LAYOUT_DIR)/times.txt; \
	  echo $$sum >$(LAYOUT_DIR)/$(1).sum; \
	fi
endef

layout_common = flow/settings.tcl flow/libraries.tcl

.PHONY: layout layout-floorplan layout-scan layout-pdn layout-place layout-check layout-picture layout-kinds \
	layout-route-trial

layout: layout-place

layout-floorplan: $(LAYOUT_NETLIST)
	$(call layout_stage,floorplan,$(LAYOUT_NETLIST) $(layout_common) flow/floorplan.tcl flow/pins.tcl,$(LAYOUT_DIR)/ccu_floorplan.odb)

layout-scan: layout-floorplan
	$(call layout_stage,scan_swap,$(LAYOUT_DIR)/ccu_floorplan.odb $(layout_common) flow/scan_swap.tcl,$(LAYOUT_DIR)/ccu_scan.odb)

layout-pdn: layout-scan
	$(call layout_stage,pdn,$(LAYOUT_DIR)/ccu_scan.odb $(layout_common) flow/pdn.tcl,$(LAYOUT_DIR)/ccu_pdn.odb)

layout-place: layout-pdn
	$(call layout_stage,place,$(LAYOUT_DIR)/ccu_pdn.odb $(layout_common) $(LAYOUT_SDC) $(SDC_COMMON) flow/place.tcl flow/place_checks.tcl flow/scan_stitch.tcl flow/spares.tcl flow/vt_share.tcl,$(LAYOUT_DIR)/ccu_placed.def)

layout-check: layout-place
	python3 scripts/check_layout.py --settings flow/settings.tcl --floorplan-def $(LAYOUT_DIR)/ccu_floorplan.def \
	  $(LAYOUT_DIR)/ccu_placed.def

layout-picture: layout-place
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py $(LAYOUT_DIR)/ccu_placed.def \
	  runs/ccu_placed.png >$(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# setup endpoints that fail after global placement, before any repair, by kind
layout-kinds: layout-place
	$(layout_env) $(PNR_RUN) flow/endpoint_kinds.tcl >$(LAYOUT_DIR)/kinds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/kinds.log; exit 1; }
	grep '^kinds:' $(LAYOUT_DIR)/kinds.log

# a global route of the placed design, before the tree: overflow, the congestion map by region and the
# timing on the global routes
layout-route-trial: layout-place
	$(call layout_stage,route_trial,$(LAYOUT_DIR)/ccu_placed.odb $(layout_common) $(LAYOUT_SDC) $(SDC_COMMON) flow/route_trial.tcl,$(LAYOUT_DIR)/ccu_trial.guide)
	python3 scripts/congestion_map.py --guides $(LAYOUT_DIR)/ccu_trial.guide --def $(LAYOUT_DIR)/ccu_placed.def \
	  --adjustment $$(sed -n 's/^set layer_adjustment //p' flow/route.tcl) --picture $(LAYOUT_DIR)/congestion.png \
	  >$(LAYOUT_DIR)/congestion.txt; status=$$?; cat $(LAYOUT_DIR)/congestion.txt; exit $$status
	grep -E '^(route_trial|kinds):' $(LAYOUT_DIR)/route_trial.log
