# Release 2.3: release 2.2's function built again at both levels for less
# power on the workload. The power patches below change a copy of 2.2's
# sources in the build folder, so that 2.2 and the releases before it still
# rebuild unchanged.
LP_BUILD := build/mec_lp
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_SOURCES := rtl model tb tests sim design.json designs
# 2.2's copy, made by eco/eco2.mk
LP_BASE := build/mec_top_eco2/src

# the patched copy, made again whenever 2.2's copy or a patch changes in
# content
$(LP_SRC)/sources.sha256: $(LP_BASE)/sources.sha256 FORCE
	mkdir -p $(LP_SRC)
	{ cat $(LP_BASE)/sources.sha256; find $(LP_PATCHES) eco/design_copy.py -type f | sort | xargs sha256sum; } > $@.new
	cmp -s $@.new $@ || { \
	  find $(LP_SRC) -mindepth 1 -maxdepth 1 ! -name '*.sha256*' -exec rm -rf {} + && \
	  (cd $(LP_BASE) && cp -r $(LP_SOURCES) $(abspath $(LP_SRC))/) && \
	  for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  python3 eco/design_copy.py $(LP_SRC)/design.json --rtl $(LP_SRC) --bench $(LP_SRC) --data $(LP_SRC) \
	    --model $(LP_SRC) --period clk=$(GRADE_PERIOD) --plusargs +period_ns=$(GRADE_PERIOD) \
	    --flow flow/mec_top_lp/config.mk --sdc $(toplp_SDC) > $(LP_BUILD)/design.json && \
	  python3 eco/design_copy.py $(LP_SRC)/designs/mec_tile.json --rtl $(LP_SRC) --bench $(LP_SRC) --data $(LP_SRC) \
	    --model $(LP_SRC) --period clk=$(GRADE_PERIOD) --plusargs +period_ns=$(GRADE_PERIOD) \
	    --flow flow/mec_tile_lp/config.mk --sdc $(tilelp_SDC) > $(LP_BUILD)/mec_tile.json && \
	  mv $@.new $@; }
	rm -f $@.new
	sha256sum $(LP_SRC)/rtl/* > $(LP_SRC)/rtl.sha256.new
	cmp -s $(LP_SRC)/rtl.sha256.new $(LP_SRC)/rtl.sha256 || mv $(LP_SRC)/rtl.sha256.new $(LP_SRC)/rtl.sha256
	rm -f $(LP_SRC)/rtl.sha256.new

# synthesis follows the patched RTL's content alone
$(LP_SRC)/rtl.sha256: $(LP_SRC)/sources.sha256

.PHONY: lp-src
lp-src: $(LP_SRC)/sources.sha256

# the project's own checks, as for 2.2, with the spare check at both levels,
# the tile's with the counts of gates, flops and clock gates in reach
tilelp_SIGNOFF_NAME := mec_tile_lp
toplp_SIGNOFF_NAME := mec_top_lp
tilelp_CHECK_FOLDER := mec_tile_lp
toplp_CHECK_FOLDER := mec_top_lp
check_tilelp_more := spares
check_toplp_blocks = $(tilelp_BUILD)/final/mec_tile.v
check_toplp_models = $(check_top_models)
check_toplp_more := four-state bench-late hold-buffers spares scan-end-fault

.PHONY: check-toplp-four-state check-toplp-bench-late check-toplp-hold-buffers check-toplp-scan-end-fault
check-toplp-four-state: lp-src
	python3 tests/four_state_reset.py --design $(LP_SRC)/design.json --work $(CHECKS_BUILD)/lp_four_state \
	  --cells $(check_cell_models) --models $(check_top_models) --simulate '$(four_state_simulate)'

check-toplp-bench-late: lp-src
	BENCH_PERIOD=$(GRADE_PERIOD) BENCH_DESIGN=$(LP_BUILD)/design.json BENCH_RUNS=$(LP_SRC)/tb/runs.txt \
	  BENCH_BUILD=$(CHECKS_BUILD)/lp_bench_late tests/run_bench.sh

# the scan guard seen to stop on the placed top with one chain made to end
# on a synchronizer's first stage
check-toplp-scan-end-fault:
	$(call check_exists,$(toplp_RESULTS)/3_place.odb)
	rm -f $(toplp_BUILD)/scan_end_fault.txt
	FAULT_ODB=$(abspath $(toplp_RESULTS)/3_place.odb) FAULT_REPORT=$(abspath $(toplp_BUILD)/scan_end_fault.txt) \
	  $(call flow_call,toplp) run RUN_SCRIPT=$(abspath tests/scan_end_fault.tcl) RUN_LOG_NAME_STEM=scan_end_fault > /dev/null
	cat $(toplp_BUILD)/scan_end_fault.txt
	grep -q '^PASS' $(toplp_BUILD)/scan_end_fault.txt

check-toplp-hold-buffers:
	$(call check_exists,$(toplp_RESULTS)/6_final.odb)
	HOLD_ODB=$(toplp_RESULTS)/6_final.odb HOLD_LIMIT=$(GRADE_HOLD_LIMIT) $(layout_script) tests/hold_buffers.tcl \
	  | sed -n '/^hold buffers/,$$p' | tee $(toplp_BUILD)/hold_buffers.txt
	grep -q '^PASS' $(toplp_BUILD)/hold_buffers.txt

# flat timing, worst paths and the hand-off views of release 2.3
LP_LEVEL_FOLDERS = FLAT_LEVEL=toplp FLAT_TILE=tilelp FLAT_SDC=$(toplp_SDC) FLAT_BUILD=$(LP_BUILD)/flat \
  FLAT_SPARE_PREFIX=spare_ HANDOFF=$(LP_BUILD)/handoff HANDOFF_CHECK=$(LP_BUILD)/handoff_check \
  WORST_BUILD=$(LP_BUILD)/worst WORST_VIEWS=$(LP_TILE_VIEWS)

.PHONY: lp-flat-timing lp-worst-paths lp-handoff lp-handoff-check lp-lef-compare
lp-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(LP_LEVEL_FOLDERS)

lp-worst-paths:
	$(MAKE) --no-print-directory worst-paths $(LP_LEVEL_FOLDERS)

lp-handoff:
	$(MAKE) --no-print-directory handoff $(LP_LEVEL_FOLDERS)

lp-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(LP_LEVEL_FOLDERS)

# the abstracts of both levels against 2.2's (2.2's tile is 2.1's), line by
# line but for the writer's comment; where they differ, the same compare
# without the RVT implant obstructions tells whether those are the whole
# difference
lp_rvt_free = grep -v '^\#' $(1) | sed '/^ *LAYER RVT[NP] ;$$/{N;d;}'
lp_lef_pair = diff <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2)) > /dev/null \
	  && echo "PASS $(3) equals 2.2's: $$(grep -c '^ *PIN ' $(2)) pins, outline, obstructions" \
	  || { echo "FAIL $(3) differs from 2.2's"; status=1; \
	    diff <($(call lp_rvt_free,$(1))) <($(call lp_rvt_free,$(2))) > /dev/null \
	      && echo "  the difference is the RVTN and RVTP obstructions over the outline alone"; }

lp-lef-compare:
	$(call check_exists,$(SPARES_TILE_VIEWS)/mec_tile.lef $(LP_TILE_VIEWS)/mec_tile.lef \
	  $(ECO2_BUILD)/handoff/mec_top.lef $(LP_BUILD)/handoff/mec_top.lef)
	@status=0; \
	$(call lp_lef_pair,$(SPARES_TILE_VIEWS)/mec_tile.lef,$(LP_TILE_VIEWS)/mec_tile.lef,2.3's tile abstract); \
	$(call lp_lef_pair,$(ECO2_BUILD)/handoff/mec_top.lef,$(LP_BUILD)/handoff/mec_top.lef,2.3's abstract); \
	exit $$status

# the block's drop per rail, both levels added, within release 1.1's share
.PHONY: lp-drop
lp-drop:
	python3 tests/drop_sum.py --report build/signoff/mec_top_lp/report.json --report build/signoff/mec_tile_lp/report.json \
	  $(foreach limit,$(GRADE_DROP_LIMITS),--limit $(limit))

# the top's floorplan rules on the router's DEF, which still holds the M7 bands
.PHONY: lp-route-check
lp-route-check: toplp-route
	python3 tests/check_top_floorplan.py --def $(toplp_RESULTS)/5_route.def --config flow/mec_top_lp/config.mk \
	  $(foreach lef,$(call layout_lefs,$(toplp_LAYOUT_VT)) $(toplp_MACRO_LEFS),--lef $(lef))

# the SLVT share of each level after every stage
.PHONY: lp-vt-stages
lp-vt-stages:
	@status=0; for level in tilelp toplp; do \
	  $(MAKE) --no-print-directory grade-vt-stages-$$level || status=1; \
	done; exit $$status

# setup slack at SS by group at both levels against each level's floor for a
# metal fix, 50 ps at the tile and 61 ps at the top
.PHONY: lp-slack-groups
lp-slack-groups:
	$(MAKE) --no-print-directory spares-slack-groups-tile SLACK_BUILD=$(LP_BUILD)/slack_groups SLACK_LIMIT=50 $(LP_LEVEL_FOLDERS)
	$(MAKE) --no-print-directory spares-slack-groups-top SLACK_BUILD=$(LP_BUILD)/slack_groups SLACK_LIMIT=61 $(LP_LEVEL_FOLDERS)

# release 2.3 alone: both levels rebuilt to GDS, their sign-off and own
# checks, the proofs of the power patches, flat timing, the hand-off views
# and their chip load, the drop of both levels added, the slack by group
# against each level's floor, and both abstracts against 2.2's; the own
# checks all run whatever fails among them, and fail together
.PHONY: lp-signoff
lp-signoff:
	$(MAKE) --no-print-directory tilelp-final tilelp-views
	signoff run signoff/mec_tile_lp.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory toplp-final
	signoff run signoff/mec_top_lp.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory -k check-tilelp tilelp-check check-tilelp-spares-faults check-toplp lp-route-check \
	  lp-vt-stages lp-proofs lp-flat-timing lp-handoff lp-handoff-check lp-drop lp-slack-groups lp-lef-compare

# CI: the patched copy's description, bench and the lock, the tile placed
# with its floorplan and spare checks and its early check, and the early
# check of the top on its netlist, synthesized with the tile as an empty box
CI_LP_NETLIST := build/ci_top_lp/synth/mec_top.v

.PHONY: ci-lp
ci-lp: lp-src
	signoff run signoff/mec_top_lp.toml --only lock,design,bench --out build/signoff/ci_mec_top_lp -j 4
	signoff run signoff/mec_tile_lp.toml --only lock --out build/signoff/ci_mec_tile_lp -j 4
	$(MAKE) --no-print-directory tilelp-place tilelp-check
	$(MAKE) --no-print-directory check-tilelp-spares CHECK_FROM=3_place
	signoff run signoff/mec_tile_lp.toml --early $(tilelp_RESULTS)/3_place.def --out build/signoff/ci_mec_tile_lp.early
	$(MAKE) --no-print-directory toplp-synth toplp_NETLIST=$(CI_LP_NETLIST) \
	  toplp_MACRO_LIBS=$(LIB_DIR)/fakeregfile_64x64.lib toplp_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	signoff run signoff/mec_top_lp.toml --early $(CI_LP_NETLIST) --out build/signoff/ci_mec_top_lp.early

# the power split of a level from its sign-off run, SPLIT_RUN=build/signoff/NAME
SPLIT_RUN ?= build/signoff/mec_tile_lp
SPLIT_OUT = $(LP_BUILD)/split/$(notdir $(SPLIT_RUN))
.PHONY: power-split
power-split:
	$(call check_exists,$(SPLIT_RUN)/power/instances.tsv $(SPLIT_RUN)/layout/final.odb $(SPLIT_RUN)/parasitics/TT.spef)
	mkdir -p $(SPLIT_OUT)
	SPLIT_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(SPLIT_RUN)/power/power.tcl | tr -d '"')" \
	  SPLIT_ODB=$(SPLIT_RUN)/layout/final.odb SPLIT_SPEF=$(SPLIT_RUN)/parasitics/TT.spef \
	  SPLIT_PORTS=$(SPLIT_RUN)/power/ports.sdc SPLIT_ACTIVITY=$(SPLIT_RUN)/activity/activity.tcl \
	  SPLIT_OUT=$(SPLIT_OUT)/clock_pins.tsv $(open_script) -threads $(FLOW_THREADS) tests/power_split.tcl \
	  > $(SPLIT_OUT)/split.log 2>&1 || { tail -5 $(SPLIT_OUT)/split.log; exit 1; }
	python3 tests/power_split.py --instances $(SPLIT_RUN)/power/instances.tsv --clock $(SPLIT_OUT)/clock_pins.tsv \
	  --netlist $(SPLIT_RUN)/layout/final.v --label $(notdir $(SPLIT_RUN)) | tee $(SPLIT_OUT)/split.txt

# pictures of release 2.3: the routed tile with its islands, and the top
.PHONY: lp-pictures
lp-pictures:
	$(call check_exists,$(tilelp_BUILD)/final/mec_tile.def $(toplp_BUILD)/final/mec_top.def $(toplp_MACRO_LEFS))
	$(PYTHON_EXE) tests/spare_picture.py --def $(tilelp_BUILD)/final/mec_tile.def --config flow/mec_tile_lp/config.mk \
	  --lef $(call layout_lefs,$(tilelp_LAYOUT_VT)) --height 500 --output runs/mec_tile_lp_layout.png
	PICTURE_DEF=$(toplp_BUILD)/final/mec_top.def PICTURE=runs/mec_top_lp_layout.png PICTURE_RESOLUTION=0.49 \
	  PICTURE_LEFS='$(call layout_lefs,$(toplp_LAYOUT_VT)) $(toplp_MACRO_LEFS)' $(open_script) flow/common/picture.tcl

# the delay of a metal fix at SS over each level's reach, from which the
# floors are derived (runs/power_2_3.rst)
.PHONY: lp-fix-cost
lp-fix-cost:
	python3 tests/fix_cost.py --reach 20 35 --work $(LP_BUILD)/fix_cost --timer '$(layout_script)' \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --liberty $(call slow_libs,LVT)

# the spare cells of release 2.3 for the integration notes
.PHONY: lp-spare-list
lp-spare-list:
	$(call check_exists,$(tilelp_BUILD)/final/mec_tile.def $(toplp_BUILD)/final/mec_top.def)
	python3 tests/spare_list.py --tile-def $(tilelp_BUILD)/final/mec_tile.def --tile-config flow/mec_tile_lp/config.mk \
	  --top-def $(toplp_BUILD)/final/mec_top.def --top-config flow/mec_top_lp/config.mk \
	  --lef $(filter-out %tech_1x_201209.lef,$(call layout_lefs,$(tilelp_LAYOUT_VT))) --release 2.3 --target lp-spare-list \
	  --output doc/spare_cells_lp.rst
