# flat timing of the block, with every tile copy linked to the tile's own
# routed netlist and parasitics, one session for each mode and corner
# Flat timing and the hand-off take the latest release, 2.3, unless the
# target of a release names its own levels and folders.
FLAT_BUILD := build/mec_lp/flat
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_SDC = $(toplp_SDC)
# spare flops, which no clock reaches by design
FLAT_SPARE_PREFIX := spare_

# the top level that flat timing and the hand-off take, with its own build,
# sign-off run and results
FLAT_LEVEL ?= toplp
# and the tile level whose routed netlist and parasitics every copy takes
FLAT_TILE ?= tilelp
level_final = $(or $($(1)_BUILD),build/$($(1)_TOP))/final/$($(1)_TOP)
level_results = $(or $($(1)_RESULTS_DIR),$(call flow_results,$(1)))

# sign-off's extraction of level $(1) at corner $(2) where it is newer than
# the level's final layout, else the flow's own
level_spef = $(or $(shell test build/signoff/$(or $($(1)_SIGNOFF_NAME),$(call level_name,$(1)))/parasitics/$(2).spef -nt $(call level_final,$(1)).def \
  && echo build/signoff/$(or $($(1)_SIGNOFF_NAME),$(call level_name,$(1)))/parasitics/$(2).spef),$(call level_results,$(1))/6_final.spef)

# the SRAM has a typical view only, which the constraints derate; the Vt
# sets of both levels taken together, so that 2.3's RVT cells are timed
corner_libs = $(call $(if $(filter FF,$(1)),fast_libs,slow_libs),$(sort $(tile_LAYOUT_VT) $(top_LAYOUT_VT) \
  $($(FLAT_TILE)_LAYOUT_VT) $($(FLAT_LEVEL)_LAYOUT_VT))) \
  $(LIB_DIR)/fakeregfile_64x64.lib

flat_mode = $(firstword $(subst -, ,$*))
flat_corner = $(lastword $(subst -, ,$*))
flat_netlists = $(call level_final,$(FLAT_LEVEL)).v $(call level_final,$(FLAT_TILE)).v

