# flat timing of the block, with every tile copy linked to the tile's own
# routed netlist and parasitics, one session for each mode and corner
FLAT_BUILD := build/flat
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_SDC = $(top_SDC)

# sign-off's extraction of level $(1) at corner $(2) where it is newer than
# the level's final layout, else the flow's own
level_spef = $(or $(shell test build/signoff/$($(1)_TOP)/parasitics/$(2).spef -nt build/$($(1)_TOP)/final/$($(1)_TOP).def \
  && echo build/signoff/$($(1)_TOP)/parasitics/$(2).spef),$(call flow_results,$(1))/6_final.spef)

# the SRAM has a typical view only, which the constraints derate
corner_libs = $(call $(if $(filter FF,$(1)),fast_libs,slow_libs),$(sort $(tile_LAYOUT_VT) $(top_LAYOUT_VT))) \
  $(LIB_DIR)/fakeregfile_64x64.lib

flat_mode = $(firstword $(subst -, ,$*))
flat_corner = $(lastword $(subst -, ,$*))
flat_netlists = build/$(top_TOP)/final/$(top_TOP).v build/$(tile_TOP)/final/$(tile_TOP).v

.PHONY: flat-timing
flat-timing:
	@status=0; for session in $(FLAT_SESSIONS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$session || status=1; \
	done; exit $$status

flat-timing-%: FORCE
	$(call check_exists,$(flat_netlists) $(call level_spef,top,$(flat_corner)) $(call level_spef,tile,$(flat_corner)))
	mkdir -p $(FLAT_BUILD)/$*
	@echo "flat timing, $(flat_mode) at $(flat_corner): $(call level_spef,top,$(flat_corner)) $(call level_spef,tile,$(flat_corner))"
	@FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_LIBS='$(call corner_libs,$(flat_corner))' \
	  FLAT_TOP=$(top_TOP) FLAT_TOP_NETLIST=$(word 1,$(flat_netlists)) FLAT_TOP_SPEF=$(call level_spef,top,$(flat_corner)) \
	  FLAT_TILE=$(tile_TOP) FLAT_TILE_NETLIST=$(word 2,$(flat_netlists)) FLAT_TILE_SPEF=$(call level_spef,tile,$(flat_corner)) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_OUT=$(FLAT_BUILD)/$* \
	  $(layout_script) tests/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E '^(mean arrival|setup|hold|PASS|FAIL|Error)' $(FLAT_BUILD)/$*.log || tail -5 $(FLAT_BUILD)/$*.log; exit $$status

# hand-off views of the block for the chip: layout, abstract, netlist, and
# timing models, parasitics and constraints
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_NAME := $(HANDOFF)/$(top_TOP)
handoff_odb = $(call flow_results,top)/6_final.odb
handoff_corner = $(if $(filter fast,$(1)),FF,SS)

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_NAME),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc) \
  $(HANDOFF)/$(tile_TOP)_slow.spef $(HANDOFF)/$(tile_TOP)_fast.spef
	python3 tests/lef_bands.py check --lef $(HANDOFF_NAME).lef --def $(HANDOFF_WORK)/route.def

$(HANDOFF_NAME).gds: build/$(top_TOP)/final/$(top_TOP).gds
	mkdir -p $(dir $@)
	cp $< $@

# the tile's module goes in, so that the netlist stands alone
$(HANDOFF_NAME).v: $(flat_netlists)
	mkdir -p $(dir $@)
	cat $(word 2,$^) $(word 1,$^) > $@

# each level's parasitics, the tile's for every copy (read_spef -path u_tile0)
$(HANDOFF_NAME)_%.spef: FORCE
	mkdir -p $(dir $@)
	cmp -s $(call level_spef,top,$(call handoff_corner,$*)) $@ || cp $(call level_spef,top,$(call handoff_corner,$*)) $@

$(HANDOFF)/$(tile_TOP)_%.spef: FORCE
	mkdir -p $(dir $@)
	cmp -s $(call level_spef,tile,$(call handoff_corner,$*)) $@ || cp $(call level_spef,tile,$(call handoff_corner,$*)) $@

# a timing view counts the port drivers into its arcs, the clock's into
# every one, so the views are written without them
$(HANDOFF_WORK)/views.sdc: constraints/$(top_TOP).sdc
	mkdir -p $(dir $@)
	sed '/^ *set_driving_cell /d' $< > $@
	! cmp -s $< $@ && ! grep -q set_driving_cell $@

define handoff_view
	VIEW_LIBS='$(3)' VIEW_ODB=$(handoff_odb) VIEW_SPEF=$(call level_spef,top,$(call handoff_corner,$(2))) \
	  VIEW_SDC=$(HANDOFF_WORK)/views.sdc VIEW_RC=$(PLATFORM_DIR)/setRC.tcl \
	  VIEW_NAME=$(top_TOP)_$(2) VIEW_LIB=$(HANDOFF_NAME)_$(2).lib $(4) \
	  $(layout_script) flow/common/views.tcl > $(HANDOFF_WORK)/view_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/view_$(2).log; exit 1; }
endef

$(HANDOFF_NAME)_slow.lib $(HANDOFF_WORK)/$(top_TOP)_blocked.lef &: $(handoff_odb) $(HANDOFF_WORK)/views.sdc $(TILE_VIEWS)/mec_tile_slow.lib
	$(call handoff_view,top,slow,$(call slow_libs,$(top_LAYOUT_VT)) $(top_MACRO_LIBS),VIEW_LEF=$(HANDOFF_WORK)/$(top_TOP)_blocked.lef)

$(HANDOFF_NAME)_fast.lib: $(handoff_odb) $(HANDOFF_WORK)/views.sdc $(TILE_VIEWS)/mec_tile_fast.lib
	$(call handoff_view,top,fast,$(call fast_libs,$(top_LAYOUT_VT)) $(subst _slow.lib,_fast.lib,$(top_MACRO_LIBS)))

# The abstract blocks every layer that the top uses over the whole die, M7
# too, so the bands are cut out of it again. They are read from the
# router's database, since the finish step drops routing blockages.
$(HANDOFF_WORK)/route.def: $(call flow_results,top)/5_route.odb flow/common/export.tcl
	mkdir -p $(dir $@)
	EXPORT_ODB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(@:.def=.v) $(layout_script) flow/common/export.tcl \
	  > $(HANDOFF_WORK)/route.log 2>&1 || { tail -20 $(HANDOFF_WORK)/route.log; exit 1; }

$(HANDOFF_NAME).lef: $(HANDOFF_WORK)/$(top_TOP)_blocked.lef $(HANDOFF_WORK)/route.def
	python3 tests/lef_bands.py open --lef $< --def $(word 2,$^) --output $@

# the constraints of each mode as read on the routed top, clocks propagated
$(HANDOFF_NAME)_%.sdc: $(handoff_odb) constraints/$(top_TOP).sdc
	mkdir -p $(HANDOFF_WORK)
	SIGNOFF_MODE=$* VIEW_LIBS='$(call slow_libs,$(top_LAYOUT_VT)) $(top_MACRO_LIBS)' VIEW_ODB=$(handoff_odb) \
	  VIEW_SPEF=$(call level_spef,top,SS) VIEW_SDC=constraints/$(top_TOP).sdc VIEW_RC=$(PLATFORM_DIR)/setRC.tcl \
	  VIEW_CONSTRAINTS=$@ $(layout_script) flow/common/views.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
