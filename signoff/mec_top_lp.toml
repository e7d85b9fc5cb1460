# release 2.3: 2.2's top built again for power, from 2.3's copy of the sources
include = "signoff/mec_top_lp.limits.toml"
design = "build/mec_lp/design.json"

[files]
synth = "build/mec_top_lp/synth/mec_top.v"
def = "build/mec_top_lp/final/mec_top.def"
gds = "build/mec_top_lp/final/mec_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mec_top_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mec_top_1200.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "mec_tile"
lef = "build/mec_tile_lp/views/mec_tile.lef"
gds = "build/mec_tile_lp/final/mec_tile.gds"
lib = { slow = "build/mec_tile_lp/views/mec_tile_slow.lib", typical = "build/mec_tile_lp/views/mec_tile_typical.lib", fast = "build/mec_tile_lp/views/mec_tile_fast.lib" }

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