.PHONY: flat-timing
flat-timing:
	@status=0; for session in $(FLAT_SESSIONS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$session || status=1; \
	done; exit $$status

flat-timing-%: FORCE
	$(call check_exists,$(flat_netlists) $(call level_spef,$(FLAT_LEVEL),$(flat_corner)) $(call level_spef,$(FLAT_TILE),$(flat_corner)))
	mkdir -p $(FLAT_BUILD)/$*
	@echo "flat timing, $(flat_mode) at $(flat_corner): $(call level_spef,$(FLAT_LEVEL),$(flat_corner)) $(call level_spef,$(FLAT_TILE),$(flat_corner))"
	@FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_LIBS='$(call corner_libs,$(flat_corner))' \
	  FLAT_TOP=$(top_TOP) FLAT_TOP_NETLIST=$(word 1,$(flat_netlists)) FLAT_TOP_SPEF=$(call level_spef,$(FLAT_LEVEL),$(flat_corner)) \
	  FLAT_TILE=$(tile_TOP) FLAT_TILE_NETLIST=$(word 2,$(flat_netlists)) FLAT_TILE_SPEF=$(call level_spef,$(FLAT_TILE),$(flat_corner)) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_SPARE_PREFIX=$(FLAT_SPARE_PREFIX) FLAT_OUT=$(FLAT_BUILD)/$* \
	  $(layout_script) tests/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E '^(mean arrival|setup|hold|PASS|FAIL|Error)' $(FLAT_BUILD)/$*.log || tail -5 $(FLAT_BUILD)/$*.log; exit $$status

.SECONDEXPANSION:

# hand-off views of the block for the chip: layout, abstract, netlist, and
# timing models, parasitics and constraints
HANDOFF := build/mec_lp/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_NAME := $(HANDOFF)/$(top_TOP)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
handoff_odb = $(call level_results,$(FLAT_LEVEL))/6_final.odb
handoff_corner = $(if $(filter fast,$(1)),FF,SS)
handoff_libs = $(call $(1)_libs,$(sort $(top_LAYOUT_VT) $($(FLAT_LEVEL)_LAYOUT_VT))) $(subst _slow.lib,_$(1).lib,$(or $($(FLAT_LEVEL)_MACRO_LIBS),$(top_MACRO_LIBS)))
handoff_files = $(addprefix $(HANDOFF_NAME),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(tile_TOP)_$(corner).spef)

# the constraints must hold no source, no procedure and no pin inside the block
.PHONY: handoff
handoff: $(handoff_files)
	python3 tests/lef_bands.py check --lef $(HANDOFF_NAME).lef --def $(HANDOFF_WORK)/route.def
	klayout -b -rd gds=$(HANDOFF_NAME).gds -rd block=$(call level_final,$(FLAT_TILE)).gds -rd cell=$(tile_TOP) -r tests/handoff_gds.py
	@! grep -n -E '^ *source |reference_pin|mean_arrival|get_(pins|cells|nets) ' $(filter %.sdc,$^) \
	  || { echo "FAIL hand-off constraints do not stand alone"; exit 1; }

# The flow merges the tile's layout into the top's GDS, and the check above
# holds it to the tile's own.
$(HANDOFF_NAME).gds: $(call level_final,$(FLAT_LEVEL)).gds
	mkdir -p $(dir $@)
	cp $< $@

# the tile's module goes in, so that the netlist stands alone
$(HANDOFF_NAME).v: $(flat_netlists)
	mkdir -p $(dir $@)
	cat $(word 2,$^) $(word 1,$^) > $@

# each level's parasitics, the tile's for every copy (read_spef -path u_tile0)
$(HANDOFF_NAME)_%.spef: FORCE
	mkdir -p $(dir $@)
	cmp -s $(call level_spef,$(FLAT_LEVEL),$(call handoff_corner,$*)) $@ || cp $(call level_spef,$(FLAT_LEVEL),$(call handoff_corner,$*)) $@

$(HANDOFF)/$(tile_TOP)_%.spef: FORCE
	mkdir -p $(dir $@)
	cmp -s $(call level_spef,$(FLAT_TILE),$(call handoff_corner,$*)) $@ || cp $(call level_spef,$(FLAT_TILE),$(call handoff_corner,$*)) $@

# a timing view counts the port drivers into its arcs, the clock's into
# every one, so the views are written without them
$(HANDOFF_WORK)/views.sdc: $(FLAT_SDC)
	mkdir -p $(dir $@)
	sed '/^ *set_driving_cell /d' $< > $@
	! cmp -s $< $@ && ! grep -q set_driving_cell $@

# The timing models are written from the netlists of both levels with each
# level's parasitics, as flat timing reads them. Written from the top with
# the tiles by their views, the scan ports through the tiles read up to 5 ps
# off flat timing.
$(HANDOFF_NAME)_%.lib: $(flat_netlists) $(HANDOFF_WORK)/views.sdc flow/common/views.tcl \
  $$(call level_spef,$(FLAT_LEVEL),$$(call handoff_corner,$$*)) $$(call level_spef,$(FLAT_TILE),$$(call handoff_corner,$$*))
	$(call check_exists,$(call level_spef,$(FLAT_LEVEL),$(call handoff_corner,$*)) $(call level_spef,$(FLAT_TILE),$(call handoff_corner,$*)))
	VIEW_LIBS='$(call corner_libs,$(call handoff_corner,$*))' VIEW_TOP=$(top_TOP) VIEW_BLOCK=$(tile_TOP) \
	  VIEW_NETLISTS='$(word 2,$(flat_netlists)) $(word 1,$(flat_netlists))' \
	  VIEW_SPEF=$(call level_spef,$(FLAT_LEVEL),$(call handoff_corner,$*)) VIEW_BLOCK_SPEF=$(call level_spef,$(FLAT_TILE),$(call handoff_corner,$*)) \
	  VIEW_SDC=$(HANDOFF_WORK)/views.sdc VIEW_NAME=$(top_TOP)_$* VIEW_LIB=$@ \
	  $(layout_script) flow/common/views.tcl > $(HANDOFF_WORK)/view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/view_$*.log; exit 1; }

$(HANDOFF_WORK)/$(top_TOP)_blocked.lef: $(handoff_odb) $(HANDOFF_WORK)/views.sdc
	VIEW_LIBS='$(call handoff_libs,slow)' VIEW_ODB=$(handoff_odb) VIEW_SPEF=$(call level_spef,$(FLAT_LEVEL),SS) \
	  VIEW_SDC=$(HANDOFF_WORK)/views.sdc VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_LEF=$@ \
	  $(layout_script) flow/common/views.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# The abstract blocks every layer that the top uses over the whole die, M7
