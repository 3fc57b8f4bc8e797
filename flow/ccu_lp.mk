# Release 1.4, the low-power version of release 1.1. Every stage of the
# level sums this file, so an edit here builds it again from synthesis on,
# while the stages of the other levels stay as they are.
BUILD_DIR = build/ccu_lp

# core clock of the functional constraints, in ps, and the constraint files of ccu
CLOCK_PERIOD_PS = 943
SDC_FUNC = constraints/ccu_func.sdc
SDC_SHIFT = constraints/ccu_shift.sdc
SDC_COMMON = constraints/ccu_common.sdc

# Synthesis maps to LVT alone, so that SLVT goes only where the placed
# timing asks for it.
SYNTH_PERIOD_PS = 943
SYNTH_VTS = LVT

# hold repair of the ECO stage on the routed database
export ECO_HOLD_MARGIN = 10
