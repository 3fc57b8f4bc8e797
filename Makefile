DRAW_SLOTS ?= 16

# A level other than release 1.0 brings a settings file of its own (clock,
# constraint files, synthesis target and cells, build folder). Without one,
# every variable below gives release 1.0.
LEVEL_SETTINGS ?=
ifneq ($(LEVEL_SETTINGS),)
include $(LEVEL_SETTINGS)
endif

RTL ?= rtl/ccu_pkg.sv $(filter-out rtl/ccu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/ccu_func.sdc
SDC_SHIFT ?= constraints/ccu_shift.sdc
# every file that the constraints of the level source
SDC_COMMON ?= constraints/ccu_common.sdc

BUILD_DIR ?= build
SYNTH_DIR = $(BUILD_DIR)/synth
SIZES_DIR = $(SYNTH_DIR)/sizes
SIZE_SLOTS = 16 32 48

.PHONY: all synth sizes
all: synth

include tools/tools.mk
include tools/equiv.mk
-include flow/layout.mk

synth: $(SYNTH_DIR)/ccu.v

sizes: $(SIZES_DIR)/sizes.txt

-include flow/backend.mk
-include flow/eco1.mk
-include flow/grade.mk
-include flow/compact.mk
-include flow/lp.mk
include tests/tests.mk
include tests/apb_reset/apb_reset.mk
include eco/eco.mk
include eco/bank.mk
include eco/lp.mk
include eco/lp_unit.mk
include tests/lockstep/lockstep.mk

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/ccu.toml
# --release for a release, --record to write the figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: cases unit model ci ci-function ci-model ci-layout ci-equiv ci-early ci-dft

# test cases from the reference model
cases:
	python3 model/make_cases.py
	python3 model/make_cases.py --draw-slots 32 --suffix _32 frames capacity
	python3 model/make_cases.py --draw-slots 48 --suffix _48 frames capacity

unit:
	$(MAKE) -C tests/unit/control
	$(MAKE) -C tests/unit/cache
	python3 tests/unit/datapath/run.py

# protocol models, outside continuous integration
model:
	bash model/murphi/run.sh

# continuous integration: function, also of the ECO level, rounding, layout through placement, equivalence,
# early sign-off, the lock, design and flow through placement of the speed grade and the compact derivative,
# and the function, unit tests, cycle-by-cycle comparison and flow through placement of the low-power version,
# and the bank choice's tests on its own tree and on release 1.1's
# The parts run three at a time, each with its own build folder, once the patched trees that several of them
# read are built. The output of each part is kept together.
CI_PARTS = ci-function ci-function-eco1 ci-model ci-layout ci-equiv ci-early ci-dft ci-grade ci-compact ci-lp bank-selftest apb-reset apb-reset-selftest

ci:
	$(MAKE) --no-print-directory -j 2 eco-tree bank-tree
	$(MAKE) --no-print-directory lp-tree
	$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_PARTS)

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci-function

ci-model:
	python3 model/check_rounding.py
	$(MAKE) -C tests/unit/control
	$(MAKE) -C tests/unit/cache

ci-layout: layout-check

ci-equiv: layout-place
	$(MAKE) equiv NETLIST=$(LAYOUT_DIR)/ccu_placed.v

ci-early: layout-place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/ccu_placed.def --out $(BUILD_DIR)/signoff/ci-early

ci-dft: layout-place
	$(MAKE) x-reset
	$(MAKE) scan-shift NETLIST=$(LAYOUT_DIR)/ccu_placed.v

# hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC
HANDOFF_DIR = $(BUILD_DIR)/handoff

.PHONY: handoff signoff

.PHONY: handoff-only

handoff: views
	$(MAKE) --no-print-directory handoff-only