# too, so the bands are cut out of it again. They are read from the
# router's database, since the finish step drops routing blockages.
$(HANDOFF_WORK)/route.def: $(or $($(FLAT_LEVEL)_ROUTE_ODB),$(call flow_results,$(FLAT_LEVEL))/5_route.odb) flow/common/export.tcl
	mkdir -p $(dir $@)
	EXPORT_ODB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(@:.def=.v) $(layout_script) flow/common/export.tcl \
	  > $(HANDOFF_WORK)/route.log 2>&1 || { tail -20 $(HANDOFF_WORK)/route.log; exit 1; }

$(HANDOFF_NAME).lef: $(HANDOFF_WORK)/$(top_TOP)_blocked.lef $(HANDOFF_WORK)/route.def
	python3 tests/lef_bands.py open --lef $< --def $(word 2,$^) --output $@

# The constraints of each mode at each corner, as read on the routed top
# with its clocks propagated. The port budgets follow the clock arrivals,
# which differ by corner, so each corner has a file of its own.
handoff_mode = $(firstword $(subst _, ,$*))
handoff_sdc_corner = $(lastword $(subst _, ,$*))

$(HANDOFF_NAME)_%.sdc: $(handoff_odb) $(FLAT_SDC) flow/common/views.tcl \
  $$(call level_spef,$(FLAT_LEVEL),$$(call handoff_corner,$$(handoff_sdc_corner)))
	mkdir -p $(HANDOFF_WORK)
	SIGNOFF_MODE=$(handoff_mode) VIEW_LIBS='$(call handoff_libs,$(handoff_sdc_corner))' VIEW_ODB=$(handoff_odb) \
	  VIEW_SPEF=$(call level_spef,$(FLAT_LEVEL),$(call handoff_corner,$(handoff_sdc_corner))) VIEW_SDC=$(FLAT_SDC) \
	  VIEW_RC=$(PLATFORM_DIR)/setRC.tcl VIEW_CONSTRAINTS=$@ $(layout_script) flow/common/views.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	grep -E '^port budgets' $(HANDOFF_WORK)/sdc_$*.log

# The hand-off set loaded as the chip loads it, the block as a macro by its
# abstract and timing model under a wrapper that takes every pin to a port,
# with the mode's constraints for the block's ports. Its port figures are
# held to flat timing of the block in the same mode and corner.
HANDOFF_CHECK := build/mec_lp/handoff_check
HANDOFF_CHECK_MODE := func

# in ps, well under the 8 ps hold uncertainty and under the smallest hold
# slack at a port (3.5 ps at FF, flat)
HANDOFF_BOUND := 3.0

# rst_n is bounded by a maximum delay that ignores clock latency, and a
# timing model keeps the synchronizer's clock latency inside its check, so
# the chip load reads that port later by the latency
HANDOFF_UNBOUNDED := rst_n

.PHONY: handoff-check
handoff-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/chip_$(corner).txt $(HANDOFF_CHECK)/flat_$(corner).txt)
	python3 tests/handoff_compare.py --bound $(HANDOFF_BOUND) --report $(HANDOFF_CHECK)/comparison.txt \
	  $(foreach port,$(HANDOFF_UNBOUNDED),--unbounded $(port)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_CHECK)/flat_$(corner).txt $(HANDOFF_CHECK)/chip_$(corner).txt)

$(HANDOFF_CHECK)/chip.v: $(HANDOFF_NAME).lef tests/handoff_wrapper.py
	mkdir -p $(dir $@)
	python3 tests/handoff_wrapper.py --lef $< --block $(top_TOP) --output $@

$(HANDOFF_CHECK)/chip_%.txt: $(HANDOFF_CHECK)/chip.v $(HANDOFF_NAME).lef $(HANDOFF_NAME)_%.lib \
  $(HANDOFF_NAME)_$(HANDOFF_CHECK_MODE)_%.sdc tests/handoff_check.tcl FORCE
	CHECK_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF_NAME).lef' \
	  CHECK_LIBS='$(call corner_libs,$(call handoff_corner,$*)) $(HANDOFF_NAME)_$*.lib' CHECK_BLOCK=$(top_TOP) \
	  CHECK_NETLIST=$(HANDOFF_CHECK)/chip.v CHECK_SDC=$(HANDOFF_NAME)_$(HANDOFF_CHECK_MODE)_$*.sdc CHECK_FIGURES=$@ \
	  $(layout_script) tests/handoff_check.tcl > $(HANDOFF_CHECK)/chip_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/chip_$*.log; exit 1; }
	grep -E '^(PASS|ports)' $(HANDOFF_CHECK)/chip_$*.log

