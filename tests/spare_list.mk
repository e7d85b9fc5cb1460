# the spare cells of release 2.1 for the integration notes, from the finished
# layouts of both levels
SPARE_TILE_DEF = $(tilesp_BUILD)/final/$(tilesp_TOP).def
SPARE_TOP_DEF = $(topsp_BUILD)/final/$(topsp_TOP).def
SPARE_CELL_LEFS = $(filter-out %tech_1x_201209.lef,$(call layout_lefs,$(tilesp_LAYOUT_VT)))

.PHONY: spare-list spare-pictures
spare-list:
	$(call check_exists,$(SPARE_TILE_DEF) $(SPARE_TOP_DEF))
	python3 tests/spare_list.py --tile-def $(SPARE_TILE_DEF) --tile-config flow/$(tilesp_NAME)/config.mk \
	  --top-def $(SPARE_TOP_DEF) --top-config flow/$(topsp_NAME)/config.mk \
	  --lef $(SPARE_CELL_LEFS) --output doc/spare_cells.rst

# the routed tile, and the top's control block west of the tile row, with
# the islands marked
spare-pictures:
	$(call check_exists,$(SPARE_TILE_DEF) $(SPARE_TOP_DEF) $(topsp_MACRO_LEFS))
	$(PYTHON_EXE) tests/spare_picture.py --def $(SPARE_TILE_DEF) --config flow/$(tilesp_NAME)/config.mk \
	  --lef $(call layout_lefs,$(tilesp_LAYOUT_VT)) --height 500 --output runs/mec_tile_spares_layout.png
	$(PYTHON_EXE) tests/spare_picture.py --def $(SPARE_TOP_DEF) --config flow/$(topsp_NAME)/config.mk \
	  --lef $(call layout_lefs,$(topsp_LAYOUT_VT)) $(topsp_MACRO_LEFS) --area 0 0 80 112.86 --height 500 \
	  --output runs/mec_top_spares_control.png
