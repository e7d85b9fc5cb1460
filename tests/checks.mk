include tools/fourstate.mk

CHECKS := vt fanout clocks scan
CHECKS_BUILD = $(abspath build/checks)

# the finished layout of level $(1), or a saved step of its flow (CHECK_FROM=3_place)
CHECK_FROM ?= final
check_file = $(if $(filter final,$(CHECK_FROM)),$($(1)_BUILD)/final/$($(1)_TOP).$(2),$($(1)_RESULTS)/$(CHECK_FROM).$(2))
check_def = $(call check_file,$(1),def)
check_netlist = $(call check_file,$(1),v)
check_chains = $(or $($(1)_CHAINS),$($(1)_BUILD)/flow/reports/asap7/$($(1)_TOP)/base/scan_chains.txt)

# the kit's cell models, and what a level's scan run needs beside its own netlist
check_cell_models = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
check_top_blocks = $(tile_BUILD)/final/$(tile_TOP).v
check_top_models = sim/fakeregfile_64x64.sv

# stop with the file's name when an earlier step has not made it yet
check_exists = @for file in $(1); do test -f $$file || { echo "FAIL missing $$file, which the flow has not made yet"; exit 1; }; done

define check_rules
.PHONY: check-$(1) $(foreach check,$(CHECKS),check-$(1)-$(check))

check-$(1):
	@status=0; for check in $(CHECKS) $$(check_$(1)_more); do \
	  $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) check-$(1)-$$$$check || status=1; \
	done; exit $$$$status

check-$(1)-vt:
	$$(call check_exists,$$(call check_def,$(1)))
	python3 tests/check_vt_share.py $$(call check_def,$(1))

check-$(1)-fanout:
	$$(call check_exists,$$(call check_netlist,$(1)))
	python3 tests/check_fanout.py --netlist $$(call check_netlist,$(1)) \
	  --liberty $$(call slow_libs,$$($(1)_LAYOUT_VT)) $$($(1)_MACRO_LIBS)

check-$(1)-clocks:
	$$(call check_exists,$$(call check_def,$(1)))
	python3 tests/check_clock_tree.py --def $$(call check_def,$(1)) --sdc $$($(1)_SDC) \
	  --lef $$(call layout_lefs,$$($(1)_LAYOUT_VT)) $$($(1)_MACRO_LEFS) \
	  --slow-libs $$(call slow_libs,$$($(1)_LAYOUT_VT)) $$($(1)_MACRO_LIBS) \
	  --fast-libs $$(call fast_libs,$$($(1)_LAYOUT_VT)) $$(subst _slow.lib,_fast.lib,$$($(1)_MACRO_LIBS)) \
	  --rc $$(PLATFORM_DIR)/rcx_patterns.rules --work $$(CHECKS_BUILD)/$$(or $$($(1)_CHECK_FOLDER),$$($(1)_TOP)) \
	  --openroad '$$(OPENROAD) -exit -no_init -no_splash -threads $$(FLOW_THREADS)'

check-$(1)-scan:
	$$(call check_exists,$$(call check_netlist,$(1)) $$(check_$(1)_blocks) $$(call check_chains,$(1)))
	python3 tests/scan_shift.py --netlist $$(call check_netlist,$(1)) $$(check_$(1)_blocks) \
	  --chains $$(call check_chains,$(1)) --top $$($(1)_TOP) \
	  --liberty $$(call slow_libs,$$($(1)_LAYOUT_VT)) $$($(1)_MACRO_LIBS) \
	  --cells $$(check_cell_models) --models $$(check_$(1)_models) \
	  --work $$(CHECKS_BUILD)/$$(or $$($(1)_CHECK_FOLDER),$$($(1)_TOP))/scan --simulate '$$(four_state_simulate)'
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# the four-state reset run is of the RTL, and goes with the top, as does
# the bench with the synchronizers' late-change model
check_top_more := four-state bench-late

.PHONY: check-top-bench-late
check-top-bench-late:
	BENCH_BUILD=$(CHECKS_BUILD)/bench_late tests/run_bench.sh

.PHONY: check-top-four-state
check-top-four-state:
	python3 tests/four_state_reset.py --design design.json --work $(CHECKS_BUILD)/four_state \
	  --cells $(check_cell_models) --models $(check_top_models) --simulate '$(four_state_simulate)'
