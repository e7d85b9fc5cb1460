LEVELS += toplp

# release 2.3: 2.2's top built again for power, from 2.3's copy of the
# sources, with 2.3's tile as its block
toplp_TOP := mec_top
toplp_NAME := mec_top_lp
toplp_RTL = $(addprefix $(LP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
toplp_RTL_STAMP = $(LP_SRC)/rtl.sha256
toplp_SDC := constraints/mec_top_1200.sdc
toplp_SYNTH_VT := $(top1200_SYNTH_VT)
# the tile's RVT cells join the top's own Vt set wherever a check reads the
# tile's netlist with the top's
toplp_LAYOUT_VT := LVT SLVT RVT
toplp_DONT_USE = $(top1200_DONT_USE)

LP_TILE_VIEWS := $(abspath build/mec_tile_lp/views)
toplp_BLACKBOXES := mec_tile
toplp_MACRO_LIBS = $(LP_TILE_VIEWS)/mec_tile_slow.lib $(LIB_DIR)/fakeregfile_64x64.lib
toplp_MACRO_LEFS = $(LP_TILE_VIEWS)/mec_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(LP_TILE_VIEWS)/mec_tile.lef $(LP_TILE_VIEWS)/mec_tile_slow.lib $(LP_TILE_VIEWS)/mec_tile_fast.lib &:
	$(MAKE) --no-print-directory tilelp-views

# scripts read by each step of the flow
toplp_RESTART_2_1_floorplan = flow/mec_top_lp/config.mk $(topsp_RESTART_2_1_floorplan)
toplp_RESTART_2_2_floorplan_macro = $(topsp_RESTART_2_2_floorplan_macro)
toplp_RESTART_2_3_floorplan_tapcell = $(topsp_RESTART_2_3_floorplan_tapcell)
toplp_RESTART_2_4_floorplan_pdn = $(topsp_RESTART_2_4_floorplan_pdn)
toplp_RESTART_3_3_place_gp = flow/mec_top_lp/global_place.tcl flow/mec_top_lp/scan_ends.tcl $(topsp_RESTART_3_3_place_gp)
toplp_RESTART_3_5_place_dp = $(topsp_RESTART_3_5_place_dp)
toplp_RESTART_4_1_cts = flow/mec_top_lp/cts.tcl flow/mec_top_lp/post_cts.tcl flow/mec_top_lp/scan_ends.tcl $(topsp_RESTART_4_1_cts)
toplp_RESTART_5_1_grt = tools/lp_repair.tcl $(topsp_RESTART_5_1_grt)

$(call flow_results,toplp)/6_final.odb:
	$(MAKE) --no-print-directory toplp-final
