include = "signoff/ime_channel.limits.toml"
design = "designs/ime_channel.json"

[files]
synth = "build/ime_channel/synth.v"
def = "build/ime_channel/final.def"
gds = "build/ime_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ime_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ime_channel_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# POWER
# The steady window of the partition's own 2:1 workload at full rate.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# PORT BUDGETS
# Derived from the block's pin budgets in the partition timing budget note.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "wdat_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["sts_key_enable"]
reason = "the port has a bit for each of the 15 key ids; with KEY_SLOTS = 4 the enables of slots 4 to 14 are not built and read 0"

# SCAN AND RESET
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from the top, synchronized again in the partition"
