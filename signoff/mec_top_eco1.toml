# release 1.1: the channel hold, an ECO on the routed top of release 1.0
include = "signoff/mec_top.limits.toml"
design = "build/mec_top_eco1/$description.json"

# -D description=design_compat: 1.0's bench on 1.1's RTL and netlist, with
# only ID and the accesses to 0x018 expected otherwise (--only bench,gatesim)
[vars]
description = "design"

[files]
synth = "build/mec_top_eco1/synth/mec_top.v"
def = "build/mec_top_eco1/final/mec_top.def"
gds = "build/mec_top_eco1/final/mec_top.gds"

[frozen]
start = "build/mec_top/final/mec_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "an ECO on the routed top of release 1.0: its ports, pins and outline stay, and every cell that the patch does not sweep stays in place; the swept cells are the except list"
# the cells of the old cones that the patch leaves without a load, as
# flow/mec_top_eco1/cones.py lists them in its summary (cells removed)
except = [
  "_24046_", "remap2767", "_24029_", "_24013_", "_23997_", "_23981_", "remap2764", "_23964_",
  "_23948_", "_23932_", "_24353_", "_24352_", "_24351_", "_24349_", "_24347_", "_24345_",
  "_24343_", "_24342_", "_24337_", "_24335_", "_24333_", "load_slew6507", "_24317_",
  "load_slew6506", "_24301_", "_24285_", "load_slew6505", "_24269_", "load_slew6504", "_24253_",
  "load_slew6503", "_24237_", "load_slew6502", "_24221_", "load_slew6501", "_24205_",
  "load_slew6500", "_23916_", "_24189_", "load_slew6499", "_24173_", "load_slew6498",
  "load_slew6513", "load_slew6512", "load_slew6526", "_24157_", "_24156_", "_24151_",
  "load_slew6536", "_24142_", "_20531_", "_20497_", "_19190_", "_19189_", "load_slew6525",
  "_24141_", "_20530_", "_20529_", "_24140_", "_24135_", "_24131_", "_24129_", "_24128_",
  "_24126_", "_24125_", "_24124_", "_24119_", "_24114_", "_24110_", "_24094_", "_24078_",
  "_24062_", "load_slew6517", "_23901_", "_23900_", "_23867_", "_23862_", "_23858_", "_23856_",
  "_23855_", "_26615_", "_26614_", "_26613_", "_26626_", "_19037_", "_19034_", "_19031_",
  "_19028_", "_19025_", "_19022_", "_19019_", "_19103_", "_19100_", "_19016_", "_19097_",
  "_19094_", "_19091_", "_19088_", "_19085_", "_19082_", "_19079_", "_19076_", "_19073_",
  "_19070_", "_19013_", "_19067_", "_19064_", "_19061_", "_19058_", "load_slew6539", "_19055_",
  "_19052_", "_19049_", "_19046_", "_19043_", "_19040_", "load_slew6534", "_19010_",
  "load_slew6538", "rebuffer2086", "_19000_", "_19180_", "_19179_", "load_slew6407", "_19178_",
  "load_slew5221", "rebuffer2481", "load_slew4509", "load_slew4841", "_19177_", "_19176_",
  "_19175_", "load_slew4508", "load_slew4507", "_19174_", "_19173_", "load_slew6406", "_19172_",
  "load_slew5220", "rebuffer2480", "_19171_", "_19170_", "_19168_", "load_slew6405", "_19169_",
  "load_slew4506", "_19167_", "_19166_", "_19165_", "load_slew6578", "load_slew6577",
  "rebuffer2479", "load_slew4489", "_19162_", "_19158_", "_19157_", "_19156_", "load_slew5875",
  "_19153_", "load_slew4505", "_19152_", "_19150_", "_19149_", "_19148_", "_19146_", "_19145_",
  "load_slew5874", "_19143_", "load_slew4504", "_19142_", "_19140_", "_19138_", "_19136_",
  "_19137_", "load_slew5873", "_19133_", "load_slew4503", "_26693_", "_20338_", "rebuffer2083",
  "_18999_"
]

# targets of the ECO, derived from the patch's cones and 1.0's rates in
# the run record (section Targets), before the ECO's first sign-off run
[[goal]]
figure = "cells_added"
max = 237

[[goal]]
figure = "cells_removed"
max = 181

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1226

[[mode]]
name = "func"
sdc = ["constraints/mec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mec_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "mec_tile"
lef = "build/mec_tile/views/mec_tile.lef"
gds = "build/mec_tile/final/mec_tile.gds"
lib = { slow = "build/mec_tile/views/mec_tile_slow.lib", typical = "build/mec_tile/views/mec_tile_typical.lib", fast = "build/mec_tile/views/mec_tile_fast.lib" }

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ddc_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset is asynchronous at the pin and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_ahb.fabric_running"]
reason = "request and fabric reset state of the four-phase handshake, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.running", "u_regs.u_fabric_reset_sync.chain[1]"]
reason = "acknowledge, compute reset state and the returned fabric reset state, clk to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.payload_address", "u_ahb.payload_write", "u_ahb.payload_wdata"]
reason = "held while the request is high; the clk side copies it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held while the acknowledge is high; the hclk side takes it after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "the slave takes NONSEQ and SEQ alike, so only htrans[1] is read, and no writable field lies above bit 15 (the interface, section Registers)"
