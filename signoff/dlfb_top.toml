# Focsani-DLFB top level
include = "signoff/dlfb_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/top/results/asap7/dlfb_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/dlfb_top/base/6_final.odb"
gds = "build/top/results/asap7/dlfb_top/base/6_final.gds"

# interleaver SRAM, simulated with plain writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# carrier partition, hardened once and placed eight times
[[macro]]
name = "dlfb_carrier"
lef = "build/carrier/abstract/dlfb_carrier.lef"
gds = "build/carrier/results/asap7/dlfb_carrier/base/6_final.gds"
lib = { slow = "build/carrier/abstract/dlfb_carrier_slow.lib", typical = "build/carrier/abstract/dlfb_carrier_typical.lib", fast = "build/carrier/abstract/dlfb_carrier_fast.lib" }
report = "build/signoff/dlfb_carrier/report.json"

# timing modes
[[mode]]
name = "func"
sdc = ["flow/top/dlfb_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/top/dlfb_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan capture: test_mode 1 and scan_en 0, checked for hold
[[mode]]
name = "capture"
sdc = ["flow/top/dlfb_top.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets in the test modes, the same as in func
[[timing.port]]
name = "pkt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["grant_*", "frame_strobe"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "enc_out*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["enc_in*", "sym*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "axil_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["rx_in_*", "rx_out_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Scan ports: 500 ps outside on each side, which the tester's pins allow
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rx_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous to their clocks at the pin"
