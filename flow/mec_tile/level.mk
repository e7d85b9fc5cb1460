LEVELS += tile

tile_TOP := mec_tile
tile_DESIGN := designs/mec_tile.json
tile_SYNTH_VT := LVT
tile_LAYOUT_VT := LVT SLVT
tile_UTILIZATION := 0.58
tile_MARGIN := 1.08
tile_DONT_USE = $(ASAP7_DONT_USE)
tile_VIEW_STEP := 6_final

# scripts read by each step of the flow
tile_RESTART_2_1_floorplan := flow/mec_tile/config.mk flow/common/cells.mk flow/common/pins.tcl flow/mec_tile/floorplan.tcl flow/common/scan_swap.tcl
tile_RESTART_2_3_floorplan_tapcell := flow/common/tapcell.tcl
tile_RESTART_2_4_floorplan_pdn := flow/common/pdn.tcl
tile_RESTART_3_3_place_gp := flow/common/global_place_post.tcl flow/common/scan_stitch.tcl flow/common/flow_checks.tcl
tile_RESTART_3_5_place_dp := flow/common/detail_place_post.tcl
tile_RESTART_4_1_cts := flow/common/cts.tcl flow/common/post_cts.tcl

# register groups by pipeline stage, for timing reports
tile_UNITS := sample_q taps correction.lane*.tier correction.lane*.total_q correction.corrected out_data coefficients estimator

# the views for the top come from the routed tile
$(call flow_results,tile)/6_final.odb:
	$(MAKE) --no-print-directory tile-final
