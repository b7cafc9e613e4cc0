# Channel partition, speed grade 2
#
# The partition's RTL, floorplan and settings are those of grade 1. Only the
# clocks and the budgets that follow from them change.

include flow/mogote_chan/config.mk

SDC_FUNC  = constraints/mogote_chan_grade2.func.sdc
SDC_SHIFT = constraints/mogote_chan_grade2.shift.sdc

# Repair
# The placement at the grade's period leaves about twice as many chain paths
# (QN to SI) within the 3 ps hold margin as grade 1's did, 1,479 against 734
# at FF after the tree. With grade 1's margin, hold repair spent 8.2% of the
# cell area, over the 8% limit. A margin of 1 ps pads only the closest, and
# the ECO stage repairs what routing tips over on extracted parasitics.
HOLD_MARGIN = 1

# Own checks, by the partition's limits but for the grade's Gray pointer bus skew
CHECK_RULES = mogote_chan
