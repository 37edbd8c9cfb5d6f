include = "signoff/hge_level.limits.toml"
design = "designs/hge_level.json"

[files]
synth = "build/hge_level/results/asap7/hge_level/base/1_2_yosys.v"
odb = "build/hge_level/results/asap7/hge_level/base/6_final.odb"
gds = "build/hge_level/results/asap7/hge_level/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hge_level_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hge_level_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hge_level_shift.sdc"]

# own model, which stores writes and can inject a stuck bit
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after placement"

# Port budgets of the partition. Every port is registered inside, and the top's
# spine register that drives or takes it sits up to one spine stage away, so
# the period is split 60% outside and 40% inside.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
