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

# The tree is built to 45 ps of slew. Built to the 50 ps limit, the weak
# gate of the intake's output register drove three tree buffers up to 52 ps
# at SS on the routed layout.
export LEVEL_CLOCK_SLEW_TARGET = 45

# The ECO stage repairs hold on the routed database to 9 ps, the figure that
# make lp-hold-margin derived on this level's first layout: the flow's
# extraction read hold at FF up to 3.8 ps better than sign-off on the same
# pins (an in-flight SRAM data input), and the tree and route stages aim for
# 5 ps.
export ECO_HOLD_MARGIN = 9
