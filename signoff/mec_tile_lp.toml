# release 2.3: 2.2's tile built again for power, from 2.3's copy of the sources
include = "signoff/mec_tile_lp.limits.toml"
design = "build/mec_lp/mec_tile.json"

[files]
synth = "build/mec_tile_lp/synth/mec_tile.v"
def = "build/mec_tile_lp/final/mec_tile.def"
gds = "build/mec_tile_lp/final/mec_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mec_tile_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mec_tile_1200.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
