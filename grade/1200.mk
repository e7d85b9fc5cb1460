# Release 2.0: release 1.1's function at a 1.2 GHz compute clock, as a second
# implementation of both levels. Its sources are a copy in the build folder:
# 1.0's files with 1.1's patches, then the grade's own.
GRADE_PERIOD := 0.833
GRADE_BUILD := build/mec_1200
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard grade/1200/*.patch))
GRADE_SOURCES := rtl model tb tests sim design.json designs

# the copy is made again whenever a source or a patch changes in content;
# the descriptions name the grade's flows, constraints and clock, and every
# bench run gets the grade's period
$(GRADE_SRC)/sources.sha256: FORCE
	mkdir -p $(GRADE_SRC)
	find $(GRADE_SOURCES) $(GRADE_PATCHES) eco/design_copy.py -type f ! -name '*.pyc' | sort | xargs sha256sum > $@.new
	cmp -s $@.new $@ || { \
	  find $(GRADE_SRC) -mindepth 1 -maxdepth 1 ! -name '*.sha256*' -exec rm -rf {} + && \
	  cp -r $(GRADE_SOURCES) $(GRADE_SRC)/ && \
	  for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  (cd $(GRADE_SRC) && python3 tests/gen_cases.py > /dev/null) && \
	  python3 eco/design_copy.py $(GRADE_SRC)/design.json --rtl $(GRADE_SRC) --bench $(GRADE_SRC) --data $(GRADE_SRC) \
	    --model $(GRADE_SRC) --period clk=$(GRADE_PERIOD) --plusargs +period_ns=$(GRADE_PERIOD) \
	    --flow flow/mec_top_1200/config.mk --sdc constraints/mec_top_1200.sdc > $(GRADE_BUILD)/design.json && \
	  python3 eco/design_copy.py $(GRADE_SRC)/designs/mec_tile.json --rtl $(GRADE_SRC) --bench $(GRADE_SRC) --data $(GRADE_SRC) \
	    --model $(GRADE_SRC) --period clk=$(GRADE_PERIOD) --plusargs +period_ns=$(GRADE_PERIOD) \
	    --flow flow/mec_tile_1200/config.mk --sdc constraints/mec_tile_1200.sdc > $(GRADE_BUILD)/mec_tile.json && \
	  mv $@.new $@; }
	rm -f $@.new
	sha256sum $(GRADE_SRC)/rtl/* > $(GRADE_SRC)/rtl.sha256.new
	cmp -s $(GRADE_SRC)/rtl.sha256.new $(GRADE_SRC)/rtl.sha256 || mv $(GRADE_SRC)/rtl.sha256.new $(GRADE_SRC)/rtl.sha256
	rm -f $(GRADE_SRC)/rtl.sha256.new

# synthesis follows the copied RTL's content alone
$(GRADE_SRC)/rtl.sha256: $(GRADE_SRC)/sources.sha256

.PHONY: grade-src
grade-src: $(GRADE_SRC)/sources.sha256

# the project's own checks of the grade's layouts, as for the levels of 1.0,
# with the grade's RTL in the four-state reset run, the bench with the
# synchronizers' late-change model at the grade's period, and the count of
# hold buffers at the top held under its limit
tile1200_CHECK_FOLDER := mec_tile_1200
top1200_CHECK_FOLDER := mec_top_1200
check_top1200_blocks = $(tile1200_BUILD)/final/mec_tile.v
check_top1200_models = $(check_top_models)
check_top1200_more := four-state bench-late hold-buffers
GRADE_HOLD_LIMIT := 2000

.PHONY: check-top1200-four-state check-top1200-bench-late check-top1200-hold-buffers
check-top1200-four-state: grade-src
	python3 tests/four_state_reset.py --design $(GRADE_SRC)/design.json --work $(CHECKS_BUILD)/grade_four_state \
	  --cells $(check_cell_models) --models $(check_top_models) --simulate '$(four_state_simulate)'

check-top1200-bench-late: grade-src
	BENCH_PERIOD=$(GRADE_PERIOD) BENCH_DESIGN=$(GRADE_BUILD)/design.json BENCH_RUNS=$(GRADE_SRC)/tb/runs.txt \
	  BENCH_BUILD=$(CHECKS_BUILD)/grade_bench_late tests/run_bench.sh

check-top1200-hold-buffers:
	$(call check_exists,$(top1200_RESULTS)/6_final.odb)
	HOLD_ODB=$(top1200_RESULTS)/6_final.odb HOLD_LIMIT=$(GRADE_HOLD_LIMIT) $(layout_script) tests/hold_buffers.tcl \
	  | sed -n '/^hold buffers/,$$p' | tee $(top1200_BUILD)/hold_buffers.txt
	grep -q '^PASS' $(top1200_BUILD)/hold_buffers.txt

# flat timing, worst paths and the hand-off views of release 2.0
top1200_SIGNOFF_NAME := mec_top_1200
tile1200_SIGNOFF_NAME := mec_tile_1200
GRADE_LEVEL_FOLDERS = FLAT_LEVEL=top1200 FLAT_TILE=tile1200 FLAT_SDC=$(top1200_SDC) FLAT_SPARE_PREFIX= FLAT_BUILD=$(GRADE_BUILD)/flat \
  HANDOFF=$(GRADE_BUILD)/handoff HANDOFF_CHECK=$(GRADE_BUILD)/handoff_check \
  WORST_BUILD=$(GRADE_BUILD)/worst WORST_VIEWS=$(GRADE_TILE_VIEWS)

.PHONY: grade-flat-timing grade-worst-paths grade-handoff grade-handoff-check grade-lef-compare
grade-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(GRADE_LEVEL_FOLDERS)

grade-worst-paths:
	$(MAKE) --no-print-directory worst-paths $(GRADE_LEVEL_FOLDERS)

grade-handoff:
	$(MAKE) --no-print-directory handoff $(GRADE_LEVEL_FOLDERS)

grade-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(GRADE_LEVEL_FOLDERS)

# the grade's abstract against 1.1's, line by line but for the writer's
# comment: the same outline, pins, obstructions and M7 bands
grade-lef-compare:
	$(call check_exists,$(ECO1_BUILD)/handoff/mec_top.lef $(GRADE_BUILD)/handoff/mec_top.lef)
	diff <(grep -v '^#' $(ECO1_BUILD)/handoff/mec_top.lef) <(grep -v '^#' $(GRADE_BUILD)/handoff/mec_top.lef) \
	  && echo "PASS 2.0's abstract equals 1.1's: $$(grep -c '^ *PIN ' $(GRADE_BUILD)/handoff/mec_top.lef) pins, outline, obstructions, bands"

# the block's drop per rail, the worst points of both levels added, within
# release 1.1's share, so that the chip keeps 1.35% (VDD) and 1.30% (VSS)
GRADE_DROP_LIMITS := VDD=1.65 VSS=1.70

.PHONY: grade-drop
grade-drop:
	python3 tests/drop_sum.py --report build/signoff/mec_top_1200/report.json --report build/signoff/mec_tile_1200/report.json \
	  $(foreach limit,$(GRADE_DROP_LIMITS),--limit $(limit))

# the routed top of the grade for the run records, about 1,000 pixels wide
.PHONY: grade-picture
grade-picture: build/mec_top_1200/final/mec_top.def
	PICTURE_DEF=$< PICTURE=runs/mec_top_1200_layout.png PICTURE_RESOLUTION=0.49 \
	  PICTURE_LEFS='$(call layout_lefs,$(top1200_LAYOUT_VT)) $(top1200_MACRO_LEFS)' \
	  $(open_script) flow/common/picture.tcl

# the floorplan rules of both levels, as for 1.0: the tile's on its placed
# layout (make tile1200-check), the top's on the router's DEF, which still
# holds the M7 bands
.PHONY: grade-route-check
grade-route-check: top1200-route
	python3 tests/check_top_floorplan.py --def $(top1200_RESULTS)/5_route.def --config flow/mec_top_1200/config.mk \
	  $(foreach lef,$(call layout_lefs,$(top1200_LAYOUT_VT)) $(top1200_MACRO_LEFS),--lef $(lef))

# the SLVT share of each level after every stage: synthesis, placement,
# the tree, routing and the finished layout
GRADE_VT_STAGES := 3_place 4_cts 5_route

.PHONY: grade-vt-stages
grade-vt-stages:
	@status=0; for level in tile1200 top1200; do \
	  $(MAKE) --no-print-directory grade-vt-stages-$$level || status=1; \
	done; exit $$status

grade-vt-stages-%: FORCE
	$(MAKE) --no-print-directory $(foreach stage,$(GRADE_VT_STAGES),$($*_RESULTS)/$(stage).def)
	@status=0; for design in $($*_NETLIST) $(foreach stage,$(GRADE_VT_STAGES),$($*_RESULTS)/$(stage).def) \
	  $($*_BUILD)/final/$($*_TOP).def; do \
	  echo "$$design"; python3 tests/check_vt_share.py $$design | grep -E '^(FIGURE|FAIL)' || status=1; \
	done; exit $$status
