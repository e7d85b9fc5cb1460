# release 2.0: the tile's flow at 1.2 GHz, with 1.0's floorplan, pins and grid
include $(dir $(lastword $(MAKEFILE_LIST)))../mec_tile/config.mk

export SDC_FILE = $(PROJECT)/constraints/mec_tile_1200.sdc
export CONSTRAINTS = $(SDC_FILE)

# registers stay on LVT, since a faster clock-to-output takes hold margin
override export DONT_USE_CELLS = $(ASAP7_DONT_USE) DFF*_ASAP7_75t_SL
