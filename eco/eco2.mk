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
	PATCH_LIBS='$(call slow_libs,LVT)' PATCH_CELLS='$(addsuffix _ASAP7_75t_L,$(ECO2_SPARE_LOGIC) TIEHIx1 TIELOx1)' \
	  PATCH_RTL=$< PATCH_OUT=$@.new PATCH_CELLS_REPORT=$(ECO2_PATCH)/mapped_cells.txt \
	  $(GATESYN) tools/patch_synth.tcl > $(ECO2_PATCH)/mapped.log 2>&1 || { tail -20 $(ECO2_PATCH)/mapped.log; exit 1; }
	mv $@.new $@
	cat $(ECO2_PATCH)/mapped_cells.txt

# each new cell bound to the nearest free spare of its master within reach,
# clocks, scan enables and the chain hop for the new registers
ECO2_REACH := 35
# buffers in the chain hop from the leaf clock into the flags' gated clock,
# which arrives about 80 ps later at FF (run record, first timing)
ECO2_SCAN_PAD := 3
ECO2_CHAINS_IN := $(topsp_BUILD)/flow/reports/asap7/mec_top/base/scan_chains.txt
$(ECO2_PATCH)/edits.txt: $(ECO2_PATCH)/cells.v $(ECO2_ROUTED) $(ECO2_ROUTED_DEF) flow/mec_top_eco2/bind.py
	python3 flow/mec_top_eco2/bind.py --mapped $< --ports $(ECO2_PATCH)/ports.txt --routed $(ECO2_ROUTED) \
	  --def $(ECO2_ROUTED_DEF) --chains $(ECO2_CHAINS_IN) --reach $(ECO2_REACH) --scan-pad $(ECO2_SCAN_PAD) \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(ECO2_LEFS)),--lef $(lef)) --folder $(dir $@)

# the hand-mapped part of the patch beside the mapped cones of the rest,
# proved equal to the patch's function
$(ECO2_PATCH)/cells.v: $(ECO2_PATCH)/mapped.v flow/mec_top_eco2/patch_cells.v flow/mec_top_eco2/merge.py flow/mec_top_eco2/patch_equal.tcl
	python3 flow/mec_top_eco2/merge.py --mapped $< --hand flow/mec_top_eco2/patch_cells.v \
	  --complements $(ECO2_PATCH)/complements.txt --output $@.new --proof $(ECO2_PATCH)/cells_proof.v
	PATCH_GOLD=$(ECO2_PATCH)/patch.v PATCH_GATE='$@.new $(ECO2_PATCH)/cells_proof.v' PATCH_LIBS='$(call slow_libs,LVT)' \
	  yosys -c flow/mec_top_eco2/patch_equal.tcl > $(ECO2_PATCH)/cells_equal.log 2>&1 \
	  || { tail -20 $(ECO2_PATCH)/cells_equal.log; exit 1; }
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
	  WORK_HOME=$(abspath $(ECO2_BUILD)/flow) FLOW_VARIANT=eco2 FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) \
	  NUM_CORES=$(FLOW_THREADS) OR_SEED=$(FLOW_SEED) do-6_report do-gds
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	mkdir -p $(ECO2_BUILD)/final
	cmp -s $(ECO2_RESULTS)/6_final.def $(ECO2_BUILD)/final/mec_top.def && test -f $(ECO2_BUILD)/final/mec_top.gds \
	  || cp $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/final/mec_top.gds
	for kind in def v sdc spef; do cmp -s $(ECO2_RESULTS)/6_final.$$kind $(ECO2_BUILD)/final/mec_top.$$kind \
	  || cp $(ECO2_RESULTS)/6_final.$$kind $(ECO2_BUILD)/final/mec_top.$$kind || exit 1; done
