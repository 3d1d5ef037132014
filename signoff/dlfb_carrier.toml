# Carrier partition
include = "signoff/dlfb_carrier.limits.toml"
design = "designs/dlfb_carrier.json"
patience = 4

[files]
synth = "build/carrier/results/asap7/dlfb_carrier/base/1_2_yosys.v"
odb = "build/carrier/results/asap7/dlfb_carrier/base/6_final.odb"
gds = "build/carrier/results/asap7/dlfb_carrier/base/6_final.gds"

# interleaver SRAM, simulated with plain writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# timing modes
[[mode]]
name = "func"
sdc = ["flow/carrier/dlfb_carrier.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/carrier/dlfb_carrier.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
