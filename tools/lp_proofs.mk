# included after lp/lp.mk, whose copies it reads
LP_PROOFS := build/mec_lp/proofs
LP_PROOF_LIBS = $(call slow_libs,LVT)
# the grade's clock, in ps
LP_PROOF_PERIOD := 833

lp_sram_TOP := mec_sram_64x64
lp_estimator_TOP := mec_estimator

# sources of each design of a unit
lp_sram_base = $(LP_BASE)/rtl/mec_sram_64x64.sv $(LP_BASE)/sim/fakeregfile_64x64.sv
lp_sram_low_power = $(LP_SRC)/rtl/mec_sram_64x64.sv $(LP_SRC)/rtl/mec_clock_gate.sv $(LP_SRC)/sim/fakeregfile_64x64.sv
lp_sram_mutant = $(LP_PROOFS)/mutants/mec_sram_64x64.sv $(LP_SRC)/rtl/mec_clock_gate.sv $(LP_SRC)/sim/fakeregfile_64x64.sv
lp_estimator_base = $(addprefix $(LP_BASE)/rtl/,mec_pkg.sv mec_clock_gate.sv mec_estimator.sv)
lp_estimator_low_power = $(addprefix $(LP_SRC)/rtl/,mec_pkg.sv mec_clock_gate.sv mec_estimator.sv)
lp_estimator_mutant = $(addprefix $(LP_SRC)/rtl/,mec_pkg.sv mec_clock_gate.sv) $(LP_PROOFS)/mutants/mec_estimator.sv

# each unit's sources by content, so that a change elsewhere in the copies
# starts no proof
$(LP_PROOFS)/%.sha256: $(LP_BASE)/sources.sha256 $(LP_SRC)/sources.sha256 FORCE
	mkdir -p $(dir $@)
	sha256sum $(lp_$*_base) $(lp_$*_low_power) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# mutants, each one line of the patched copy
$(LP_PROOFS)/mutants/mec_sram_64x64.sv: $(LP_PROOFS)/sram.sha256 tools/lp_proofs.mk
	mkdir -p $(dir $@)
	sed '/\.enable /s/(macro_read_enable | macro_write_enable)/(macro_read_enable)/' $(LP_SRC)/rtl/mec_sram_64x64.sv > $@.new
	test "$$(diff $(LP_SRC)/rtl/mec_sram_64x64.sv $@.new | grep -c '^>')" = 1
	mv $@.new $@

$(LP_PROOFS)/mutants/mec_estimator.sv: $(LP_PROOFS)/estimator.sha256 tools/lp_proofs.mk
	mkdir -p $(dir $@)
	sed '/assign strobe_enable/s/ || strobe_q//' $(LP_SRC)/rtl/mec_estimator.sv > $@.new
	test "$$(diff $(LP_SRC)/rtl/mec_estimator.sv $@.new | grep -c '^>')" = 1
	mv $@.new $@

# reference of design $(2) of unit $(1), as the checker reads RTL
define lp_reference_rule
$(LP_PROOFS)/reference_$(1)_$(2)/reference.v: $(LP_PROOFS)/$(1).sha256 tools/lp_proofs.mk
	rm -rf $$(dir $$@)
	mkdir -p $$(dir $$@)
	$(GATESYN) ref --top $(lp_$(1)_TOP) $$(foreach lib,$(LP_PROOF_LIBS),--lib $$(lib)) \
	  -o $$@ --findings $$(dir $$@)findings.txt $(lp_$(1)_$(2)) > $$(dir $$@)reference.log 2>&1 \
	  || { tail -20 $$(dir $$@)reference.log; exit 1; }
endef

# netlist of design $(2) of unit $(1), registers kept by name and polarity
define lp_netlist_rule
$(LP_PROOFS)/netlist_$(1)_$(2)/netlist.v: $(LP_PROOFS)/$(1).sha256 $(filter $(LP_PROOFS)/%,$(lp_$(1)_$(2))) tools/lp_proofs.mk
	rm -rf $$(dir $$@)
	mkdir -p $$(dir $$@)
	$(GATESYN) --top $(lp_$(1)_TOP) $$(foreach lib,$(LP_PROOF_LIBS),--lib $$(lib)) --period $(LP_PROOF_PERIOD) \
	  --registers keep --same-polarity --provable --threads $(FLOW_THREADS) --stages $$(dir $$@)stages \
	  -o $$@ $(lp_$(1)_$(2)) > $$(dir $$@)synth.log 2>&1 || { tail -20 $$(dir $$@)synth.log; exit 1; }
endef

# job $(1): reference $(3) of unit $(2) against netlist $(4), which must
# end with exit $(5); the checker wants real paths and its inputs one
# folder down
define lp_job_rule
$(LP_PROOFS)/$(1)/status: $(LP_PROOFS)/reference_$(2)_$(3)/reference.v $(LP_PROOFS)/netlist_$(2)_$(4)/netlist.v tools/eqcheck/lp_$(2).yaml
	rm -rf $$(dir $$@)
	mkdir -p $$(dir $$@)in
	cp $(LP_PROOFS)/reference_$(2)_$(3)/reference.v $(LP_PROOFS)/reference_$(2)_$(3)/reference.v.boxes $$(dir $$@)in/
	cp $(LP_PROOFS)/netlist_$(2)_$(4)/netlist.v $$(dir $$@)in/
	cp -r $(LP_PROOFS)/netlist_$(2)_$(4)/stages $$(dir $$@)in/stages
	sed -e "s|@LIBS@|$$(subst $$(space),$$(comma)$$(space),$$(foreach lib,$(LP_PROOF_LIBS),'$$(lib)'))|" \
	  -e "s|@THREADS@|$(FLOW_THREADS)|" tools/eqcheck/lp_$(2).yaml > $$(dir $$@)job.yaml
	cd $$$$(realpath $$(dir $$@)) && start=$$$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; code=$$$$?; } \
	  && seconds=$$$$(( $$$$(date +%s) - start )) \
	  && { test $$$$code = $(5) || { tail -20 eqcheck.log; echo "$(1): exit $$$$code after $$$$seconds s, $(5) expected"; exit 1; }; } \
	  && echo "$(1): exit $$$$code after $$$$seconds s, $$$$(grep -m1 -o 'Verdict: [A-Z-]*' eqcheck.log)" > status
endef

$(foreach unit,sram estimator,$(foreach design,base low_power,$(eval $(call lp_reference_rule,$(unit),$(design)))))
$(foreach unit,sram estimator,$(foreach design,low_power mutant,$(eval $(call lp_netlist_rule,$(unit),$(design)))))

# 2.3's netlist against 2.2's RTL and against its own, and the mutant
# against 2.2's RTL
LP_PROOF_JOBS :=
$(foreach unit,sram estimator,$(eval $(call lp_job_rule,lp_$(unit),$(unit),base,low_power,0)) \
  $(eval $(call lp_job_rule,lp_$(unit)_synth,$(unit),low_power,low_power,0)) \
  $(eval $(call lp_job_rule,lp_$(unit)_mutant,$(unit),base,mutant,1)) \
  $(eval LP_PROOF_JOBS += lp_$(unit) lp_$(unit)_synth lp_$(unit)_mutant))

.PHONY: lp-proofs
lp-proofs: $(addprefix $(LP_PROOFS)/,$(addsuffix /status,$(LP_PROOF_JOBS)))
	@cat $^
