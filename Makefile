SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# a level's folder under build/ and flow/: its module's name, or its own
# name where two levels build one module
level_name = $(or $($(1)_NAME),$($(1)_TOP))

include tools/flow.mk
include flow/common/cells.mk

# each level adds itself to LEVELS with its own settings
LEVELS :=
include $(wildcard flow/*/level.mk)
include tests/checks.mk
# the sources of release 2.0, the 1.2 GHz grade of release 1.1, and
# release 2.1, the grade with spare cells
include grade/1200.mk grade/spares.mk lp/lp.mk
include tools/lp_proofs.mk

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# steps of the flow that a changed script restarts
STEPS := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route

define level_rules
$(1)_RTL ?= $$(call design_files,$$($(1)_DESIGN))
$(1)_SDC ?= constraints/$$($(1)_TOP).sdc
$(1)_BUILD := build/$$(call level_name,$(1))
$(1)_RESULTS := $$(call flow_results,$(1))
$(1)_NETLIST := $$($(1)_BUILD)/synth/$$($(1)_TOP).v
$(1)_START := $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc \
  $$(foreach step,$$(STEPS),$$($(1)_BUILD)/restart/$$(step))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-check \
  $(1)-picture $(1)-outline $(1)-equiv $(1)-equiv-synth $(1)-views $(1)-early $(1)-clean

$(1)-synth: $$($(1)_NETLIST)

$$($(1)_NETLIST): $$(or $$($(1)_RTL_STAMP),$$($(1)_RTL)) $$($(1)_SDC) tools/synth.tcl flow/common/cells.mk flow/$$(call level_name,$(1))/level.mk $$($(1)_MACRO_LIBS) | $$($(1)_DEPENDS)
	$$(call synthesize,$(1))

# the flow reads the netlist as if its own synthesis had written it, and
# starts again from its first step whenever either file differs
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST) FORCE
	mkdir -p $$(dir $$@)
	cmp -s $$< $$@ || { cp -p $$< $$@; rm -f $$($(1)_RESULTS)/1_synth.odb; }

$$($(1)_RESULTS)/1_2_yosys.sdc: $$($(1)_SDC) FORCE
	mkdir -p $$(dir $$@)
	cmp -s $$< $$@ || { cp -p $$< $$@; rm -f $$($(1)_RESULTS)/1_synth.odb; }

$(1)-floorplan: $$($(1)_START)
	$$(call flow_call,$(1)) floorplan
	$$(MAKE) --no-print-directory $$($(1)_RESULTS)/2_floorplan.def

$(1)-place: $$($(1)_START)
	$$(call flow_call,$(1)) place
	$$(MAKE) --no-print-directory $$($(1)_RESULTS)/2_floorplan.def $$($(1)_RESULTS)/3_place.def

$(1)-cts: $$($(1)_START)
	$$(call flow_call,$(1)) cts
	$$(MAKE) --no-print-directory $$($(1)_RESULTS)/4_cts.def

$(1)-grt: $$($(1)_START)
	$$(call flow_call,$(1)) grt

$(1)-route: $$($(1)_START)
	$$(call flow_call,$(1)) route
	$$(MAKE) --no-print-directory $$($(1)_RESULTS)/5_route.def

# finished layout, copied to final/ under the level's name
# The flow merges the GDS again on every call, with a new time stamp in it.
# It is copied only with a changed DEF, so that the file judged at sign-off
# stays the same.
$(1)-final: $$($(1)_START)
	$$(call flow_call,$(1)) finish
	mkdir -p $$($(1)_BUILD)/final
	cmp -s $$($(1)_RESULTS)/6_final.def $$($(1)_BUILD)/final/$$($(1)_TOP).def && test -f $$($(1)_BUILD)/final/$$($(1)_TOP).gds \
	  || cp $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/final/$$($(1)_TOP).gds
	for kind in def v sdc; do cmp -s $$($(1)_RESULTS)/6_final.$$$$kind $$($(1)_BUILD)/final/$$($(1)_TOP).$$$$kind \
	  || cp $$($(1)_RESULTS)/6_final.$$$$kind $$($(1)_BUILD)/final/$$($(1)_TOP).$$$$kind || exit 1; done

$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb flow/common/export.tcl
	EXPORT_ODB=$$< EXPORT_DEF=$$@ EXPORT_NETLIST=$$(@:.def=.v) $$(layout_script) flow/common/export.tcl

$(1)-check: $(1)-place
	python3 tests/check_floorplan.py --config flow/$$(call level_name,$(1))/config.mk \
	  --limits signoff/$$(call level_name,$(1)).limits.toml \
	  --floorplan $$($(1)_RESULTS)/2_floorplan.def --placed $$($(1)_RESULTS)/3_place.def \
	  --lef $$(call layout_lefs,$$($(1)_LAYOUT_VT)) $$($(1)_MACRO_LEFS)

$(1)-picture: $(1)-place
	PICTURE_DEF=$$($(1)_RESULTS)/3_place.def PICTURE=$$($(1)_BUILD)/place.png \
	  PICTURE_LEFS='$$(call layout_lefs,$$($(1)_LAYOUT_VT)) $$($(1)_MACRO_LEFS)' \
	  $$(open_script) flow/common/picture.tcl

$(1)-outline: $$($(1)_NETLIST)
	OUTLINE_NETLIST=$$< OUTLINE_TOP=$$($(1)_TOP) OUTLINE_LEFS='$$(call layout_lefs,$$($(1)_SYNTH_VT)) $$($(1)_MACRO_LEFS)' \
	  OUTLINE_UTILIZATION=$$($(1)_UTILIZATION) OUTLINE_MARGIN=$$($(1)_MARGIN) $$(open_script) flow/common/outline.tcl

$(1)-equiv: $(1)-place
	$$(call equivalence,$(1),$$($(1)_RESULTS)/3_place.v,$$(realpath build)/$$(call level_name,$(1))/equiv)

$(1)-equiv-synth: $$($(1)_NETLIST)
	$$(call equivalence,$(1),$$<,$$(realpath build)/$$(call level_name,$(1))/equiv_synth)

$(1)-timing-%: $$($(1)_RESULTS)/%.odb
	REPORT_SLOW_LIBS='$$(call slow_libs,$$($(1)_LAYOUT_VT))' REPORT_FAST_LIBS='$$(call fast_libs,$$($(1)_LAYOUT_VT))' \
	  REPORT_ODB=$$< REPORT_SDC=$$($(1)_RESULTS)/$$*.sdc REPORT_RC=$$(PLATFORM_DIR)/setRC.tcl \
	  REPORT_UNITS='$$($(1)_UNITS)' $$(layout_script) flow/common/report_timing.tcl > $$($(1)_BUILD)/timing_$$*.txt 2>&1
	grep -E '^(tns|wns|worst slack)' $$($(1)_BUILD)/timing_$$*.txt

# views for the level above, from the clock tree step until the level is routed
$(1)_VIEW_STEP ?= 4_cts

# A view is replaced only when its content changes, so that a new date
# alone never makes the level above synthesize again.
$(1)-views: $$($(1)_RESULTS)/$$($(1)_VIEW_STEP).odb
	mkdir -p $$($(1)_BUILD)/views/written
	$$(call timing_view,$(1),slow,$$(call slow_libs,$$($(1)_LAYOUT_VT)),VIEW_LEF=$$($(1)_BUILD)/views/written/$$($(1)_TOP).lef)
	$$(call timing_view,$(1),fast,$$(call fast_libs,$$($(1)_LAYOUT_VT)))
	$$(call timing_view,$(1),typical,$$(call typical_libs,$$($(1)_LAYOUT_VT)))
	for view in $$($(1)_BUILD)/views/written/*; do \
	  cmp -s $$$$view $$($(1)_BUILD)/views/$$$$(basename $$$$view) || cp $$$$view $$($(1)_BUILD)/views/ || exit 1; \
	done

$(1)-early: $(1)-place
	signoff run signoff/$$(call level_name,$(1)).toml --early $$($(1)_RESULTS)/3_place.def

$(1)-clean:
	rm -rf $$($(1)_BUILD)
endef

# a timing view of level $(1) at one corner
define timing_view
	VIEW_LIBS='$(3)' VIEW_ODB=$< VIEW_SDC=$($(1)_SDC) VIEW_RC=$(PLATFORM_DIR)/setRC.tcl TIMING_VIEW=1 \
	  VIEW_NAME=$($(1)_TOP)_$(2) VIEW_LIB=$($(1)_BUILD)/views/written/$($(1)_TOP)_$(2).lib $(4) \
	  $(layout_script) flow/common/views.tcl
endef

# a step's result goes when the content of one of its scripts changes, and
# the flow then redoes that step and every later one; the stamp holds the
# scripts' checksums, so a new checkout with new file dates redoes nothing
define restart_rule
$$($(1)_BUILD)/restart/$(2): FORCE
	mkdir -p $$(dir $$@)
	sha256sum /dev/null $$($(1)_RESTART_$(2)) > $$@.new
	cmp -s $$@.new $$@ || { rm -f $$($(1)_RESULTS)/$(2).odb; mv $$@.new $$@; }
	rm -f $$@.new
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach step,$(STEPS),$(eval $(call restart_rule,$(level),$(step)))))

# changes after release 1.0, made on its routed database
include eco/eco1.mk eco/eco2.mk
# proofs, some of them on release 2.2's patched copy
include formal/formal.mk
include tests/flat.mk
# release 2.1: the spare check, the base-layer compare and the spare list
include tests/spares.mk tests/base_layers.mk tests/spare_list.mk

FORCE:

# the model's own tests, sign-off's quick groups at every level (mutants at
# the top, whose bench tests the tiles in place), then the main partition
# through placement, held to its plan, its constraints and its RTL, and the
# top's constraints on its synthesized netlist
CI_LEVELS ?= tile

.PHONY: ci ci-model ci-function ci-top-early ci-eco1
ci: ci-model ci-function ci-eco1 $(foreach level,$(CI_LEVELS),$(level)-place $(level)-check $(level)-equiv $(level)-early) ci-top-early \
  ci-grade ci-spares ci-eco2 ci-lp

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-function:
	signoff run signoff/mec_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_mec_top -j 4
	signoff run signoff/mec_tile.toml --only lock,design,bench,coverage --out build/signoff/ci_mec_tile -j 4

# release 1.1's patched copy: its description, bench and the lock
ci-eco1: eco1-src
	signoff run signoff/mec_top_eco1.toml --only lock,design,bench --out build/signoff/ci_mec_top_eco1 -j 4

# release 2.0's copy: its descriptions, bench and the lock at both levels,
# and the early constraint check of each level on its synthesized netlist,
# the top's with the tile as an empty box
CI_TOP1200_NETLIST := build/ci_top_1200/synth/mec_top.v

.PHONY: ci-grade
ci-grade: grade-src
	signoff run signoff/mec_top_1200.toml --only lock,design,bench --out build/signoff/ci_mec_top_1200 -j 4
	signoff run signoff/mec_tile_1200.toml --only lock,design,bench --out build/signoff/ci_mec_tile_1200 -j 4
	$(MAKE) --no-print-directory tile1200-synth
	signoff run signoff/mec_tile_1200.toml --early $(tile1200_NETLIST) --out build/signoff/ci_mec_tile_1200.early
	$(MAKE) --no-print-directory top1200-synth top1200_NETLIST=$(CI_TOP1200_NETLIST) \
	  top1200_MACRO_LIBS=$(LIB_DIR)/fakeregfile_64x64.lib top1200_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	signoff run signoff/mec_top_1200.toml --early $(CI_TOP1200_NETLIST) --out build/signoff/ci_mec_top_1200.early

# release 2.1: the lock at both levels, the tile's flow through placement
# with its spare islands, held to its plan and to the spare check (seen to
# fail on a layout without one island and on one with an open input), the
# early check of the placed tile, and the top's on 2.0's synthesized
# netlist, which 2.1 shares since its spares come after global placement
.PHONY: ci-spares
ci-spares: ci-grade
	signoff run signoff/mec_top_spares.toml --only lock --out build/signoff/ci_mec_top_spares -j 4
	signoff run signoff/mec_tile_spares.toml --only lock --out build/signoff/ci_mec_tile_spares -j 4
	$(MAKE) --no-print-directory tilesp-place tilesp-check
	$(MAKE) --no-print-directory check-tilesp-spares check-spares-faults CHECK_FROM=3_place
	signoff run signoff/mec_tile_spares.toml --early $(tilesp_RESULTS)/3_place.def --out build/signoff/ci_mec_tile_spares.early
	signoff run signoff/mec_top_spares.toml --early $(CI_TOP1200_NETLIST) --out build/signoff/ci_mec_top_spares.early

# without the routed tile's views the top is synthesized with the tile as an
# empty box, which is all that the early constraint check needs
CI_TOP_NETLIST := build/ci_top/synth/mec_top.v

ci-top-early:
	$(MAKE) --no-print-directory top-synth top_NETLIST=$(CI_TOP_NETLIST) \
	  top_MACRO_LIBS=$(LIB_DIR)/fakeregfile_64x64.lib top_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	signoff run signoff/mec_top.toml --early $(CI_TOP_NETLIST) --out build/signoff/ci_mec_top.early

# the whole sign-off: every level rebuilt to GDS, the tile first since the
# top is timed and placed by its views, then the command and the project's
# own checks at each level; then release 1.1's ECO on the routed top, with
# 1.0's bench on its RTL and netlist. Releases 2.0 and then 2.1 share no
# build with them and run beside them, and 2.2's ECO follows 2.1 on its
# routed top. At the end the abstracts are compared, 2.0's with 1.1's and
# 2.1's with 2.0's (2.2's with 2.1's in its own chain), and the spare check is
# run on bad layouts. A failing release does not stop the others or the
# compares, and the exit status is that of all of them.
.PHONY: signoff signoff-1.0-1.1
# The runs go to logs of their own, and each make runs its steps one at a
# time. 2.1 waits for 2.0, so that no more than two top-level sign-off runs
# share the memory.
signoff:
	mkdir -p build
	$(MAKE) --no-print-directory signoff-1.0-1.1 > build/signoff_1.0_1.1.log 2>&1 & releases=$$!; \
	  $(MAKE) --no-print-directory grade-signoff > build/signoff_2.0.log 2>&1; grade=$$?; \
	  $(MAKE) --no-print-directory spares-signoff > build/signoff_2.1.log 2>&1; spares=$$?; \
	  $(MAKE) --no-print-directory eco2-signoff > build/signoff_2.2.log 2>&1; metal=$$?; \
	  $(MAKE) --no-print-directory lp-signoff > build/signoff_2.3.log 2>&1; last=$$?; \
	  wait $$releases; first=$$?; \
	  tail -n 30 build/signoff_1.0_1.1.log build/signoff_2.0.log build/signoff_2.1.log build/signoff_2.2.log build/signoff_2.3.log; \
	  echo "releases 1.0 and 1.1: exit $$first, release 2.0: exit $$grade, release 2.1: exit $$spares, release 2.2: exit $$metal, release 2.3: exit $$last"; \
	  $(MAKE) --no-print-directory -k grade-lef-compare spares-lef-compare check-spares-faults; compare=$$?; \
	  tests/taps_sweep.sh; taps=$$?; \
	  echo "abstract compares and spare faults: exit $$compare, TAPS elaboration: exit $$taps"; \
	  test $$first -eq 0 && test $$grade -eq 0 && test $$spares -eq 0 && test $$metal -eq 0 && test $$last -eq 0 \
	    && test $$compare -eq 0 && test $$taps -eq 0

# flat timing and the hand-off of release 1.0 in their own folders
RELEASE10_LEVEL_FOLDERS = FLAT_LEVEL=top FLAT_TILE=tile FLAT_SDC=$(top_SDC) FLAT_SPARE_PREFIX= FLAT_BUILD=build/flat \
  HANDOFF=build/handoff HANDOFF_CHECK=build/handoff_check WORST_BUILD=build/worst WORST_VIEWS=$(TILE_VIEWS)

signoff-1.0-1.1:
	$(MAKE) --no-print-directory tile-final tile-views
	signoff run signoff/mec_tile.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory -k check-tile
	$(MAKE) --no-print-directory top-final top-hold-buffers
	signoff run signoff/mec_top.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory -k check-top
	$(MAKE) --no-print-directory flat-timing handoff handoff-check $(RELEASE10_LEVEL_FOLDERS)
	$(MAKE) --no-print-directory eco1-final
	signoff run signoff/mec_top_eco1.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory eco1-compat
	signoff run signoff/mec_top_eco1.toml -D description=design_compat --only bench,gatesim -j $(FLOW_THREADS) \
	  --out build/signoff/mec_top_eco1_compat
	$(MAKE) --no-print-directory -k check-eco1
	$(MAKE) --no-print-directory eco1-flat-timing eco1-handoff eco1-handoff-check eco1-lef-compare

# release 2.0 alone: both levels of the 1.2 GHz grade rebuilt to GDS, their
# sign-off and own checks, flat timing, the hand-off views and their chip
# load, and the drop of both levels added
.PHONY: grade-signoff
grade-signoff:
	$(MAKE) --no-print-directory tile1200-final tile1200-views
	signoff run signoff/mec_tile_1200.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory -k check-tile1200 tile1200-check
	$(MAKE) --no-print-directory top1200-final
	signoff run signoff/mec_top_1200.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory -k check-top1200 grade-route-check grade-vt-stages
	$(MAKE) --no-print-directory grade-flat-timing grade-handoff grade-handoff-check grade-drop

help:
	@echo "levels: $(LEVELS)"
	@echo "targets: LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-cts LEVEL-grt LEVEL-route LEVEL-final"
	@echo "         LEVEL-check LEVEL-equiv LEVEL-equiv-synth LEVEL-early LEVEL-timing-STEP"
	@echo "         LEVEL-views LEVEL-picture LEVEL-outline LEVEL-clean, check-LEVEL,"
	@echo "         flat-timing, handoff, handoff-check, handoff-pins, top-hold-paths, top-hold-buffers, ci, signoff"
