# Carrier partition
include = "signoff/dlfb_carrier.limits.toml"
design = "designs/dlfb_carrier.json"
patience = 4

# flow variant of the layout: base, or eco for the timing ECO's result
[vars]
variant = "eco"

# the ECO changes only the layout, so both variants share the netlist
[files]
synth = "build/carrier/results/asap7/dlfb_carrier/base/1_2_yosys.v"
odb = "build/carrier/results/asap7/dlfb_carrier/$variant/6_final.odb"
gds = "build/carrier/results/asap7/dlfb_carrier/$variant/6_final.gds"

# interleaver SRAM, simulated with plain writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SRAM power for the IR analysis, as the specification takes it
[power]
macro_mw = { fakeram_256x64 = 3.0 }

# timing modes
[[mode]]
name = "func"
sdc = ["flow/carrier/dlfb_carrier.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/carrier/dlfb_carrier.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan capture: test_mode 1 and scan_en 0, checked for hold
[[mode]]
name = "capture"
sdc = ["flow/carrier/dlfb_carrier.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets outside the partition. Links to the top: 1000 ps less 30 ps
# of uncertainty and the 150 ps that the partition keeps for its side.
# South pins: the top's budget plus 150 ps of the top's wire and buffer.
# links from and to the top's flops; a link input's earliest arrival is the
# top flop's clock-to-output
[[timing.port]]
name = ["rst_n", "frame_start", "pkt_*", "rgn_*", "cfg_*"]
input_ns = [0.040, 0.820]
output_ns = [0.0, 0.820]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]

[[timing.port]]
name = "enc_out_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["enc_in_*", "sym_*"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
