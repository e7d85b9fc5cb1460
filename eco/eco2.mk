# Release 2.2: the per-channel saturation flags, a metal-only ECO on the
# routed top of release 2.1 with its spare cells. The patches below change a
# copy of 2.1's sources (the grade's copy) in the build folder, so that 2.1
# and the releases before it still rebuild unchanged.
ECO2_BUILD := build/mec_top_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES := rtl model tb tests sim design.json designs

eco2_TOP := mec_top
eco2_SDC := constraints/mec_top_1200.sdc
eco2_SYNTH_VT := $(top1200_SYNTH_VT)
eco2_DONT_USE = $(top1200_DONT_USE)
eco2_BLACKBOXES := mec_tile
eco2_MACRO_LIBS = $(topsp_MACRO_LIBS)
eco2_MACRO_LEFS = $(topsp_MACRO_LEFS)
eco2_RTL = $(addprefix $(ECO2_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
eco2_NETLIST := $(ECO2_BUILD)/synth/mec_top.v

# the patched copy, made again whenever 2.1's copy or a patch changes in
# content; the cases that the patched generator writes are made in the copy
$(ECO2_SRC)/sources.sha256: $(GRADE_SRC)/sources.sha256 FORCE
	mkdir -p $(ECO2_SRC)
	{ cat $(GRADE_SRC)/sources.sha256; find $(ECO2_PATCHES) eco/design_copy.py -type f | sort | xargs sha256sum; } > $@.new
	cmp -s $@.new $@ || { \
	  find $(ECO2_SRC) -mindepth 1 -maxdepth 1 ! -name '*.sha256*' -exec rm -rf {} + && \
	  (cd $(GRADE_SRC) && cp -r $(ECO2_SOURCES) $(abspath $(ECO2_SRC))/) && \
	  for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  (cd $(ECO2_SRC) && python3 tests/gen_cases.py > /dev/null) && \
	  python3 eco/design_copy.py $(ECO2_SRC)/design.json --rtl $(ECO2_SRC) --bench $(ECO2_SRC) --data $(ECO2_SRC) \
	    --model $(ECO2_SRC) --period clk=$(GRADE_PERIOD) --plusargs +period_ns=$(GRADE_PERIOD) \
	    --flow flow/mec_top_spares/config.mk --sdc $(eco2_SDC) > $(ECO2_BUILD)/design.json && \
	  mv $@.new $@; }
	rm -f $@.new
	sha256sum $(ECO2_SRC)/rtl/* > $(ECO2_SRC)/rtl.sha256.new
	cmp -s $(ECO2_SRC)/rtl.sha256.new $(ECO2_SRC)/rtl.sha256 || mv $(ECO2_SRC)/rtl.sha256.new $(ECO2_SRC)/rtl.sha256
	rm -f $(ECO2_SRC)/rtl.sha256.new

# synthesis follows the patched RTL's content alone
$(ECO2_SRC)/rtl.sha256: $(ECO2_SRC)/sources.sha256

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_SRC)/sources.sha256

# the patched RTL, synthesized as the top of release 2.1 was
eco2-synth: $(eco2_NETLIST)

$(eco2_NETLIST): $(ECO2_SRC)/rtl.sha256 $(eco2_SDC) tools/synth.tcl flow/common/cells.mk flow/mec_top_1200/level.mk $(topsp_MACRO_LIBS)
	$(call synthesize,eco2)

# layout ECO on 2.1's routed top, with its spare cells
ECO2_START := $(topsp_RESULTS)/6_final.odb
ECO2_ROUTED := $(topsp_BUILD)/final/mec_top.v
ECO2_ROUTED_DEF := $(topsp_BUILD)/final/mec_top.def
ECO2_LEFS = $(call layout_lefs,$(topsp_LAYOUT_VT)) $(topsp_MACRO_LEFS)
ECO2_LIBS = $(call slow_libs,$(topsp_LAYOUT_VT))
ECO2_PATCH := $(ECO2_BUILD)/patch

# the changed register inputs and the new registers, with their cones cut at
# the routed design's nets
$(ECO2_PATCH)/patch.v: $(eco2_NETLIST) $(ECO2_ROUTED) flow/mec_top_eco2/cones.py flow/mec_top_eco1/cones.py
	mkdir -p $(dir $@)
	python3 flow/mec_top_eco2/cones.py --new $(eco2_NETLIST) --routed $(ECO2_ROUTED) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(ECO2_LEFS)),--lef $(lef)) \
	  $(foreach lib,$(ECO2_LIBS),--lib $(lib)) --folder $(dir $@)

# timing at SS and FF on extracted wiring, with the slack at the patch's points
ECO2_TIMING_ENV = ECO_SDC=$(eco2_SDC) ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ECO_SLOW_LIBS='$(call slow_libs,$(topsp_LAYOUT_VT)) $(SPARES_TILE_VIEWS)/mec_tile_slow.lib $(LIB_DIR)/fakeregfile_64x64.lib' \
  ECO_FAST_LIBS='$(call fast_libs,$(topsp_LAYOUT_VT)) $(SPARES_TILE_VIEWS)/mec_tile_fast.lib $(LIB_DIR)/fakeregfile_64x64.lib'

$(ECO2_PATCH)/points.txt: $(ECO2_PATCH)/patch.v
	{ awk '$$1 == "input" && $$3 == "net" { print "net", $$4 }' $(ECO2_PATCH)/ports.txt; \
	  awk '$$1 == "output" && $$3 == "pin" { print "pin", $$4 "/" $$5 }' $(ECO2_PATCH)/ports.txt; } > $@

# the same timing of 2.1's routed top, for the figures before the ECO
$(ECO2_BUILD)/baseline.txt: $(ECO2_START) $(ECO2_PATCH)/points.txt flow/mec_top_eco2/timing.tcl $(eco2_SDC)
	$(ECO2_TIMING_ENV) ECO_LABEL="2.1 routed" ECO_IN=$< ECO_SPEF=$(ECO2_BUILD)/baseline.spef ECO_REPORT=$@.new \
	  ECO_POINTS=$(ECO2_PATCH)/points.txt $(layout_script) flow/mec_top_eco2/timing.tcl > $(ECO2_BUILD)/baseline.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/baseline.log; exit 1; }
	mv $@.new $@
	cat $@

# the patch mapped onto the masters of the spare islands
ECO2_SPARE_LOGIC := NAND2x1 NOR2x1 INVx1 AOI22x1 XOR2x1 BUFx4
$(ECO2_PATCH)/mapped.v: $(ECO2_PATCH)/patch.v tools/patch_synth.tcl
	$(call map_patch,$<,$(addsuffix _ASAP7_75t_L,$(ECO2_SPARE_LOGIC) TIEHIx1 TIELOx1),$@.new,$(ECO2_PATCH)/mapped_cells.txt)
	mv $@.new $@
	cat $(ECO2_PATCH)/mapped_cells.txt

# each new cell bound to the nearest free spare of its master within reach,
# clocks, scan enables and the chain hop for the new registers
ECO2_REACH := 35
# The clock gate has a copy in each island that holds a flag, driving that
# island's flag alone, because one spare gate driving all eight flags was
# 80 ps late at FF and broke the clock slew limit (run record, clock of the
# flags). The copies take their clock from the input of the nearest leaf
# buffer, so no pad is needed in the chain hop into the flags.
ECO2_GATE_LEVELS := 1
ECO2_GATE_COPIES := 1
ECO2_SCAN_PAD := 0
ECO2_CHAINS_IN := $(topsp_BUILD)/flow/reports/asap7/mec_top/base/scan_chains.txt
$(ECO2_PATCH)/edits.txt: $(ECO2_PATCH)/cells.v $(ECO2_ROUTED) $(ECO2_ROUTED_DEF) flow/mec_top_eco2/bind.py
	python3 flow/mec_top_eco2/bind.py --mapped $< --ports $(ECO2_PATCH)/ports.txt --complements $(ECO2_PATCH)/complements.txt \
	  --routed $(ECO2_ROUTED) \
	  --def $(ECO2_ROUTED_DEF) --chains $(ECO2_CHAINS_IN) --reach $(ECO2_REACH) --scan-pad $(ECO2_SCAN_PAD) --gate-levels $(ECO2_GATE_LEVELS) $(if $(ECO2_GATE_COPIES),--gate-copies) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(ECO2_LEFS)),--lef $(lef)) --folder $(dir $@)

# the hand-mapped part of the patch beside the mapped cones of the rest,
# proved equal to the patch's function; the same proof must find the
# difference when channels 0 and 1 take each other's clear
$(ECO2_PATCH)/cells.v: $(ECO2_PATCH)/mapped.v flow/mec_top_eco2/patch_cells.v flow/mec_top_eco2/merge.py $(patch_equivalence_files)
	python3 flow/mec_top_eco2/merge.py --mapped $< --hand flow/mec_top_eco2/patch_cells.v \
	  --complements $(ECO2_PATCH)/complements.txt --output $@.new --proof $(ECO2_PATCH)/cells_proof.v
	$(call patch_equivalence,$(ECO2_PATCH)/patch.v,$@.new $(ECO2_PATCH)/cells_proof.v,$(realpath $(ECO2_PATCH))/equal,0)
	sed -e '/hand_drop_0 /s/h_clear_0/h_clear_1/' -e '/hand_drop_1 /s/h_clear_1/h_clear_0/' $@.new > $(ECO2_PATCH)/cells_swapped.v
	test "$$(diff $@.new $(ECO2_PATCH)/cells_swapped.v | grep -c '^>')" = 2
	$(call patch_equivalence,$(ECO2_PATCH)/patch.v,$(ECO2_PATCH)/cells_swapped.v $(ECO2_PATCH)/cells_proof.v,$(realpath $(ECO2_PATCH))/swapped,1)
	mv $@.new $@

# the edits on 2.1's routed database, and the touched nets routed again from
# M2 to M7 outside the M7 bands
ECO2_LAYOUT_ENV = ECO_ROUTING_TCL=flow/mec_top_eco1/routing.tcl ECO_DETAIL_ROUTE_TCL=flow/mec_top_eco1/detail_route.tcl

$(ECO2_BUILD)/eco_1_rewire.odb: $(ECO2_PATCH)/edits.txt $(ECO2_START) flow/mec_top_eco2/rewire.tcl \
    flow/mec_top_eco1/routing.tcl flow/mec_top_eco1/detail_route.tcl
	$(ECO2_LAYOUT_ENV) ECO_START=$(ECO2_START) ECO_EDITS=$< ECO_OUT=$@.new ECO_TOUCHED=$(ECO2_BUILD)/eco_1_touched.txt \
	  ECO_REPORT=$(ECO2_BUILD)/eco_1_rewire.txt ECO_DRC_REPORT=$(ECO2_BUILD)/eco_1_rewire_drc.rpt \
	  $(layout_script) flow/mec_top_eco2/rewire.tcl > $(ECO2_BUILD)/eco_1_rewire.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/eco_1_rewire.log; exit 1; }
	mv $@.new $@
	cat $(ECO2_BUILD)/eco_1_rewire.txt

# timing of the patched top
$(ECO2_BUILD)/eco_1_timing.txt: $(ECO2_BUILD)/eco_1_rewire.odb $(ECO2_PATCH)/points.txt flow/mec_top_eco2/timing.tcl $(eco2_SDC)
	$(ECO2_TIMING_ENV) ECO_LABEL="2.2 patched" ECO_IN=$< ECO_SPEF=$(ECO2_BUILD)/eco_1_rewire.spef ECO_REPORT=$@.new \
	  ECO_POINTS=$(ECO2_PATCH)/points.txt $(layout_script) flow/mec_top_eco2/timing.tcl > $(ECO2_BUILD)/eco_1_timing.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/eco_1_timing.log; exit 1; }
	mv $@.new $@
	cat $@

# the flow's own final report and GDS merge on the patched database, with
# 2.1's constraints and its fill as it stands, then the finished layout under
# final/ as for the levels
ECO2_RESULTS := $(abspath $(ECO2_BUILD)/flow/results/asap7/mec_top/eco2)

.PHONY: eco2-rewire eco2-final
eco2-rewire:
	$(MAKE) --no-print-directory topsp-final
	$(MAKE) --no-print-directory $(ECO2_BUILD)/eco_1_rewire.odb $(ECO2_BUILD)/eco_1_timing.txt

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_BUILD)/eco_1_rewire.odb
	mkdir -p $(dir $@)
	cp $(topsp_RESULTS)/6_1_fill.sdc $(dir $@)6_1_fill.sdc
	cp $< $@

eco2-final: eco2-rewire
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/mec_top_spares/config.mk) \
	  WORK_HOME=$(abspath $(ECO2_BUILD)/flow) FLOW_VARIANT=eco2 FLOW_HOME=$(FLOW_HOME) $(flow_tool) \
	  NUM_CORES=$(FLOW_THREADS) OR_SEED=$(FLOW_SEED) do-6_report do-gds
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	mkdir -p $(ECO2_BUILD)/final
	cmp -s $(ECO2_RESULTS)/6_final.def $(ECO2_BUILD)/final/mec_top.def && test -f $(ECO2_BUILD)/final/mec_top.gds \
	  || cp $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/final/mec_top.gds
	for kind in def v sdc spef; do cmp -s $(ECO2_RESULTS)/6_final.$$kind $(ECO2_BUILD)/final/mec_top.$$kind \
	  || cp $(ECO2_RESULTS)/6_final.$$kind $(ECO2_BUILD)/final/mec_top.$$kind || exit 1; done

# the project's own checks of the ECO's layout, as for the levels, with the
# patched RTL in the four-state reset run and the bench with the
# synchronizers' late-change model, and the spare check on the spares left
eco2_BUILD := $(ECO2_BUILD)
eco2_RESULTS := $(ECO2_RESULTS)
eco2_LAYOUT_VT = $(topsp_LAYOUT_VT)
eco2_CHAINS := $(ECO2_PATCH)/scan_chains.txt
eco2_CHECK_FOLDER := mec_top_eco2
check_eco2_blocks = $(check_topsp_blocks)
check_eco2_models = $(check_top_models)
check_eco2_more := four-state bench-late hold-buffers spares
$(eval $(call check_rules,eco2))

.PHONY: check-eco2-four-state check-eco2-bench-late check-eco2-hold-buffers check-eco2-spares
check-eco2-four-state: eco2-src
	python3 tests/four_state_reset.py --design $(ECO2_SRC)/design.json --work $(CHECKS_BUILD)/eco2_four_state \
	  --cells $(check_cell_models) --models $(check_top_models) --simulate '$(four_state_simulate)'

check-eco2-bench-late: eco2-src
	BENCH_PERIOD=$(GRADE_PERIOD) BENCH_DESIGN=$(ECO2_BUILD)/design.json BENCH_RUNS=$(ECO2_SRC)/tb/runs.txt \
	  BENCH_BUILD=$(CHECKS_BUILD)/eco2_bench_late tests/run_bench.sh

check-eco2-hold-buffers:
	$(call check_exists,$(ECO2_RESULTS)/6_final.odb)
	HOLD_ODB=$(ECO2_RESULTS)/6_final.odb HOLD_LIMIT=$(GRADE_HOLD_LIMIT) $(layout_script) tests/hold_buffers.tcl \
	  | sed -n '/^hold buffers/,$$p' | tee $(ECO2_BUILD)/hold_buffers.txt
	grep -q '^PASS' $(ECO2_BUILD)/hold_buffers.txt

# the spares that the patch leaves, as 2.1's spare check judges them
$(ECO2_PATCH)/used.txt: $(ECO2_PATCH)/edits.txt
	awk '$$1 == "bind" { print $$3, $$2 }' $< | sort > $@

check-eco2-spares: $(ECO2_PATCH)/used.txt
	$(call check_exists,$(call check_def,eco2) $(topsp_MACRO_LEFS))
	python3 tests/check_spares.py --def $(call check_def,eco2) --config flow/mec_top_spares/config.mk \
	  --lef $(call spare_lefs,topsp) --reach 35 --used $<

# flat timing, worst paths and the hand-off views of release 2.2, with 2.1's
# tile; flat timing leaves out the spare flops that no clock reaches and
# counts them, and times the ten that the patch uses
eco2_SIGNOFF_NAME := mec_top_eco2
eco2_RESULTS_DIR := $(ECO2_RESULTS)
eco2_ROUTE_ODB := $(ECO2_BUILD)/eco_1_rewire.odb
ECO2_LEVEL_FOLDERS = FLAT_LEVEL=eco2 FLAT_TILE=tilesp FLAT_SDC=$(eco2_SDC) FLAT_SPARE_PREFIX=spare_ FLAT_BUILD=$(ECO2_BUILD)/flat \
  HANDOFF=$(ECO2_BUILD)/handoff HANDOFF_CHECK=$(ECO2_BUILD)/handoff_check \
  WORST_BUILD=$(ECO2_BUILD)/worst WORST_VIEWS=$(SPARES_TILE_VIEWS)

.PHONY: eco2-flat-timing eco2-worst-paths eco2-handoff eco2-handoff-check eco2-lef-compare
eco2-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO2_LEVEL_FOLDERS)

eco2-worst-paths:
	$(MAKE) --no-print-directory worst-paths $(ECO2_LEVEL_FOLDERS)

eco2-handoff:
	$(MAKE) --no-print-directory handoff $(ECO2_LEVEL_FOLDERS)

eco2-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO2_LEVEL_FOLDERS)

# 2.2's abstract against 2.1's, line by line but for the writer's comment
eco2-lef-compare:
	$(call check_exists,$(SPARES_BUILD)/handoff/mec_top.lef $(ECO2_BUILD)/handoff/mec_top.lef)
	diff <(grep -v '^#' $(SPARES_BUILD)/handoff/mec_top.lef) <(grep -v '^#' $(ECO2_BUILD)/handoff/mec_top.lef) \
	  && echo "PASS 2.2's abstract equals 2.1's: $$(grep -c '^ *PIN ' $(ECO2_BUILD)/handoff/mec_top.lef) pins, outline, obstructions, bands"

# the base layers of 2.2 against 2.1's, and the layers whose wiring differs
.PHONY: eco2-base-compare eco2-upper-layers
eco2-base-compare:
	$(call check_exists,$(ECO2_BUILD)/final/mec_top.gds $(ECO2_BUILD)/final/mec_top.def)
	$(MAKE) --no-print-directory base-compare-top OTHER_GDS=$(ECO2_BUILD)/final/mec_top.gds OTHER_DEF=$(ECO2_BUILD)/final/mec_top.def

eco2-upper-layers:
	$(call check_exists,$(topsp_BUILD)/final/mec_top.def $(ECO2_BUILD)/final/mec_top.def)
	python3 tests/upper_layers.py --base-def $(topsp_BUILD)/final/mec_top.def --other-def $(ECO2_BUILD)/final/mec_top.def

# the drop of both levels added, within release 1.1's share, and the M7
# bands on the patched top's DEF
.PHONY: eco2-drop eco2-route-check
eco2-drop:
	python3 tests/drop_sum.py --report build/signoff/mec_top_eco2/report.json --report build/signoff/mec_tile_spares/report.json \
	  $(foreach limit,$(GRADE_DROP_LIMITS),--limit $(limit))

$(ECO2_BUILD)/eco_1_rewire.def: $(ECO2_BUILD)/eco_1_rewire.odb flow/common/export.tcl
	EXPORT_ODB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(@:.def=.v) $(layout_script) flow/common/export.tcl > $(ECO2_BUILD)/export.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/export.log; exit 1; }

eco2-route-check: $(ECO2_BUILD)/eco_1_rewire.def
	python3 tests/check_top_floorplan.py --def $< --config flow/mec_top_spares/config.mk \
	  $(foreach lef,$(call layout_lefs,$(topsp_LAYOUT_VT)) $(topsp_MACRO_LEFS),--lef $(lef))

# The bind step stops when a master is needed more often than free spares of
# it stand in reach: the patch mapped by synthesis alone, without the
# hand-mapped part, needs more NOR2 and INV than stand in reach, and must stop
# with that line.
.PHONY: check-eco2-bind-stop
check-eco2-bind-stop: $(ECO2_PATCH)/mapped.v $(ECO2_PATCH)/edits.txt
	mkdir -p $(CHECKS_BUILD)/eco2_bind_stop
	python3 flow/mec_top_eco2/bind.py --mapped $< --ports $(ECO2_PATCH)/ports.txt --complements $(ECO2_PATCH)/complements.txt \
	  --routed $(ECO2_ROUTED) --def $(ECO2_ROUTED_DEF) --chains $(ECO2_CHAINS_IN) --reach $(ECO2_REACH) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(ECO2_LEFS)),--lef $(lef)) --folder $(CHECKS_BUILD)/eco2_bind_stop \
	  > $(CHECKS_BUILD)/eco2_bind_stop/log.txt 2>&1; status=$$?; cat $(CHECKS_BUILD)/eco2_bind_stop/log.txt; \
	  if [ $$status -eq 1 ] && grep -q '^bind: .* needed [0-9]* times, [0-9]* free in reach' $(CHECKS_BUILD)/eco2_bind_stop/log.txt; then \
	    echo "PASS bind stops on a patch that needs more of a master than stands in reach"; \
	  else echo "FAIL bind did not stop on the over-large patch"; exit 1; fi

# the control block with the spares that the patch uses
.PHONY: eco2-picture
eco2-picture: $(ECO2_PATCH)/used.txt
	$(call check_exists,$(ECO2_BUILD)/final/mec_top.def $(topsp_MACRO_LEFS))
	$(PYTHON_EXE) tests/spare_picture.py --def $(ECO2_BUILD)/final/mec_top.def --config flow/mec_top_spares/config.mk \
	  --lef $(call layout_lefs,$(topsp_LAYOUT_VT)) $(topsp_MACRO_LEFS) --area 0 0 80 112.86 --height 500 \
	  --used $< --output runs/mec_top_eco2_control.png

# the spare list of the integration notes, with the spares that 2.2 uses
.PHONY: eco2-spare-list
eco2-spare-list: $(ECO2_PATCH)/used.txt
	$(call check_exists,$(SPARE_TILE_DEF) $(ECO2_BUILD)/final/mec_top.def)
	python3 tests/spare_list.py --tile-def $(SPARE_TILE_DEF) --tile-config flow/$(tilesp_NAME)/config.mk \
	  --top-def $(ECO2_BUILD)/final/mec_top.def --top-config flow/$(topsp_NAME)/config.mk \
	  --lef $(SPARE_CELL_LEFS) --used $< --release 2.2 --output doc/spare_cells.rst

# 2.1's bench on 2.2's RTL and netlist, with only ID and STATUS[15:8]
# expected otherwise (the sign-off configuration's variant
# description=design_compat); 2.1's description gives its twelve runs
ECO2_COMPAT := $(ECO2_BUILD)/compat
ECO2_COMPAT_PATCHES := $(sort $(wildcard eco/eco2/compat/*.patch))

.PHONY: eco2-compat
eco2-compat: $(ECO2_COMPAT)/sources.sha256

$(ECO2_COMPAT)/sources.sha256: $(ECO2_SRC)/sources.sha256 FORCE
	mkdir -p $(ECO2_COMPAT)
	{ cat $(GRADE_SRC)/sources.sha256 $(ECO2_SRC)/rtl.sha256; find $(ECO2_COMPAT_PATCHES) eco/eco2.mk -type f | sort | xargs sha256sum; } > $@.new
	cmp -s $@.new $@ || { \
	  rm -rf $(ECO2_COMPAT)/tb && cp -r $(GRADE_SRC)/tb $(ECO2_COMPAT)/ && \
	  for patch in $(ECO2_COMPAT_PATCHES); do patch -d $(ECO2_COMPAT) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  python3 eco/design_copy.py $(GRADE_SRC)/design.json --rtl $(ECO2_SRC) --bench $(ECO2_COMPAT) --data $(GRADE_SRC) \
	    --model $(GRADE_SRC) --period clk=$(GRADE_PERIOD) --plusargs +period_ns=$(GRADE_PERIOD) \
	    --flow flow/mec_top_spares/config.mk --sdc $(eco2_SDC) > $(ECO2_BUILD)/design_compat.json && \
	  mv $@.new $@; }
	rm -f $@.new

# release 2.2 alone, on 2.1's routed top: the ECO to GDS, its sign-off, 2.1's
# bench on its RTL and netlist, the own checks, flat timing with 2.1's tile,
# the hand-off views and their chip load, the drop of both levels added, the
# base layers against 2.1's, the bind step's stop on an over-large patch and
# the abstract against 2.1's
.PHONY: eco2-signoff
eco2-signoff:
	$(MAKE) --no-print-directory eco2-final
	signoff run signoff/mec_top_eco2.toml -j $(FLOW_THREADS) --record
	$(MAKE) --no-print-directory eco2-compat
	signoff run signoff/mec_top_eco2.toml -D description=design_compat --only bench,gatesim -j $(FLOW_THREADS) \
	  --out build/signoff/mec_top_eco2_compat
	$(MAKE) --no-print-directory -k check-eco2 check-eco2-bind-stop eco2-route-check eco2-base-compare eco2-upper-layers
	$(MAKE) --no-print-directory eco2-flat-timing eco2-handoff eco2-handoff-check eco2-drop eco2-lef-compare

# CI: the patched copy's description, bench and the lock, and the early
# constraint check on the patched RTL's netlist, synthesized with the tile as
# an empty box
CI_ECO2_NETLIST := build/ci_top_eco2/synth/mec_top.v

.PHONY: ci-eco2
ci-eco2: eco2-src
	signoff run signoff/mec_top_eco2.toml --only lock,design,bench --out build/signoff/ci_mec_top_eco2 -j 4
	$(MAKE) --no-print-directory eco2-synth eco2_NETLIST=$(CI_ECO2_NETLIST) \
	  eco2_MACRO_LIBS=$(LIB_DIR)/fakeregfile_64x64.lib eco2_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	signoff run signoff/mec_top_eco2.toml --early $(CI_ECO2_NETLIST) --out build/signoff/ci_mec_top_eco2.early
