# release 2.3: 2.1's tile flow built again for power on the workload
include $(dir $(lastword $(MAKEFILE_LIST)))../mec_tile_spares/config.mk

# libraries
# RVT joins for the power recovery after the tree, which moves cells with
# setup slack over the floor to it
export ASAP7_USE_VT = LVT SLVT RVT

# placement
export SPARE_GRID = core 3 11

# clock tree
export POST_CTS_TCL = $(PROJECT)/flow/mec_tile_lp/post_cts.tcl

# setup floor
# A metal fix at the tile costs about 44 ps at SS (a spare NAND2x1 with
# 20 um of wire, runs/power_2_3.rst), so the floor is the least allowed,
# 50 ps. Repair aims at it, and the power recovery moves no cell whose paths
# would fall under it, with a guard for the wiring that placement does not
# yet see.
export SETUP_SLACK_MARGIN = 50
export POWER_FLOOR = 50
export POWER_GUARD = 15
