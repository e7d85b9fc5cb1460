LEVELS += top1200

# release 2.0: release 1.1's top at 1.2 GHz, from the grade's copy of the
# sources, with the grade's tile as its block
top1200_TOP := mec_top
top1200_NAME := mec_top_1200
top1200_RTL = $(addprefix $(GRADE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
top1200_RTL_STAMP = $(GRADE_SRC)/rtl.sha256
top1200_SDC := constraints/mec_top_1200.sdc
top1200_SYNTH_VT := LVT SLVT
top1200_LAYOUT_VT := LVT SLVT
# registers stay on LVT, since a faster clock-to-output takes hold margin
top1200_DONT_USE = $(ASAP7_DONT_USE) DFF*_ASAP7_75t_SL

GRADE_TILE_VIEWS := $(abspath build/mec_tile_1200/views)
top1200_BLACKBOXES := mec_tile
top1200_MACRO_LIBS = $(GRADE_TILE_VIEWS)/mec_tile_slow.lib $(LIB_DIR)/fakeregfile_64x64.lib
top1200_MACRO_LEFS = $(GRADE_TILE_VIEWS)/mec_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(GRADE_TILE_VIEWS)/mec_tile.lef $(GRADE_TILE_VIEWS)/mec_tile_slow.lib $(GRADE_TILE_VIEWS)/mec_tile_fast.lib &:
	$(MAKE) --no-print-directory tile1200-views

# scripts read by each step of the flow
top1200_RESTART_2_1_floorplan := flow/mec_top_1200/config.mk $(top_RESTART_2_1_floorplan)
top1200_RESTART_2_2_floorplan_macro := $(top_RESTART_2_2_floorplan_macro)
top1200_RESTART_2_3_floorplan_tapcell := $(top_RESTART_2_3_floorplan_tapcell)
top1200_RESTART_2_4_floorplan_pdn := flow/mec_top/bands.tcl flow/mec_top_1200/pdn.tcl
top1200_RESTART_3_3_place_gp := $(top_RESTART_3_3_place_gp)
top1200_RESTART_3_5_place_dp := $(top_RESTART_3_5_place_dp)
top1200_RESTART_4_1_cts := flow/mec_top_1200/post_cts.tcl $(top_RESTART_4_1_cts)
top1200_RESTART_5_1_grt := $(top_RESTART_5_1_grt)
