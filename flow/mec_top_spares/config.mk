# release 2.1: the grade's top flow with the tile of 2.1, and the spare
# islands created after global placement and scan stitching
include $(dir $(lastword $(MAKEFILE_LIST)))../mec_top_1200/config.mk

TILE_VIEWS := $(PROJECT)/build/mec_tile_spares/views
export ADDITIONAL_GDS = $(PROJECT)/build/mec_tile_spares/final/mec_tile.gds

# placement
# Islands stand on a 4 x 5 grid over the control block and one a tile in
# each strip, none over a tile or in a channel, and 2 um clear of every
# block, as the macro halo.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/global_place_spares.tcl
export SPARE_PREFIX = spare_
export SPARE_GRID = control 4 5 south 8 1 north 8 1
export SPARE_HALO = 2
