LEVELS += top

top_TOP := mec_top
top_DESIGN := design.json
top_SYNTH_VT := LVT
top_LAYOUT_VT := LVT SLVT
top_DONT_USE = $(ASAP7_DONT_USE)

# the tile is a black box here, timed and placed by the views of its own flow
TILE_VIEWS ?= $(abspath build/mec_tile/views)
export TILE_VIEWS
top_BLACKBOXES := mec_tile
top_MACRO_LIBS = $(TILE_VIEWS)/mec_tile_slow.lib $(LIB_DIR)/fakeregfile_64x64.lib
top_MACRO_LEFS = $(TILE_VIEWS)/mec_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(TILE_VIEWS)/mec_tile.lef $(TILE_VIEWS)/mec_tile_slow.lib $(TILE_VIEWS)/mec_tile_fast.lib &:
	$(MAKE) --no-print-directory tile-views

# scripts read by each step of the flow
top_RESTART_2_1_floorplan := flow/mec_top/config.mk flow/common/cells.mk flow/common/scan_swap.tcl
top_RESTART_2_2_floorplan_macro := flow/mec_top/macros.tcl flow/mec_top/pins.tcl
top_RESTART_2_3_floorplan_tapcell := flow/common/tapcell.tcl
top_RESTART_2_4_floorplan_pdn := flow/mec_top/bands.tcl flow/mec_top/pdn.tcl
top_RESTART_3_3_place_gp := flow/common/global_place_post.tcl flow/common/scan_stitch.tcl flow/common/flow_checks.tcl
top_RESTART_3_5_place_dp := flow/common/detail_place_post.tcl
top_RESTART_4_1_cts := flow/common/cts.tcl flow/common/post_cts.tcl

# the top's own floorplan rules, on the placed design
.PHONY: top-floorplan-check
top-floorplan-check: top-place
	python3 tests/check_top_floorplan.py --def $(top_RESULTS)/3_place.def --config flow/mec_top/config.mk \
	  $(foreach lef,$(call layout_lefs,$(top_LAYOUT_VT)) $(top_MACRO_LEFS),--lef $(lef))
