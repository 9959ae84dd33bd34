include = "signoff/oxlip_ime.limits.toml"
design = "designs/oxlip_ime.json"

[files]
synth = "build/oxlip_ime/synth.v"
def = "build/oxlip_ime/final.def"
gds = "build/oxlip_ime/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oxlip_ime_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oxlip_ime_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# PORTS
# Drivers and loads of every port; the locked entries above give the budgets.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN AND RESET
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_chan*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the top's chains end in the scan inputs of u_chan0, which the partition reads only with scan_en at 1"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "pin resets, synchronized per domain"

# PARTITION
# Views written from the partition's latest layout, one corner a session.
[[macro]]
name = "ime_channel"
lef = "build/oxlip_ime/partition/ime_channel.lef"
lib = { slow = "build/oxlip_ime/partition/ime_channel_SS.lib", typical = "build/oxlip_ime/partition/ime_channel_TT.lib", fast = "build/oxlip_ime/partition/ime_channel_FF.lib" }
gds = "build/ime_channel/final.gds"
