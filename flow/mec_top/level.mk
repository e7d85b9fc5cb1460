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
top_RESTART_4_1_cts := flow/common/cts.tcl flow/common/post_cts.tcl flow/mec_top/cts.tcl flow/mec_top/post_cts.tcl flow/mec_top/scan_order.tcl tools/hold_repair.tcl
top_RESTART_5_1_grt := tools/hold_repair.tcl

# the top's own floorplan rules, on the placed design
.PHONY: top-floorplan-check
top-floorplan-check: top-place
	python3 tests/check_top_floorplan.py --def $(top_RESULTS)/3_place.def --config flow/mec_top/config.mk \
	  $(foreach lef,$(call layout_lefs,$(top_LAYOUT_VT)) $(top_MACRO_LEFS),--lef $(lef))

# the routed top for the README, about 1,000 pixels wide
.PHONY: top-layout-picture
top-layout-picture: build/mec_top/final/mec_top.def
	PICTURE_DEF=$< PICTURE=runs/mec_top_layout.png PICTURE_RESOLUTION=0.49 \
	  PICTURE_LEFS='$(call layout_lefs,$(top_LAYOUT_VT)) $(top_MACRO_LEFS)' \
	  $(open_script) flow/common/picture.tcl

# the same rules on the routed top; the finish step takes routing blockages,
# the M7 bands among them, out of the final DEF, so the router's own is read
.PHONY: top-route-check
top-route-check: top-route
	python3 tests/check_top_floorplan.py --def $(top_RESULTS)/5_route.def --config flow/mec_top/config.mk \
	  $(foreach lef,$(call layout_lefs,$(top_LAYOUT_VT)) $(top_MACRO_LEFS),--lef $(lef))

# hold ends of a saved step at FF by class, and the hold buffers of the
# finished top by the pin that their chain ends on
HOLD_STEP ?= 4_1_cts
HOLD_BELOW ?= 10

.PHONY: top-hold-paths top-hold-buffers
top-hold-paths: $(call flow_results,top)/$(HOLD_STEP).odb
	HOLD_LIBS='$(call fast_libs,$(top_LAYOUT_VT)) $(subst _slow.lib,_fast.lib,$(top_MACRO_LIBS))' \
	  HOLD_ODB=$< HOLD_SDC=$(top_SDC) HOLD_RC=$(PLATFORM_DIR)/setRC.tcl HOLD_BELOW=$(HOLD_BELOW) \
	  HOLD_OUT=$(top_BUILD)/hold_paths_$(HOLD_STEP).tsv $(layout_script) tests/hold_paths.tcl \
	  > $(top_BUILD)/hold_paths_$(HOLD_STEP).log 2>&1 || { tail -5 $(top_BUILD)/hold_paths_$(HOLD_STEP).log; exit 1; }
	grep -E '^(worst|ends)' $(top_BUILD)/hold_paths_$(HOLD_STEP).log
	python3 tests/hold_paths.py $(top_BUILD)/hold_paths_$(HOLD_STEP).tsv

top-hold-buffers: $(call flow_results,top)/6_final.odb
	HOLD_ODB=$< $(layout_script) tests/hold_buffers.tcl | sed -n '/^hold buffers/,$$p'
