LEVELS += tile1200

# release 2.0: the tile at 1.2 GHz, from the grade's copy of the sources
tile1200_TOP := mec_tile
tile1200_NAME := mec_tile_1200
tile1200_RTL = $(addprefix $(GRADE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mec_tile.json"))["files"]))'))
tile1200_RTL_STAMP = $(GRADE_SRC)/rtl.sha256
tile1200_SDC := constraints/mec_tile_1200.sdc
tile1200_SYNTH_VT := LVT SLVT
tile1200_LAYOUT_VT := LVT SLVT
tile1200_UTILIZATION := $(tile_UTILIZATION)
tile1200_MARGIN := $(tile_MARGIN)
# registers stay on LVT, since a faster clock-to-output takes hold margin
tile1200_DONT_USE = $(ASAP7_DONT_USE) DFF*_ASAP7_75t_SL
tile1200_VIEW_STEP := 6_final

# scripts read by each step of the flow
tile1200_RESTART_2_1_floorplan := flow/mec_tile_1200/config.mk $(tile_RESTART_2_1_floorplan)
tile1200_RESTART_2_3_floorplan_tapcell := $(tile_RESTART_2_3_floorplan_tapcell)
tile1200_RESTART_2_4_floorplan_pdn := $(tile_RESTART_2_4_floorplan_pdn)
tile1200_RESTART_3_3_place_gp := $(tile_RESTART_3_3_place_gp)
tile1200_RESTART_3_5_place_dp := $(tile_RESTART_3_5_place_dp)
tile1200_RESTART_4_1_cts := $(tile_RESTART_4_1_cts)

tile1200_UNITS := $(tile_UNITS)

$(call flow_results,tile1200)/6_final.odb:
	$(MAKE) --no-print-directory tile1200-final
