# Release 2.1: release 2.0 with islands of spare cells in the base layers of
# both levels, built from the grade's sources, constraints and bench.
topsp_SIGNOFF_NAME := mec_top_spares
tilesp_SIGNOFF_NAME := mec_tile_spares
SPARES_BUILD := build/mec_spares

# the project's own checks, as for 2.0, with the spare check at both levels
# The four-state reset run and the late-synchronizer bench run take the
# grade's RTL and bench, which 2.1 shares with 2.0, so they run once, in 2.0.
tilesp_CHECK_FOLDER := mec_tile_spares
topsp_CHECK_FOLDER := mec_top_spares
check_tilesp_more := spares
check_topsp_blocks = $(tilesp_BUILD)/final/mec_tile.v
check_topsp_models = $(check_top_models)
check_topsp_more := hold-buffers spares

.PHONY: check-topsp-hold-buffers
check-topsp-hold-buffers:
	$(call check_exists,$(topsp_RESULTS)/6_final.odb)
	HOLD_ODB=$(topsp_RESULTS)/6_final.odb HOLD_LIMIT=$(GRADE_HOLD_LIMIT) $(layout_script) tests/hold_buffers.tcl \
	  | sed -n '/^hold buffers/,$$p' | tee $(topsp_BUILD)/hold_buffers.txt
	grep -q '^PASS' $(topsp_BUILD)/hold_buffers.txt

# flat timing, worst paths and the hand-off views of release 2.1
# Flat timing leaves out the spare flops, at the top and in every tile copy,
# from its list of registers without a clock, and counts them.
SPARES_LEVEL_FOLDERS = FLAT_LEVEL=topsp FLAT_TILE=tilesp FLAT_SDC=$(topsp_SDC) FLAT_BUILD=$(SPARES_BUILD)/flat \
  FLAT_SPARE_PREFIX=spare_ HANDOFF=$(SPARES_BUILD)/handoff HANDOFF_CHECK=$(SPARES_BUILD)/handoff_check \
  WORST_BUILD=$(SPARES_BUILD)/worst WORST_VIEWS=$(SPARES_TILE_VIEWS)

.PHONY: spares-flat-timing spares-worst-paths spares-handoff spares-handoff-check spares-lef-compare
spares-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(SPARES_LEVEL_FOLDERS)

spares-worst-paths:
	$(MAKE) --no-print-directory worst-paths $(SPARES_LEVEL_FOLDERS)

spares-handoff:
	$(MAKE) --no-print-directory handoff $(SPARES_LEVEL_FOLDERS)

spares-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(SPARES_LEVEL_FOLDERS)

# the abstracts of both levels against 2.0's, line by line but for the
# writer's comment
spares-lef-compare:
	$(call check_exists,$(GRADE_BUILD)/handoff/mec_top.lef $(SPARES_BUILD)/handoff/mec_top.lef \
	  $(GRADE_TILE_VIEWS)/mec_tile.lef $(SPARES_TILE_VIEWS)/mec_tile.lef)
	diff <(grep -v '^#' $(GRADE_TILE_VIEWS)/mec_tile.lef) <(grep -v '^#' $(SPARES_TILE_VIEWS)/mec_tile.lef) \
	  && echo "PASS 2.1's tile abstract equals 2.0's: $$(grep -c '^ *PIN ' $(SPARES_TILE_VIEWS)/mec_tile.lef) pins"
	diff <(grep -v '^#' $(GRADE_BUILD)/handoff/mec_top.lef) <(grep -v '^#' $(SPARES_BUILD)/handoff/mec_top.lef) \
	  && echo "PASS 2.1's abstract equals 2.0's: $$(grep -c '^ *PIN ' $(SPARES_BUILD)/handoff/mec_top.lef) pins, outline, obstructions, bands"

# the block's drop per rail, both levels added, within release 1.1's share
.PHONY: spares-drop
spares-drop:
	python3 tests/drop_sum.py --report build/signoff/mec_top_spares/report.json --report build/signoff/mec_tile_spares/report.json \
	  $(foreach limit,$(GRADE_DROP_LIMITS),--limit $(limit))

