LEVELS += tilelp

# release 2.3: 2.2's tile built again for power, from 2.3's copy of the sources
tilelp_TOP := mec_tile
tilelp_NAME := mec_tile_lp
tilelp_RTL = $(addprefix $(LP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mec_tile.json"))["files"]))'))
tilelp_RTL_STAMP = $(LP_SRC)/rtl.sha256
tilelp_SDC := constraints/mec_tile_1200.sdc
tilelp_SYNTH_VT := $(tile1200_SYNTH_VT)
tilelp_LAYOUT_VT := LVT SLVT RVT
tilelp_UTILIZATION := $(tile_UTILIZATION)
tilelp_MARGIN := $(tile_MARGIN)
tilelp_DONT_USE = $(tile1200_DONT_USE)
tilelp_VIEW_STEP := 6_final

# scripts read by each step of the flow
tilelp_RESTART_2_1_floorplan = flow/mec_tile_lp/config.mk $(tilesp_RESTART_2_1_floorplan)
tilelp_RESTART_2_3_floorplan_tapcell = $(tile_RESTART_2_3_floorplan_tapcell)
tilelp_RESTART_2_4_floorplan_pdn = $(tile_RESTART_2_4_floorplan_pdn)
tilelp_RESTART_3_3_place_gp = $(tilesp_RESTART_3_3_place_gp)
tilelp_RESTART_3_5_place_dp = $(tile_RESTART_3_5_place_dp)
tilelp_RESTART_4_1_cts = flow/mec_tile_lp/post_cts.tcl flow/common/power_recovery.tcl $(tile_RESTART_4_1_cts)

tilelp_UNITS := $(tile_UNITS)

$(call flow_results,tilelp)/6_final.odb:
	$(MAKE) --no-print-directory tilelp-final
