GATESYN = gatesyn
LAYPNR = laypnr
POPPY = poppy
EQCHECK = eqcheck

THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# slow corner, lvt first for the time unit, sram views last
SYNTH_VTS ?= LVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(LIB_DIR)/fakeram_256x64.lib \
	$(LIB_DIR)/fakeram_256x128.lib

# the layout also resizes into rvt cells, so equivalence reads every flavor
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT, \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x64.lib \
	$(LIB_DIR)/fakeram_256x128.lib

# DFFHQx4 and the flops with asynchronous controls have no scan twin
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASRHQN* SDF*

# a level may build for a tighter core clock than its constraints give; empty takes theirs
SYNTH_PERIOD_PS ?=

synth_settings = SYNTH_TOP=ccu SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_PERIOD_PS="$(SYNTH_PERIOD_PS)"

# a constraint that synthesis could not apply only warns there, so it stops the build here
define synth_run
	$(synth_settings) $(1) $(GATESYN) tools/synth.tcl >$(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	! grep -h 'SDC-00[2-3]' $(2)/synth.log
endef

# a changed slot count, cell list or level setting is a new synthesis, although no file changed
synth_record = DRAW_SLOTS=$(DRAW_SLOTS) SYNTH_VTS=$(SYNTH_VTS)$(if $(LEVEL_SETTINGS), \
	$(LEVEL_SETTINGS)=$(firstword $(shell sha256sum $(LEVEL_SETTINGS))))

$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(synth_record)" | cmp -s - $@ || echo "$(synth_record)" >$@

$(SYNTH_DIR)/ccu.v: $(RTL) $(SDC_FUNC) $(SDC_COMMON) $(LEVEL_SETTINGS) tools/synth.tcl tools/tools.mk \
	$(SYNTH_DIR)/settings.txt
	rm -rf $(SYNTH_DIR)/stages
	$(call synth_run,SYNTH_OUT=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_PARAMETERS=DRAW_SLOTS=$(DRAW_SLOTS),$(SYNTH_DIR))
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

$(SIZES_DIR)/%/ccu.v: $(RTL) $(SDC_FUNC) $(SDC_COMMON) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synth_run,SYNTH_OUT=$(@D) SYNTH_STAGES= SYNTH_PARAMETERS=DRAW_SLOTS=$*,$(@D))

$(SIZES_DIR)/sizes.txt: $(foreach slots,$(SIZE_SLOTS),$(SIZES_DIR)/$(slots)/ccu.v)
	python3 tools/sizes.py $(foreach slots,$(SIZE_SLOTS),$(slots):$(SIZES_DIR)/$(slots)/ccu.v \
	  $(SIZES_DIR)/$(slots)/cells_flat.txt) >$@
	cat $@

# equivalence of NETLIST with the RTL, guided by the stages of the last synthesis; scan_out is
# tied low until the chains are stitched in the layout, so it is taken off both sides
NETLIST ?= $(SYNTH_DIR)/ccu.v
EQUIV_DIR = $(SYNTH_DIR)/equiv
# spare flops of a metal-only change and the RTL registers they implement
EQUIV_REGISTER_MAP ?=
comma = ,

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ccu'
verilog_design2_top: 'ccu'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export equiv_job

.PHONY: equiv FORCE
equiv: $(NETLIST) $(SYNTH_DIR)/ccu.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top ccu $(addprefix --lib ,$(SYNTH_LIBS)) -G DRAW_SLOTS=$(DRAW_SLOTS) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	  >$(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_port.py $(NETLIST) $(EQUIV_DIR)/in/net.v ccu scan_out
	$(if $(EQUIV_REGISTER_MAP),python3 tools/name_registers.py $(EQUIV_DIR)/in/net.v $(SYNTH_DIR)/ccu.v \
	  $(EQUIV_REGISTER_MAP) $(EQUIV_DIR)/in/named.v && mv $(EQUIV_DIR)/in/named.v $(EQUIV_DIR)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	echo "$$equiv_job" >$(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml >eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status

FORCE:

# run a unit testbench: $(call unit_sim,FILE_LIST,TOP,PARAMETERS,SEED[,MODULES STARTED FROM A RANDOM STATE])
unit_sim = $(POPPY) sim -f $(1) --timescale 1ps/1ps --top $(2) $(foreach p,$(3),-G $(p)) --seed $(4) \
	$(if $(5),--two-state=random:$(4) $(foreach m,$(5),--two-state-module $(m))) --threads 2 --build-threads 2
