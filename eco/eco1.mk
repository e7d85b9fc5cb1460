# Release 1.1: the channel hold, an ECO on the routed top of release 1.0.
# The patches below change a copy of the sources in the build folder, so
# that the frozen RTL and its flow still rebuild release 1.0 unchanged.
ECO1_BUILD := build/mec_top_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := rtl model tb tests sim design.json

eco1_TOP := mec_top
eco1_SDC := constraints/mec_top.sdc
eco1_SYNTH_VT := $(top_SYNTH_VT)
eco1_DONT_USE = $(top_DONT_USE)
eco1_BLACKBOXES := $(top_BLACKBOXES)
eco1_MACRO_LIBS = $(top_MACRO_LIBS)
eco1_MACRO_LEFS = $(top_MACRO_LEFS)
eco1_RTL = $(addprefix $(ECO1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
eco1_NETLIST := $(ECO1_BUILD)/synth/mec_top.v

# the patched copy, made again whenever a source or a patch changes in
# content; the cases that the patched generator writes are made in the copy
$(ECO1_SRC)/sources.sha256: FORCE
	mkdir -p $(ECO1_SRC)
	find $(ECO1_SOURCES) $(ECO1_PATCHES) -type f ! -name '*.pyc' | sort | xargs sha256sum > $@.new
	cmp -s $@.new $@ || { \
	  find $(ECO1_SRC) -mindepth 1 -maxdepth 1 ! -name '*.sha256*' -exec rm -rf {} + && \
	  cp -r $(ECO1_SOURCES) $(ECO1_SRC)/ && \
	  for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  (cd $(ECO1_SRC) && python3 tests/gen_cases.py > /dev/null) && \
	  python3 eco/design_copy.py $(ECO1_SRC)/design.json --rtl $(ECO1_SRC) --bench $(ECO1_SRC) --data $(ECO1_SRC) \
	    --model $(ECO1_SRC) > $(ECO1_BUILD)/design.json && \
	  mv $@.new $@; }
	rm -f $@.new
	sha256sum $(ECO1_SRC)/rtl/* > $(ECO1_SRC)/rtl.sha256.new
	cmp -s $(ECO1_SRC)/rtl.sha256.new $(ECO1_SRC)/rtl.sha256 || mv $(ECO1_SRC)/rtl.sha256.new $(ECO1_SRC)/rtl.sha256
	rm -f $(ECO1_SRC)/rtl.sha256.new

# synthesis follows the patched RTL's content alone
$(ECO1_SRC)/rtl.sha256: $(ECO1_SRC)/sources.sha256

.PHONY: eco1-src eco1-synth eco1-compat
eco1-src: $(ECO1_SRC)/sources.sha256

# 1.0's bench on 1.1's RTL, with only the ID value and the accesses to 0x018
# expected otherwise, for the runs on 1.1's RTL and netlist (the sign-off
# configuration's variant description=design_compat)
ECO1_COMPAT := $(ECO1_BUILD)/compat
ECO1_COMPAT_PATCHES := $(sort $(wildcard eco/eco1/compat/*.patch))

eco1-compat: $(ECO1_COMPAT)/sources.sha256

$(ECO1_COMPAT)/sources.sha256: $(ECO1_SRC)/sources.sha256 FORCE
	mkdir -p $(ECO1_COMPAT)
	find tb $(ECO1_COMPAT_PATCHES) $(ECO1_SRC)/rtl.sha256 -type f | sort | xargs sha256sum > $@.new
	cmp -s $@.new $@ || { \
	  rm -rf $(ECO1_COMPAT)/tb && cp -r tb $(ECO1_COMPAT)/ && \
	  for patch in $(ECO1_COMPAT_PATCHES); do patch -d $(ECO1_COMPAT) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  python3 eco/design_copy.py $(ECO1_SRC)/design.json --rtl $(ECO1_SRC) --bench $(ECO1_COMPAT) --model $(ECO1_SRC) \
	    > $(ECO1_BUILD)/design_compat.json && \
	  mv $@.new $@; }
	rm -f $@.new

# the patched RTL, synthesized as the top of release 1.0 was
eco1-synth: $(eco1_NETLIST)

$(eco1_NETLIST): $(ECO1_SRC)/rtl.sha256 $(eco1_SDC) tools/synth.tcl flow/common/cells.mk flow/mec_top/level.mk $(top_MACRO_LIBS)
	$(call synthesize,eco1)

# layout ECO on 1.0's routed top
ECO1_START := $(top_RESULTS)/6_final.odb
ECO1_ROUTED := $(top_BUILD)/final/mec_top.v
ECO1_FILL_CELLS := $(foreach vt,L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO1_LEFS = $(call layout_lefs,$(top_LAYOUT_VT)) $(top_MACRO_LEFS)
ECO1_LIBS = $(call slow_libs,$(top_LAYOUT_VT))
# the flow's hold margin, as the top's flow repairs
ECO1_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/mec_top/config.mk)
ECO1_TIMING_ENV = $(ECO1_LAYOUT_ENV) ECO_SDC=$(eco1_SDC) ECO_RC=$(PLATFORM_DIR)/setRC.tcl \
  ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ECO_SLOW_LIBS='$(call slow_libs,$(top_LAYOUT_VT)) $(TILE_VIEWS)/mec_tile_slow.lib $(LIB_DIR)/fakeregfile_64x64.lib' \
  ECO_FAST_LIBS='$(call fast_libs,$(top_LAYOUT_VT)) $(TILE_VIEWS)/mec_tile_fast.lib $(LIB_DIR)/fakeregfile_64x64.lib' \
  ECO_REPAIR_TCL=tools/hold_repair.tcl HOLD_SLACK_MARGIN=$(ECO1_HOLD_MARGIN)
ECO1_LAYOUT_ENV = ECO_ROUTING_TCL=flow/mec_top_eco1/routing.tcl ECO_DETAIL_ROUTE_TCL=flow/mec_top_eco1/detail_route.tcl \
  ECO_FILL_CELLS='$(ECO1_FILL_CELLS)' ECO_CLOCK=clk

ECO1_RESULTS := $(abspath $(ECO1_BUILD)/flow/results/asap7/mec_top/eco1)
ECO1_SPEF := $(ECO1_BUILD)/eco_2_repair.spef

.PHONY: eco1-patch eco1-repair eco1-final
eco1-patch:
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory $(ECO1_BUILD)/eco_1_patch.odb

eco1-repair: eco1-patch
	$(MAKE) --no-print-directory $(ECO1_BUILD)/eco_2_repair.odb

# the flow's own final report and GDS merge on the filled ECO database, then
# the finished layout under final/ as for the levels
eco1-final: eco1-repair
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/mec_top/config.mk) \
	  WORK_HOME=$(abspath $(ECO1_BUILD)/flow) FLOW_VARIANT=eco1 FLOW_HOME=$(FLOW_HOME) $(flow_tool) \
	  NUM_CORES=$(FLOW_THREADS) OR_SEED=$(FLOW_SEED) do-6_report do-gds
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	mkdir -p $(ECO1_BUILD)/final
	for kind in def v sdc spef; do cmp -s $(ECO1_RESULTS)/6_final.$$kind $(ECO1_BUILD)/final/mec_top.$$kind \
	  || cp $(ECO1_RESULTS)/6_final.$$kind $(ECO1_BUILD)/final/mec_top.$$kind || exit 1; done
	cmp -s $(ECO1_RESULTS)/6_final.def $(ECO1_BUILD)/final/mec_top.def && test -f $(ECO1_BUILD)/final/mec_top.gds \
	  || cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/final/mec_top.gds

# the register inputs whose function changes, their new cones and the dead cells
$(ECO1_BUILD)/patch/edits.txt: $(eco1_NETLIST) $(ECO1_ROUTED) flow/mec_top_eco1/cones.py
	mkdir -p $(dir $@)
	python3 flow/mec_top_eco1/cones.py --new $(eco1_NETLIST) --routed $(ECO1_ROUTED) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(ECO1_LEFS)),--lef $(lef)) \
	  $(foreach lib,$(ECO1_LIBS),--lib $(lib)) --folder $(dir $@)

# netlist edits, placement of the new cells, scan and clock, routing and fill
$(ECO1_BUILD)/eco_1_patch.odb: $(ECO1_BUILD)/patch/edits.txt $(ECO1_START) flow/mec_top_eco1/patch.tcl \
    flow/mec_top_eco1/routing.tcl flow/mec_top_eco1/detail_route.tcl
	$(ECO1_LAYOUT_ENV) ECO_START=$(ECO1_START) ECO_EDITS=$< ECO_OUT=$@.new \
	  ECO_FILL=$(ECO1_BUILD)/eco_1_fill.txt ECO_PLACED=$(ECO1_BUILD)/eco_1_placed.txt \
	  ECO_CHAINS_IN=$(top_BUILD)/flow/reports/asap7/mec_top/base/scan_chains.txt ECO_CHAINS_OUT=$(ECO1_BUILD)/scan_chains.txt \
	  ECO_REPORT=$(ECO1_BUILD)/eco_1_patch.txt ECO_DRC_REPORT=$(ECO1_BUILD)/eco_1_patch_drc.rpt \
	  $(layout_script) flow/mec_top_eco1/patch.tcl > $(ECO1_BUILD)/eco_1_patch.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/eco_1_patch.log; exit 1; }
	mv $@.new $@
	cat $(ECO1_BUILD)/eco_1_patch.txt

# timing of the whole top at SS and FF on extracted wiring, and repair of
# every end under the flow's margins
$(ECO1_BUILD)/eco_2_repair.odb: $(ECO1_BUILD)/eco_1_patch.odb flow/mec_top_eco1/repair.tcl tools/hold_repair.tcl \
    flow/mec_top_eco1/routing.tcl flow/mec_top_eco1/detail_route.tcl $(eco1_SDC)
	$(ECO1_TIMING_ENV) ECO_IN=$< ECO_OUT=$@.new ECO_SPEF=$(ECO1_SPEF) \
	  ECO_REPORT=$(ECO1_BUILD)/eco_2_repair.txt ECO_DRC_REPORT=$(ECO1_BUILD)/eco_2_repair_drc.rpt \
	  $(layout_script) flow/mec_top_eco1/repair.tcl > $(ECO1_BUILD)/eco_2_repair.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/eco_2_repair.log; exit 1; }
	mv $@.new $@
	cat $(ECO1_BUILD)/eco_2_repair.txt

# the same timing of 1.0's routed top, for the figures before the ECO
$(ECO1_BUILD)/baseline.txt: $(ECO1_START) flow/mec_top_eco1/repair.tcl $(eco1_SDC)
	mkdir -p $(dir $@)
	$(ECO1_TIMING_ENV) ECO_MEASURE_ONLY=1 ECO_IN=$< ECO_SPEF=$(ECO1_BUILD)/baseline.spef ECO_REPORT=$@ \
	  $(layout_script) flow/mec_top_eco1/repair.tcl > $(ECO1_BUILD)/baseline.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/baseline.log; exit 1; }
	cat $@

# fill, and the flow's constraints of the routed top
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_BUILD)/eco_2_repair.odb flow/mec_top_eco1/fill.tcl
	mkdir -p $(dir $@)
	ECO_IN=$< ECO_OUT=$@.new ECO_FILL=$(ECO1_BUILD)/eco_1_fill.txt ECO_PLACED=$(ECO1_BUILD)/eco_1_placed.txt \
	  ECO_FILL_CELLS='$(ECO1_FILL_CELLS)' ECO_REPORT=$(ECO1_BUILD)/eco_3_fill.txt \
	  $(layout_script) flow/mec_top_eco1/fill.tcl > $(ECO1_BUILD)/eco_3_fill.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/eco_3_fill.log; exit 1; }
	cp $(top_RESULTS)/6_1_fill.sdc $(dir $@)6_1_fill.sdc
	mv $@.new $@
	cat $(ECO1_BUILD)/eco_3_fill.txt

# the project's own checks of the ECO's layout, as for the levels, with the
# patched RTL in the four-state reset run and the bench with the
# synchronizers' late-change model
eco1_BUILD := $(ECO1_BUILD)
eco1_LAYOUT_VT = $(top_LAYOUT_VT)
eco1_CHAINS := $(ECO1_BUILD)/scan_chains.txt
eco1_CHECK_FOLDER := mec_top_eco1
check_eco1_blocks = $(check_top_blocks)
check_eco1_models = $(check_top_models)
check_eco1_more := four-state bench-late hold-buffers
$(eval $(call check_rules,eco1))

.PHONY: check-eco1-four-state check-eco1-bench-late check-eco1-hold-buffers
check-eco1-four-state: eco1-src
	python3 tests/four_state_reset.py --design $(ECO1_SRC)/design.json --work $(CHECKS_BUILD)/eco1_four_state \
	  --cells $(check_cell_models) --models $(check_top_models) --simulate '$(four_state_simulate)'

check-eco1-bench-late: eco1-src
	BENCH_DESIGN=$(ECO1_BUILD)/design.json BENCH_RUNS=$(ECO1_SRC)/tb/runs.txt BENCH_BUILD=$(CHECKS_BUILD)/eco1_bench_late \
	  tests/run_bench.sh

check-eco1-hold-buffers:
	$(call check_exists,$(ECO1_RESULTS)/6_final.odb)
	HOLD_ODB=$(ECO1_RESULTS)/6_final.odb $(layout_script) tests/hold_buffers.tcl | sed -n '/^hold buffers/,$$p'

# flat timing and the hand-off views of release 1.1 (make eco1-handoff)
eco1_SIGNOFF_NAME := mec_top_eco1
eco1_RESULTS_DIR := $(ECO1_RESULTS)
eco1_ROUTE_ODB := $(ECO1_BUILD)/eco_2_repair.odb
ECO1_LEVEL_FOLDERS = FLAT_LEVEL=eco1 FLAT_TILE=tile FLAT_SDC=$(top_SDC) FLAT_SPARE_PREFIX= FLAT_BUILD=$(ECO1_BUILD)/flat \
  HANDOFF=$(ECO1_BUILD)/handoff HANDOFF_CHECK=$(ECO1_BUILD)/handoff_check WORST_BUILD=$(ECO1_BUILD)/worst WORST_VIEWS=$(TILE_VIEWS)

.PHONY: eco1-flat-timing eco1-handoff eco1-handoff-check
eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO1_LEVEL_FOLDERS)

eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_LEVEL_FOLDERS)

eco1-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO1_LEVEL_FOLDERS)

# 1.1's abstract against 1.0's, line by line but for the writer's comment:
# equal pins, outline, obstructions and M7 bands need no new chip floorplan
.PHONY: eco1-lef-compare
# 1.0's hand-off set stands in the folder that its chain in make signoff names
RELEASE10_ABSTRACT = build/handoff/mec_top.lef

eco1-lef-compare:
	$(call check_exists,$(RELEASE10_ABSTRACT) $(ECO1_BUILD)/handoff/mec_top.lef)
	diff <(grep -v '^#' $(RELEASE10_ABSTRACT)) <(grep -v '^#' $(ECO1_BUILD)/handoff/mec_top.lef) \
	  && echo "PASS 1.1's abstract equals 1.0's: $$(grep -c '^ *PIN ' $(RELEASE10_ABSTRACT)) pins, outline, obstructions, bands"

# the control block of the routed 1.1 top with the cells that the ECO added
.PHONY: eco1-picture
eco1-picture:
	$(call check_exists,$(ECO1_BUILD)/final/mec_top.def $(ECO1_BUILD)/eco_1_placed.txt)
	$(PYTHON_EXE) flow/mec_top_eco1/picture.py --def $(ECO1_BUILD)/final/mec_top.def \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(ECO1_LEFS)),--lef $(lef)) \
	  --start $(ECO1_BUILD)/eco_1_placed.txt --area "0 0 110 112.86" --width 800 --output runs/eco1_region.png
