.PHONY: check-tilesp-spares check-topsp-spares check-spares-faults

# spare check of level $(1) on DEF $(2), with reach $(3) in um
spare_lefs = $(call layout_lefs,$($(1)_LAYOUT_VT)) $($(1)_MACRO_LEFS)
check_spares = python3 tests/check_spares.py --def $(2) --config flow/$(call level_name,$(1))/config.mk \
  --lef $(call spare_lefs,$(1)) --reach $(3)

check-tilesp-spares:
	$(call check_exists,$(call check_def,tilesp))
	$(call check_spares,tilesp,$(call check_def,tilesp),20)

check-topsp-spares:
	$(call check_exists,$(call check_def,topsp) $(topsp_MACRO_LEFS))
	$(call check_spares,topsp,$(call check_def,topsp),35)

# bad copies of the tile
SPARE_FAULTS = $(CHECKS_BUILD)/spare_faults
spare_fault_island := spare_core_c1_r3
spare_fault_input := spare_core_c0_r2_nand1/B

# A bad copy counts only when the check exits 1 with its own fault line,
# because a crash or an unreadable file also exits 1.
spare_fault_case = $(call check_spares,tilesp,$(SPARE_FAULTS)/$(1).def,20) > $(SPARE_FAULTS)/$(1).txt; \
  status=$$?; cat $(SPARE_FAULTS)/$(1).txt; \
  if [ $$status -eq 1 ] && grep -qxF 'FAIL $(2)' $(SPARE_FAULTS)/$(1).txt; then \
    echo "spare check rejects $(1).def as expected"; \
  else \
    echo "FAIL spare check did not report '$(2)' on $(1).def"; exit 1; \
  fi

check-spares-faults:
	$(call check_exists,$(call check_def,tilesp))
	mkdir -p $(SPARE_FAULTS)
	python3 tests/spare_faults.py $(call check_def,tilesp) --output $(SPARE_FAULTS)/removed_island.def \
	  --remove-island $(spare_fault_island)
	python3 tests/spare_faults.py $(call check_def,tilesp) --output $(SPARE_FAULTS)/open_input.def \
	  --open-input $(spare_fault_input)
	$(call check_spares,tilesp,$(call check_def,tilesp),20)
	@$(call spare_fault_case,removed_island,island $(spare_fault_island) is missing (none of its 18 cells))
	@$(call spare_fault_case,open_input,input $(spare_fault_input) is open)

# spare cells within reach of every row site, and at the top of release 1.1's cone
.PHONY: spare-reach
spare_reach = python3 tests/spare_reach.py --def $(2) --config flow/$(call level_name,$(1))/config.mk \
  --lef $(call spare_lefs,$(1)) --reach $(3)

# the tile is measured against a fix of 20 logic cells and 4 flops
spare-reach:
	$(call check_exists,$(call check_def,tilesp) $(call check_def,topsp) $(topsp_MACRO_LEFS) $(ECO1_BUILD)/patch/edits.txt)
	$(call spare_reach,tilesp,$(call check_def,tilesp),20) --need 20 4
	$(call spare_reach,topsp,$(call check_def,topsp),35) --cone-edits $(ECO1_BUILD)/patch/edits.txt
