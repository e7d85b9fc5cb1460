# release 2.1: the grade's tile flow, with the spare islands created after
# global placement and scan stitching
include $(dir $(lastword $(MAKEFILE_LIST)))../mec_tile_1200/config.mk

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/global_place_spares.tcl
export SPARE_PREFIX = spare_
export SPARE_GRID = core 2 6
export SPARE_HALO = 2
