POPPY ?= poppy

# four-state runs of the scan and reset checks, which fill in files, top and seed
# the kit's cell models run without their specify blocks
four_state_simulate = $(POPPY) sim -f {files} --top {top} --seed {seed} --threads $(FLOW_THREADS) \
  --build-threads $(FLOW_THREADS) -nospecify --timescale 1ns/1ps
