include = ["signoff/oxlip_ime.limits.toml", "signoff/oxlip_ime.bumps.toml"]
design = "designs/oxlip_ime.json"

# The top's checks run long on the filled layout, so every time-out is
# tripled. The timing audit behind clocks, sdc, constrained and exceptions
# needs far more even so (see the pending list).
patience = 3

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

# RING BRIDGES
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.g_channel[*].u_bridge.request", "u_ring.g_channel[*].u_bridge.ack", "u_ring.g_channel[*].u_bridge.alive", "u_ring.u_bridge_top.request", "u_ring.u_bridge_top.ack", "u_ring.u_bridge_top.alive"]
reason = "the bridges' request and acknowledge, and the core domain's out-of-reset bit, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_channel[*].u_stop.request_write", "u_ring.g_channel[*].u_stop.request_register", "u_ring.g_channel[*].u_stop.access_data", "u_ring.u_stop_top.request_write", "u_ring.u_stop_top.request_register"]
reason = "request fields held by the ring stop, with no reset and loaded only outside the ring reset, from before the request is raised until the ring half has seen the acknowledge or the core reset and the request has fallen; the core half takes them only on its synchronized request, armed after a core reset only once it has seen the request low"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_channel[*].u_bridge.read_hold", "u_ring.u_bridge_top.read_hold"]
reason = "response data held by the bridge from before the acknowledge is raised until the next request, taken in the ring domain on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_chan*.sts_key_enable"]
reason = "the enables of key ids 4 to 14, which the partition does not build with KEY_SLOTS = 4, so they read 0 and have no arc in its timing view"

# PARTITION
# Views written from the partition's latest layout, one corner a session.
[[macro]]
name = "ime_channel"
lef = "build/oxlip_ime/partition/ime_channel.lef"
lib = { slow = "build/oxlip_ime/partition/ime_channel_SS.lib", typical = "build/oxlip_ime/partition/ime_channel_TT.lib", fast = "build/oxlip_ime/partition/ime_channel_FF.lib" }
gds = "build/ime_channel/final.gds"
