FORMAL_BUILD ?= build/verif/formal
FORMAL_JOBS := coef_reset_minimum coef_reset_short shadow_order_last shadow_order_first \
  fabric_guard_minimum fabric_guard_short fabric_guard_soon \
  fabric_guard_minimum_1200 fabric_guard_short_1200 fabric_guard_soon_1200

# each task states the result it must give (sby's expect), so a short reset, a
# reset soon after the last or the first tile's word, which must fail, also
# fails the target if it passes; the fabric guard's tasks named _1200 take the
# 1.2 GHz grade's three or four clk rises per hclk period
.PHONY: formal
formal: $(addprefix $(FORMAL_BUILD)/,$(addsuffix /status,$(FORMAL_JOBS)))
	@grep -H . $^

$(FORMAL_BUILD)/coef_reset_%/status: formal/coef_reset.sby formal/coef_reset.sv formal/icg_model.sv rtl/mec_coef_regs.sv rtl/mec_reset_sync.sv rtl/mec_clock_gate.sv rtl/mec_pkg.sv
	@mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/coef_reset_$* $< $* > $(FORMAL_BUILD)/coef_reset_$*.log 2>&1 || { tail -20 $(FORMAL_BUILD)/coef_reset_$*.log; exit 1; }

$(FORMAL_BUILD)/shadow_order_%/status: formal/shadow_order.sby formal/shadow_order.sv formal/icg_model.sv rtl/mec_update.sv rtl/mec_reset_sync.sv rtl/mec_clock_gate.sv rtl/mec_pkg.sv
	@mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/shadow_order_$* $< $* > $(FORMAL_BUILD)/shadow_order_$*.log 2>&1 || { tail -20 $(FORMAL_BUILD)/shadow_order_$*.log; exit 1; }

$(FORMAL_BUILD)/fabric_guard_%/status: formal/fabric_guard.sby formal/fabric_guard.sv formal/sync_late_pkg.sv rtl/mec_ahb.sv rtl/mec_sync.sv
	@mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/fabric_guard_$* $< $* > $(FORMAL_BUILD)/fabric_guard_$*.log 2>&1 || { tail -20 $(FORMAL_BUILD)/fabric_guard_$*.log; exit 1; }

# release 2.2's saturation flags, proved on its patched copy; the late task
# runs a copy of the update unit whose flags load one cycle after the set
SATURATION_JOBS := saturation_flags_patched saturation_flags_late
SATURATION_LATE_RTL := $(FORMAL_BUILD)/saturation_flags_late_rtl
SATURATION_FILES := formal/saturation_flags.sby formal/saturation_flags.sv formal/saturation_flags_bind.sv formal/icg_model.sv

.PHONY: formal-eco2
formal-eco2: $(addprefix $(FORMAL_BUILD)/,$(addsuffix /status,$(SATURATION_JOBS)))
	@grep -H . $^

$(SATURATION_LATE_RTL)/mec_update.sv: $(ECO2_SRC)/rtl.sha256
	mkdir -p $(dir $@)
	cp $(ECO2_SRC)/rtl/mec_pkg.sv $(ECO2_SRC)/rtl/mec_clock_gate.sv $(dir $@)
	sed -e 's/^\( *\)assign saturation_set\[tile\] = \(.*\);$$/\1always_ff @(posedge clk) saturation_set[tile] <= \2;/' \
	  -e 's/assign saturation_enable = |step_saturated /assign saturation_enable = |saturation_set /' \
	  $(ECO2_SRC)/rtl/mec_update.sv > $@.new
	test "$$(diff $(ECO2_SRC)/rtl/mec_update.sv $@.new | grep -c '^>')" = 2
	mv $@.new $@

$(FORMAL_BUILD)/saturation_flags_patched/status: $(SATURATION_FILES) $(ECO2_SRC)/rtl.sha256
	@mkdir -p $(FORMAL_BUILD)
	FORMAL_RTL=$(ECO2_SRC)/rtl sby -f -d $(FORMAL_BUILD)/saturation_flags_patched $< patched > $(FORMAL_BUILD)/saturation_flags_patched.log 2>&1 \
	  || { tail -20 $(FORMAL_BUILD)/saturation_flags_patched.log; exit 1; }

$(FORMAL_BUILD)/saturation_flags_late/status: $(SATURATION_FILES) $(SATURATION_LATE_RTL)/mec_update.sv
	@mkdir -p $(FORMAL_BUILD)
	FORMAL_RTL=$(SATURATION_LATE_RTL) sby -f -d $(FORMAL_BUILD)/saturation_flags_late $< late > $(FORMAL_BUILD)/saturation_flags_late.log 2>&1 \
	  || { tail -20 $(FORMAL_BUILD)/saturation_flags_late.log; exit 1; }
