# base layers of release 2.1 against another layout of the same level
BASE_LAYERS = $(PYTHON_EXE) tests/base_layers.py --threads $(FLOW_THREADS) \
  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

define base_compare
	@test -n "$(OTHER_GDS)" -a -n "$(OTHER_DEF)" || { echo "FAIL give OTHER_GDS and OTHER_DEF to compare with $(1)"; exit 1; }
	$(BASE_LAYERS) --base-gds $(or $(BASE_GDS),$(1).gds) --base-def $(or $(BASE_DEF),$(1).def) \
	  --other-gds $(OTHER_GDS) --other-def $(OTHER_DEF)
endef

.PHONY: base-compare base-compare-top
base-compare:
	$(call base_compare,$(tilesp_BUILD)/final/$(tilesp_TOP))

base-compare-top:
	$(call base_compare,$(topsp_BUILD)/final/$(topsp_TOP))
