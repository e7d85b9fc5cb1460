# release 2.3: 2.1's top flow built again for power, with 2.3's tile and
# each SRAM's clock behind its gate
include $(dir $(lastword $(MAKEFILE_LIST)))../mec_top_spares/config.mk

TILE_VIEWS := $(PROJECT)/build/mec_tile_lp/views
export ADDITIONAL_GDS = $(PROJECT)/build/mec_tile_lp/final/mec_tile.gds

# scan
# Each pattern stands in braces, so that its backslashes survive the stitch's
# list parsing, and matches a first stage's name in either form that a
# netlist gives it (chain[0] or chain\[0\], with any suffix of synthesis).
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/mec_top_lp/global_place.tcl
export SCAN_NO_END = {*_sync.chain\[0\]*} {*_sync.chain\\\[0\\\]*} u_reset_sync.first*

# clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/mec_top_lp/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/mec_top_lp/post_cts.tcl
# The SRAM clock gate and the buffer behind it take about 40 ps of 2.1's
# 110 ps lead at SS, so the gate's tap is taken that much higher up.
export SRAM_CLOCK_LEAD = 150

# setup floor
# A metal fix at the top costs about 60 ps at SS (a spare NAND2x1 with
# 35 um of wire, runs/power_2_3.rst), so the floor is 61 ps. Repair aims at
# 55 ps of the flow's own timing, which reads lower than sign-off's; the
# record holds every group over 61 ps by sign-off.
export SETUP_SLACK_MARGIN = 55
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/tools/lp_repair.tcl
# The first build met hold at FF by 0.01 ps in sign-off's extraction where
# the flow's own estimate had kept 5 ps, so hold repair aims at 10 ps.
export HOLD_SLACK_MARGIN = 10
