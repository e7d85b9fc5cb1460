yosys -import

# cell functions from the kit's slow libraries
foreach lib $::env(PATCH_LIBS) {
  read_liberty -ignore_miss_func $lib
}

read_verilog $::env(PATCH_GOLD)
yosys rename mec_eco2_patch gold
read_verilog {*}$::env(PATCH_GATE)
yosys rename mec_eco2_patch_proof gate

# every output of the cells equal to the patch's function
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports miter
log "PASS the patch cells equal the patch function"
