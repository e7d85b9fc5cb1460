LEVELS += tilesp

# release 2.1: the grade's tile with islands of spare cells in its base layers
tilesp_TOP := mec_tile
tilesp_NAME := mec_tile_spares
tilesp_RTL = $(tile1200_RTL)
tilesp_RTL_STAMP = $(GRADE_SRC)/rtl.sha256
tilesp_SDC := constraints/mec_tile_1200.sdc
tilesp_SYNTH_VT := $(tile1200_SYNTH_VT)
tilesp_LAYOUT_VT := $(tile1200_LAYOUT_VT)
tilesp_UTILIZATION := $(tile_UTILIZATION)
tilesp_MARGIN := $(tile_MARGIN)
tilesp_DONT_USE = $(tile1200_DONT_USE)
tilesp_VIEW_STEP := 6_final

# scripts read by each step of the flow
tilesp_RESTART_2_1_floorplan := flow/mec_tile_spares/config.mk $(tile1200_RESTART_2_1_floorplan)
tilesp_RESTART_2_3_floorplan_tapcell := $(tile_RESTART_2_3_floorplan_tapcell)
tilesp_RESTART_2_4_floorplan_pdn := $(tile_RESTART_2_4_floorplan_pdn)
tilesp_RESTART_3_3_place_gp := flow/common/global_place_spares.tcl flow/common/spares.tcl $(tile_RESTART_3_3_place_gp)
tilesp_RESTART_3_5_place_dp := $(tile_RESTART_3_5_place_dp)
tilesp_RESTART_4_1_cts := $(tile_RESTART_4_1_cts)

tilesp_UNITS := $(tile_UNITS)

$(call flow_results,tilesp)/6_final.odb:
	$(MAKE) --no-print-directory tilesp-final