# the top's floorplan rules on the router's DEF, which still holds the M7 bands
.PHONY: spares-route-check
spares-route-check: topsp-route
	python3 tests/check_top_floorplan.py --def $(topsp_RESULTS)/5_route.def --config flow/mec_top_spares/config.mk \
	  $(foreach lef,$(call layout_lefs,$(topsp_LAYOUT_VT)) $(topsp_MACRO_LEFS),--lef $(lef))

# the SLVT share of each level after every stage
.PHONY: spares-vt-stages
spares-vt-stages:
	@status=0; for level in tilesp topsp; do \
	  $(MAKE) --no-print-directory grade-vt-stages-$$level || status=1; \
	done; exit $$status

# release 2.1 alone: both levels rebuilt to GDS, their sign-off and own
# checks, flat timing, the hand-off views and their chip load, the drop of
# both levels added, and both abstracts against 2.0's
.PHONY: spares-signoff
spares-signoff:
	$(MAKE) --no-print-directory tilesp-final tilesp-views
	signoff run signoff/mec_tile_spares.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory -k check-tilesp tilesp-check
	$(MAKE) --no-print-directory topsp-final
	signoff run signoff/mec_top_spares.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory -k check-topsp spares-route-check spares-vt-stages
	$(MAKE) --no-print-directory spares-flat-timing spares-handoff spares-handoff-check spares-drop

# setup slack at SS in functional mode by group of endpoints, at each level
# A fix in metal costs one spare gate and two wires, 40 to 50 ps at SS, so
# a group with less slack than the limit cannot take one.
SLACK_LIMIT := 50
SLACK_BUILD := $(SPARES_BUILD)/slack_groups
slack_level = $(if $(filter tile,$(1)),$(FLAT_TILE),$(FLAT_LEVEL))
slack_view = $(if $(filter top,$(1)),$(call worst_view,SS))

# the tile's registers by pipeline stage, with the estimator's products and
# block sums apart from the rest of it
slack_tile_groups = $(foreach unit,$(filter-out estimator,$($(FLAT_TILE)_UNITS)),$(unit) cells $(unit)*) \
  estimator_product cells estimator.*product_q* estimator_accumulator cells estimator.*total_q* \
  estimator cells estimator* output_ports ports *
slack_top_groups = $(foreach unit,u_feeder u_outstage u_acc u_update u_regs u_ahb,$(unit) cells $(unit)*) \
  sram_inputs cells u_bank_*.u_macro tile_inputs cells u_tile* output_ports ports *

.PHONY: spares-slack-groups
spares-slack-groups:
	@status=0; for level in tile top; do \
	  $(MAKE) --no-print-directory spares-slack-groups-$$level || status=1; \
	done; \
	test $$status = 0 || exit 1; \
	awk '/^groups under/ {count += $$NF} END {print "FIGURE groups_under_$(SLACK_LIMIT)ps", count}' \
	  $(SLACK_BUILD)/tile.log $(SLACK_BUILD)/top.log

spares-slack-groups-%: FORCE
	$(call check_exists,$(call level_final,$(call slack_level,$*)).v $(call level_spef,$(call slack_level,$*),SS) $(call slack_view,$*))
	mkdir -p $(SLACK_BUILD)
	@SLACK_LIBS='$(call corner_libs,SS) $(call slack_view,$*)' SLACK_NETLIST=$(call level_final,$(call slack_level,$*)).v \
	  SLACK_TOP=$($(call slack_level,$*)_TOP) SLACK_SDC=$($(call slack_level,$*)_SDC) \
	  SLACK_SPEF=$(call level_spef,$(call slack_level,$*),SS) SLACK_MODE=func SLACK_CORNER=SS \
	  SLACK_GROUPS='$(slack_$*_groups)' SLACK_LIMIT=$(SLACK_LIMIT) \
	  $(layout_script) tests/slack_groups.tcl > $(SLACK_BUILD)/$*.log 2>&1; status=$$?; \
	  { grep -q '^setup slack by group' $(SLACK_BUILD)/$*.log && sed -n '/^setup slack by group/,$$p' $(SLACK_BUILD)/$*.log; } \
	  || grep -E '^(FAIL|Error)' $(SLACK_BUILD)/$*.log || tail -5 $(SLACK_BUILD)/$*.log; exit $$status
