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
	  find $(ECO1_SRC) -mindepth 1 -maxdepth 1 ! -name 'sources.sha256.new' -exec rm -rf {} + && \
	  cp -r $(ECO1_SOURCES) $(ECO1_SRC)/ && \
	  for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  (cd $(ECO1_SRC) && python3 tests/gen_cases.py > /dev/null) && \
	  python3 eco/design_copy.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $(ECO1_BUILD)/design.json && \
	  mv $@.new $@; }
	rm -f $@.new

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_SRC)/sources.sha256

# the patched RTL, synthesized as the top of release 1.0 was
eco1-synth: $(eco1_NETLIST)

$(eco1_NETLIST): $(ECO1_SRC)/sources.sha256 $(eco1_SDC) tools/synth.tcl flow/common/cells.mk flow/mec_top/level.mk $(top_MACRO_LIBS)
	$(call synthesize,eco1)