# flat timing as make flat-timing runs it, with the port figures written
# at the end
$(HANDOFF_CHECK)/flat_%.txt: tests/handoff_check.tcl FORCE
	$(call check_exists,$(flat_netlists) $(call level_spef,$(FLAT_LEVEL),$(call handoff_corner,$*)) $(call level_spef,$(FLAT_TILE),$(call handoff_corner,$*)))
	mkdir -p $(HANDOFF_CHECK)/flat_$*
	FLAT_MODE=$(HANDOFF_CHECK_MODE) FLAT_CORNER=$(call handoff_corner,$*) FLAT_LIBS='$(call corner_libs,$(call handoff_corner,$*))' \
	  FLAT_TOP=$(top_TOP) FLAT_TOP_NETLIST=$(word 1,$(flat_netlists)) FLAT_TOP_SPEF=$(call level_spef,$(FLAT_LEVEL),$(call handoff_corner,$*)) \
	  FLAT_TILE=$(tile_TOP) FLAT_TILE_NETLIST=$(word 2,$(flat_netlists)) FLAT_TILE_SPEF=$(call level_spef,$(FLAT_TILE),$(call handoff_corner,$*)) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_SPARE_PREFIX=$(FLAT_SPARE_PREFIX) FLAT_OUT=$(HANDOFF_CHECK)/flat_$* CHECK_FIGURES=$@ \
	  $(layout_script) tests/handoff_check.tcl > $(HANDOFF_CHECK)/flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/flat_$*.log; exit 1; }
	grep -E '^(PASS|ports)' $(HANDOFF_CHECK)/flat_$*.log

# the outline, pin map, supply straps and M7 bands of the abstract, as the
# integration notes give them
.PHONY: handoff-pins
handoff-pins: $(HANDOFF_NAME).lef $(HANDOFF_WORK)/route.def
	python3 tests/handoff_pins.py --lef $< --def $(word 2,$^)

# the ten worst setup paths at SS and hold paths at FF of each level and
# of the block flat, in functional mode
WORST_SESSIONS := tile-setup tile-hold top-setup top-hold flat-setup flat-hold
worst_corner = $(if $(filter hold,$(2)),FF,SS)
worst_level = $(firstword $(subst -, ,$(1)))
worst_check = $(lastword $(subst -, ,$(1)))
WORST_BUILD ?= build/mec_lp/worst
WORST_VIEWS ?= $(LP_TILE_VIEWS)
worst_view = $(WORST_VIEWS)/mec_tile_$(if $(filter FF,$(1)),fast,slow).lib

.PHONY: worst-paths
worst-paths:
	@status=0; for session in $(WORST_SESSIONS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) worst-paths-$$session || status=1; \
	done; exit $$status

worst-paths-%: FORCE
	mkdir -p $(WORST_BUILD)
	@corner=$(call worst_corner,,$(call worst_check,$*)); level=$(call worst_level,$*); \
	case $$level in \
	  tile) netlists=$(call level_final,$(FLAT_TILE)).v; top=$(tile_TOP); sdc=$($(FLAT_TILE)_SDC); \
	    spef=$(call level_spef,$(FLAT_TILE),$(call worst_corner,,$(call worst_check,$*))); extra=;; \
	  top) netlists=$(call level_final,$(FLAT_LEVEL)).v; top=$(top_TOP); sdc=$(FLAT_SDC); \
	    spef=$(call level_spef,$(FLAT_LEVEL),$(call worst_corner,,$(call worst_check,$*))); \
	    extra=$(call worst_view,$(call worst_corner,,$(call worst_check,$*)));; \
	  flat) netlists='$(flat_netlists)'; top=$(top_TOP); sdc=$(FLAT_SDC); \
	    spef=$(call level_spef,$(FLAT_LEVEL),$(call worst_corner,,$(call worst_check,$*))); extra=;; \
	esac; \
	WORST_LIBS="$(call corner_libs,$(call worst_corner,,$(call worst_check,$*))) $$extra" WORST_NETLISTS="$$netlists" \
	  WORST_TOP=$$top WORST_SDC=$$sdc WORST_SPEF=$$spef WORST_MODE=func WORST_CORNER=$$corner \
	  WORST_CHECK=$(call worst_check,$*) \
	  $(if $(filter flat-%,$*),WORST_TILE_SPEF=$(call level_spef,$(FLAT_TILE),$(call worst_corner,,$(call worst_check,$*)))) \
	  $(layout_script) tests/worst_paths.tcl > $(WORST_BUILD)/$*.log 2>&1; status=$$?; \
	  echo "== $*"; sed -n '/^slack /,$$p' $(WORST_BUILD)/$*.log | grep -v '^wrote\|^\[' ; exit $$status
