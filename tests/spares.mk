.PHONY: check-tilesp-spares check-topsp-spares check-spares-faults
.PHONY: check-tilelp-spares check-toplp-spares check-tilelp-spares-faults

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

# release 2.3: every row site of the tile, edges included, needs 20 logic
# gates, 4 flops and a clock gate within reach, counted over all islands
tilelp_spare_counts := --gates 20 --flops 4 --clock-gates 1

check-tilelp-spares:
	$(call check_exists,$(call check_def,tilelp))
	$(call check_spares,tilelp,$(call check_def,tilelp),20) $(tilelp_spare_counts)

check-toplp-spares:
	$(call check_exists,$(call check_def,toplp) $(toplp_MACRO_LEFS))
	$(call check_spares,toplp,$(call check_def,toplp),35)

# bad copies of 2.3's tile, short of spares in the core's corner: one
# without the corner island, and one whose flop there is in use, with its
# inputs off the tie as a metal fix leaves them
SPARE_LP_FAULTS = $(CHECKS_BUILD)/spare_faults_lp
spare_lp_island := spare_core_c0_r0
spare_lp_used := $(spare_lp_island)_flop0
spare_count_fault := FAIL region core: [0-9]+ of [0-9]+ row sites have under 20 logic gates or 4 flops or 1 clock gate \
  within 20 um, the worst at \([0-9.]+, [0-9.]+\) with [0-9]+ logic gates?, [0-9]+ flops?, [0-9]+ clock gates?

# The count line holds figures of the layout, so it is matched as a pattern.
# The copy with the flop in use must fail on that line alone.
spare_count_case = $(call check_spares,tilelp,$(2),20) $(tilelp_spare_counts) $(3) > $(SPARE_LP_FAULTS)/$(1).txt; \
  status=$$?; cat $(SPARE_LP_FAULTS)/$(1).txt; \
  faults=$$(grep -c '^FAIL' $(SPARE_LP_FAULTS)/$(1).txt); \
  if [ $$status -eq 1 ] && grep -qxE '$(spare_count_fault)' $(SPARE_LP_FAULTS)/$(1).txt && \
    { [ -z "$(4)" ] || [ $$faults -eq 1 ]; }; then \
    echo "spare count check rejects $(1) as expected"; \
  else \
    echo "FAIL spare count check did not report the short row sites on $(1)$(if $(4), alone)"; exit 1; \
  fi

check-tilelp-spares-faults:
	$(call check_exists,$(call check_def,tilelp))
	mkdir -p $(SPARE_LP_FAULTS)
	python3 tests/spare_faults.py $(call check_def,tilelp) --output $(SPARE_LP_FAULTS)/removed_island.def \
	  --remove-island $(spare_lp_island)
	python3 tests/spare_faults.py $(call check_def,tilelp) --output $(SPARE_LP_FAULTS)/used_flop.def \
	  $(foreach pin,CLK D SE SI,--open-input $(spare_lp_used)/$(pin))
	printf '%s fault case\n' $(spare_lp_used) > $(SPARE_LP_FAULTS)/used.txt
	$(call check_spares,tilelp,$(call check_def,tilelp),20) $(tilelp_spare_counts)
	@$(call spare_count_case,removed_island,$(SPARE_LP_FAULTS)/removed_island.def,,)
	@$(call spare_count_case,used_flop,$(SPARE_LP_FAULTS)/used_flop.def,--used $(SPARE_LP_FAULTS)/used.txt,alone)

# spare cells within reach of every row site, and at the top of release 1.1's cone
.PHONY: spare-reach
spare_reach = python3 tests/spare_reach.py --def $(2) --config flow/$(call level_name,$(1))/config.mk \
  --lef $(call spare_lefs,$(1)) --reach $(3)

# the tile is measured against a fix of 20 logic cells and 4 flops
spare-reach:
	$(call check_exists,$(call check_def,tilesp) $(call check_def,topsp) $(topsp_MACRO_LEFS) $(ECO1_BUILD)/patch/edits.txt)
	$(call spare_reach,tilesp,$(call check_def,tilesp),20) --need 20 4
	$(call spare_reach,topsp,$(call check_def,topsp),35) --cone-edits $(ECO1_BUILD)/patch/edits.txt
