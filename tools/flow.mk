FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# threads of one run; a second run beside it takes FLOW_THREADS=2
FLOW_THREADS ?= 4
SYNTH_EFFORT ?= medium
FLOW_SEED ?= 1

vt_tag = $(patsubst %VT,%,$(1))
fast_libs = $(subst _SS_,_FF_,$(call slow_libs,$(1)))
typical_libs = $(subst _SS_,_TT_,$(call slow_libs,$(1)))
slow_libs = $(foreach vt,$(1),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))

# synthesis of level $(1), at the slow corner
define synthesize
	mkdir -p $(dir $@)
	SYNTH_TOP='$($(1)_TOP)' \
	SYNTH_OUT='$(abspath $(dir $@))' \
	SYNTH_RTL='$($(1)_RTL)' \
	SYNTH_PARAMS='$($(1)_PARAMS)' \
	SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
	SYNTH_LIBS='$(call slow_libs,$($(1)_SYNTH_VT))' \
	SYNTH_MACRO_LIBS='$($(1)_MACRO_LIBS)' \
	SYNTH_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(firstword $($(1)_SYNTH_VT)))_1x_220121a.lef $($(1)_MACRO_LEFS)' \
	SYNTH_RC_TCL='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_DONT_USE='$($(1)_DONT_USE)' \
	SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_$(call vt_tag,$(firstword $($(1)_SYNTH_VT))) H' \
	SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_$(call vt_tag,$(firstword $($(1)_SYNTH_VT))) L' \
	SYNTH_SDC='$(abspath $($(1)_SDC))' \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(dir $@)run.json tools/synth.tcl > $(dir $@)synth.log 2>&1 \
	  || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]' $(dir $@)synth.log || true
endef

# release 2.2's metal-only patch $(1) mapped onto the cells $(2) alone, into
# netlist $(3) with the cell report $(4)
define map_patch
	PATCH_LIBS='$(call slow_libs,LVT)' PATCH_CELLS='$(2)' PATCH_RTL=$(1) PATCH_OUT=$(3) PATCH_CELLS_REPORT=$(4) \
	  $(GATESYN) tools/patch_synth.tcl > $(dir $(3))mapped.log 2>&1 || { tail -20 $(dir $(3))mapped.log; exit 1; }
endef

# the router in place of OpenROAD, for a call of the open flow's Makefile
flow_tool = OPENROAD_EXE=$(LAYPNR)

# the open flow on the router, from the synthesized netlist; the netlist is
# copied in by make so the flow's own synthesis steps never run
flow_results = $(abspath build/$(call level_name,$(1))/flow/results/asap7/$($(1)_TOP)/base)
flow_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(call level_name,$(1))/config.mk) \
  WORK_HOME=$(abspath build/$(call level_name,$(1))/flow) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(FLOW_THREADS) \
  OR_SEED=$(FLOW_SEED) \
  SYNTH_NETLIST_FILES=$(abspath build/$(call level_name,$(1))/synth/$($(1)_TOP).v) \
  -o $(call flow_results,$(1))/1_2_yosys.v \
  -o $(call flow_results,$(1))/1_2_yosys.sdc

# a script of layout commands on a saved step, in the router
layout_script = $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS)

# pictures and checks read DEF in the open tools
open_script = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash
layout_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# equivalence of level $(1)'s netlist $(2) with its RTL, in folder $(3);
# the checker wants real paths and its inputs one folder down
define equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	python3 tools/eqcheck/without_scan_out.py $(2) $(3)/in/netlist.v
	cp -r build/$(call level_name,$(1))/synth/stages $(3)/in/stages
	$(GATESYN) ref --top $($(1)_TOP) $(foreach parameter,$($(1)_PARAMS),-G $(parameter)) \
	  $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
	  $(foreach lib,$(call slow_libs,$($(1)_LAYOUT_VT)) $($(1)_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(3)/in/reference.v --findings $(3)/in/findings.txt \
	  $($(1)_RTL) > $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
	sed -e "s|@TOP@|$($(1)_TOP)|" \
	  -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(call slow_libs,$($(1)_LAYOUT_VT)) $($(1)_MACRO_LIBS),'$(lib)'))|" \
	  -e "s|@THREADS@|$(FLOW_THREADS)|" tools/eqcheck/job.yaml > $(3)/job.yaml
	cd $(3) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -3 $(3)/eqcheck.log
endef

# release 2.2's patch cells and proof view $(2) against the patch's function
# $(1), in folder $(3), where the checker must end with exit $(4): 0 for
# equal, 1 for a difference found
define patch_equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(1) $(3)/in/patch.v
	cp $(firstword $(2)) $(3)/in/cells.v
	python3 tools/eqcheck/inverted_inputs.py $(lastword $(2)) $(3)/in/cells_proof.v
	sed -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(call slow_libs,LVT),'$(lib)'))|" \
	  -e "s|@THREADS@|$(FLOW_THREADS)|" tools/eqcheck/patch_job.yaml > $(3)/job.yaml
	cd $(3) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; \
	  [ $$status -eq $(4) ] || { tail -20 eqcheck.log; echo "equivalence: exit $$status, expected $(4)"; exit 1; }; }
endef

patch_equivalence_files := tools/eqcheck/patch_job.yaml tools/eqcheck/inverted_inputs.py

comma := ,
empty :=
space := $(empty) $(empty)
