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

# After detailed routing the flow's extraction left 0.4 ps of hold at FF on
# scan_in[0] and 2.4 to 5.9 ps on descriptor inputs, below the 5 ps that the
# tree and route stages aim for, and sign-off's extraction read those inputs
# about 2 ps worse still. The ECO stage on the routed database therefore
# repairs hold to 5 + 2 ps.
export ECO_HOLD_MARGIN = 7
