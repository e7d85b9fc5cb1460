# release 2.0: the top's flow at 1.2 GHz, with 1.0's floorplan, pins, bands
# and clock scripts, the grade's tile, and more M8 in the grid
include $(dir $(lastword $(MAKEFILE_LIST)))../mec_top/config.mk

export SDC_FILE = $(PROJECT)/constraints/mec_top_1200.sdc
export CONSTRAINTS = $(SDC_FILE)

# registers stay on LVT, since a faster clock-to-output takes hold margin
override export DONT_USE_CELLS = $(ASAP7_DONT_USE) DFF*_ASAP7_75t_SL

TILE_VIEWS := $(PROJECT)/build/mec_tile_1200/views
export ADDITIONAL_GDS = $(PROJECT)/build/mec_tile_1200/final/mec_tile.gds

export PDN_TCL = $(PROJECT)/flow/mec_top_1200/pdn.tcl
export POST_CTS_TCL = $(PROJECT)/flow/mec_top_1200/post_cts.tcl
