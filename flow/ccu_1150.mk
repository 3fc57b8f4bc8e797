# Release 1.2, the 1.15 GHz speed grade of release 1.1. Every stage of the
# grade sums this file, so an edit here builds the grade again from
# synthesis on, while the stages of releases 1.0 and 1.1 stay as they are.
BUILD_DIR = build/ccu_1150

# core clock of the functional constraints, in ps
CLOCK_PERIOD_PS = 870
SDC_FUNC = constraints/ccu_1150_func.sdc
SDC_SHIFT = constraints/ccu_1150_shift.sdc
SDC_COMMON = constraints/ccu_common.sdc constraints/ccu_shift.sdc

# Synthesis maps to LVT alone, so that SLVT goes only where the placed
# timing asks for it.
SYNTH_PERIOD_PS = 870
SYNTH_VTS = LVT
