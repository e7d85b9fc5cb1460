LEVELS += topsp

# release 2.1: the grade's top with islands of spare cells in its base
# layers, and the tile of 2.1 as its block
topsp_TOP := mec_top
topsp_NAME := mec_top_spares
topsp_RTL = $(top1200_RTL)
topsp_RTL_STAMP = $(GRADE_SRC)/rtl.sha256
topsp_SDC := constraints/mec_top_1200.sdc
topsp_SYNTH_VT := $(top1200_SYNTH_VT)
topsp_LAYOUT_VT := $(top1200_LAYOUT_VT)
topsp_DONT_USE = $(top1200_DONT_USE)

SPARES_TILE_VIEWS := $(abspath build/mec_tile_spares/views)
topsp_BLACKBOXES := mec_tile
topsp_MACRO_LIBS = $(SPARES_TILE_VIEWS)/mec_tile_slow.lib $(LIB_DIR)/fakeregfile_64x64.lib
topsp_MACRO_LEFS = $(SPARES_TILE_VIEWS)/mec_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(SPARES_TILE_VIEWS)/mec_tile.lef $(SPARES_TILE_VIEWS)/mec_tile_slow.lib $(SPARES_TILE_VIEWS)/mec_tile_fast.lib &:
	$(MAKE) --no-print-directory tilesp-views

# scripts read by each step of the flow
topsp_RESTART_2_1_floorplan := flow/mec_top_spares/config.mk $(top1200_RESTART_2_1_floorplan)
topsp_RESTART_2_2_floorplan_macro := $(top1200_RESTART_2_2_floorplan_macro)
topsp_RESTART_2_3_floorplan_tapcell := $(top1200_RESTART_2_3_floorplan_tapcell)
topsp_RESTART_2_4_floorplan_pdn := $(top1200_RESTART_2_4_floorplan_pdn)
topsp_RESTART_3_3_place_gp := flow/common/global_place_spares.tcl flow/common/spares.tcl $(top1200_RESTART_3_3_place_gp)
topsp_RESTART_3_5_place_dp := $(top1200_RESTART_3_5_place_dp)
topsp_RESTART_4_1_cts := $(top1200_RESTART_4_1_cts)
topsp_RESTART_5_1_grt := $(top1200_RESTART_5_1_grt)