# the copies alone, from the views in BACKEND_DIR
handoff-only:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdc
	cp $(BACKEND_DIR)/ccu_final.gds $(BACKEND_DIR)/ccu_final.v $(HANDOFF_DIR)/
	cp $(BACKEND_DIR)/views/ccu.lef $(BACKEND_DIR)/views/ccu_ss.lib $(BACKEND_DIR)/views/ccu_ff.lib $(HANDOFF_DIR)/
	cp $(BACKEND_DIR)/views/ccu_shift_ss.lib $(BACKEND_DIR)/views/ccu_shift_ff.lib $(HANDOFF_DIR)/
	cp $(BACKEND_DIR)/views/ccu_ss.spef $(BACKEND_DIR)/views/ccu_ff.spef $(HANDOFF_DIR)/
	cp $(BACKEND_DIR)/views/ccu_func_ss.sdc $(BACKEND_DIR)/views/ccu_func_ff.sdc $(HANDOFF_DIR)/sdc/
	cp $(BACKEND_DIR)/views/ccu_shift_ss.sdc $(BACKEND_DIR)/views/ccu_shift_ff.sdc $(HANDOFF_DIR)/sdc/
	ls -l $(HANDOFF_DIR)

# the hand-off views read back as a black box, against the last whole sign-off run, the functional
# models against its functional mode and the shift models against its shift mode
VIEWS_CHECK_DIR = $(BUILD_DIR)/views-check
VIEWS_SIGNOFF_DIR = $(BUILD_DIR)/signoff/ccu
views_check_run = python3 scripts/check_views.py --signoff $(VIEWS_SIGNOFF_DIR) \
	--layout $(BACKEND_DIR)/ccu_final.def --targets $(BACKEND_DIR)/views --run "$(PNR_RUN)"

.PHONY: views-check views-check-selftest

views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	$(views_check_run) --handoff $(HANDOFF_DIR) --out $(VIEWS_CHECK_DIR) --sdc $(SDC_FUNC) \
	  >$(VIEWS_CHECK_DIR)/views_check.txt 2>&1; \
	  func=$$?; cat $(VIEWS_CHECK_DIR)/views_check.txt; \
	  $(views_check_run) --handoff $(HANDOFF_DIR) --out $(VIEWS_CHECK_DIR) --sdc $(SDC_SHIFT) --mode shift \
	  >$(VIEWS_CHECK_DIR)/views_check_shift.txt 2>&1; \
	  shift=$$?; cat $(VIEWS_CHECK_DIR)/views_check_shift.txt; \
	  test $$func -eq 0 && test $$shift -eq 0

# The shift check is seen to fail on two edited copies of the hand-off views: one with the setup arcs
# of scan_in[0] in the SS model moved 6 ps, one with the reset arcs of the SS model taken back from
# the router's uncalibrated model.
VIEWS_SELFTEST_DIR = $(BUILD_DIR)/views-selftest

views-check-selftest:
	rm -rf $(VIEWS_SELFTEST_DIR)
	for copy in moved reset; do \
	  mkdir -p $(VIEWS_SELFTEST_DIR)/$$copy && cp -r $(HANDOFF_DIR)/. $(VIEWS_SELFTEST_DIR)/$$copy/handoff/ || exit 1; \
	done
	python3 tests/views/edit_model.py move $(VIEWS_SELFTEST_DIR)/moved/handoff/ccu_shift_ss.lib 'scan_in[0]' setup 6
	python3 tests/views/edit_model.py uncalibrate $(VIEWS_SELFTEST_DIR)/reset/handoff/ccu_shift_ss.lib rst_n \
	  $(BACKEND_DIR)/views/ccu_shift_ss_raw.lib
	! $(views_check_run) --handoff $(VIEWS_SELFTEST_DIR)/moved/handoff --out $(VIEWS_SELFTEST_DIR)/moved \
	  --sdc $(SDC_SHIFT) --mode shift >$(VIEWS_SELFTEST_DIR)/moved.txt 2>&1
	grep '^FAIL ss setup: 1 port slacks differ .* worst scan_in\[0\]' $(VIEWS_SELFTEST_DIR)/moved.txt
	! $(views_check_run) --handoff $(VIEWS_SELFTEST_DIR)/reset/handoff --out $(VIEWS_SELFTEST_DIR)/reset \
	  --sdc $(SDC_SHIFT) --mode shift >$(VIEWS_SELFTEST_DIR)/reset.txt 2>&1
	grep '^FAIL ss .*rst_n' $(VIEWS_SELFTEST_DIR)/reset.txt

