# COMPACT DERIVATIVE
# The level iqc_compact: the released design, its ports, pin edges and pin
# order, its constraints and its ten macros, in a 304-row outline of at most
# 15,000 um2 (specification, Compact derivative). Every released setting
# holds unless it is set again below; the released stages never read this
# file, so their settings and stamps stay as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# COMPACT FLOORPLAN
# The outline is a row count, never a utilization that the outline script
# rounds up: 304 rows give a die of 172.80 by 86.40 um (14,929.9 um2), and
# 305 rows would already be 15,023 um2.
export IQC_ROWS = 304

# COMPACT PLACEMENT
# The cells fill 65% of the area beside the macros and halos, so the
# released density of 0.62 would stop global placement (GPL-0302).
export PLACE_DENSITY = 0.70

# COMPACT CLOCK TREE
# The released margins, kept after this layout's own drift from the tree
# stage to routing was measured (specification, Compact derivative).
export HOLD_SLACK_MARGIN = 12
export IQC_TREE_SLEW_MARGIN = 20
export IQC_TREE_SETUP_MARGIN = 10

# COMPACT ROUTING

# COMPACT HOLD ECO
# Hold margin and setup guard in ps. The 5 ps cover the flow timer's largest
# optimism against sign-off at FF (3.3 ps).
export IQC_HOLD_ECO_MARGIN = 5
export IQC_HOLD_ECO_SETUP_GUARD = 50

# COMPACT TARGETS
# The starting utilization that the own checks judge the derivative by. The
# flow sizes the outline from IQC_ROWS and never reads this value.
export IQC_UTILIZATION = 0.65
