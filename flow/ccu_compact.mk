# Release 1.3, the compact derivative of release 1.1 on 85% of the box. Every
# stage of the derivative sums this file, so an edit here builds it again
# from synthesis on, while the stages of the other levels stay as they are.
BUILD_DIR = build/ccu_compact

# core clock of the functional constraints, in ps, and the constraint files of ccu
CLOCK_PERIOD_PS = 943
SDC_FUNC = constraints/ccu_func.sdc
SDC_SHIFT = constraints/ccu_shift.sdc
SDC_COMMON = constraints/ccu_common.sdc

# Synthesis maps to LVT alone, so that SLVT goes only where the placed
# timing asks for it.
SYNTH_PERIOD_PS = 943
SYNTH_VTS = LVT

# The box is the cluster's, 169.56 x 225.72 um (38,273 um2), with W on four
# sites and H on four rows, H rounded down. At the cell area of the RTL freeze
# it starts at 62.9 % over the L, not 53 %.
export LEVEL_DIE_WIDTH = 169.56
export LEVEL_DIE_HEIGHT = 225.72
export LEVEL_TARGET_UTILIZATION = 0.63
export LEVEL_REGION_DENSITY_LIMIT = 0.70

# The west in-flight SRAM stands flush with the west core edge, so that the
# channel of the pair holds rows.
export LEVEL_INFLIGHT_WEST_FLUSH = 1

# The west pins below the descriptors keep release 1.1's place against the
# notch pins, so that sign-off finds release 1.1's pin order on the west side.
export LEVEL_WEST_PIN_ANCHOR = notch

# placement density over the row area
export LEVEL_PLACE_DENSITY = 0.72

# The ECO stage repairs hold on the routed database to 10 ps, the figure that
# make compact-hold-margin derived on the first layout: the flow's extraction
# read hold at FF up to 4.2 ps better than sign-off on the same pins, and the
# tree and route stages aim for 5 ps. On the final layout the script derives
# 14 ps (8.4 ps on the tile fill and descriptor inputs), but the hold buffers
# that 14 ps adds at the descriptor inputs take the northwest quadrant over
# the layout check's 70%, so 10 ps stays, with +4.4 ps of hold in sign-off.
export ECO_HOLD_MARGIN = 10