# the whole sign-off of every level: release 1.0's layout, the change of release 1.1 on it, the speed
# grade of release 1.2, the compact derivative of release 1.3 and the low-power version of release 1.4
# The levels are built and checked side by side, three makes of four threads each, since release 1.1
# starts from release 1.0's database, and the low-power version follows the compact derivative. The sign-off runs follow one at a time, each of which needs
# most of the memory.
.PHONY: levels-ccu signoff-ccu signoff-run-ccu side-ccu side-1150 side-compact

signoff:
	$(MAKE) --no-print-directory -j 2 eco-tree bank-tree
	$(MAKE) --no-print-directory lp-tree
	$(MAKE) --no-print-directory -j 3 side-ccu side-1150 side-compact
	$(MAKE) --no-print-directory signoff-run-ccu
	$(MAKE) --no-print-directory signoff-run-eco1
	$(MAKE) --no-print-directory signoff-run-1150
	$(MAKE) --no-print-directory signoff-run-compact
	$(MAKE) --no-print-directory signoff-run-lp

side-ccu:
	$(MAKE) --no-print-directory -j 1 levels-ccu levels-eco1

side-1150:
	$(MAKE) --no-print-directory -j 1 levels-1150

side-compact:
	$(MAKE) --no-print-directory -j 1 levels-compact levels-lp

# the routed layout, its views and the project's own checks
levels-ccu: handoff
	$(MAKE) scan-enable
	$(MAKE) clock-report
	$(MAKE) measure
	$(MAKE) x-reset
	$(MAKE) x-reset NETLIST=$(BACKEND_DIR)/ccu_final.v
	$(MAKE) scan-shift NETLIST=$(BACKEND_DIR)/ccu_final.v

signoff-run-ccu:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/ccu

signoff-ccu: levels-ccu
	$(MAKE) --no-print-directory signoff-run-ccu

# the hand-off views and routed layouts of releases 1.0 to 1.4, the shift views of release 1.4.1 and the four
# layouts of release 1.5, against their record
RELEASED_RECORD = runs/released_views.sha256
RELEASED_SELFTEST_DIR = $(BUILD_DIR)/released-selftest

.PHONY: released-check released-check-selftest

released-check:
	python3 scripts/view_checksums.py --check $(RELEASED_RECORD)

# seen to pass on copies whose GDS and SPEF dates differ, and to fail on a copy with one LEF line more
released-check-selftest:
	rm -rf $(RELEASED_SELFTEST_DIR)
	mkdir -p $(RELEASED_SELFTEST_DIR)/dated $(RELEASED_SELFTEST_DIR)/edited
	for copy in dated edited; do \
	  sed -n 's/^[0-9a-f]*  //p' $(RELEASED_RECORD) | while read -r file; do \
	    mkdir -p $(RELEASED_SELFTEST_DIR)/$$copy/$$(dirname $$file) && cp $$file $(RELEASED_SELFTEST_DIR)/$$copy/$$file || exit 1; \
	  done || exit 1; \
	done
	python3 tests/views/redate.py $(RELEASED_SELFTEST_DIR)/dated/$(BUILD_DIR)/handoff/ccu_final.gds \
	  $(RELEASED_SELFTEST_DIR)/dated/$(BUILD_DIR)/handoff/ccu_ss.spef
	! cmp -s $(BUILD_DIR)/handoff/ccu_final.gds $(RELEASED_SELFTEST_DIR)/dated/$(BUILD_DIR)/handoff/ccu_final.gds
	python3 scripts/view_checksums.py --check $(RELEASED_RECORD) --root $(RELEASED_SELFTEST_DIR)/dated
	echo "PROPERTY generated 1 ;" >>$(RELEASED_SELFTEST_DIR)/edited/$(BUILD_DIR)/eco1/handoff/ccu.lef
	! python3 scripts/view_checksums.py --check $(RELEASED_RECORD) --root $(RELEASED_SELFTEST_DIR)/edited \
	  >$(RELEASED_SELFTEST_DIR)/edited.txt
	grep '^FAIL views: .*eco1/handoff/ccu.lef' $(RELEASED_SELFTEST_DIR)/edited.txt
