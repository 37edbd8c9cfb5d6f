include = "signoff/azov_hge.limits.toml"
design = "design.json"

[files]
synth = "build/azov_hge/results/asap7/azov_hge/base/1_2_yosys.v"
odb = "build/azov_hge/results/asap7/azov_hge/base/6_final.odb"
gds = "build/azov_hge/results/asap7/azov_hge/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/azov_hge_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/azov_hge_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azov_hge_shift.sdc"]

# own models, which store writes and can inject a stuck bit
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# the hardened partition
[[macro]]
name = "hge_level"
lef = "build/hge_level/abstract/hge_level.lef"
gds = "build/hge_level/results/asap7/hge_level/base/6_final.gds"
lib = { slow = "build/hge_level/abstract/hge_level_WC.lib", fast = "build/hge_level/abstract/hge_level_BC.lib", typical = "build/hge_level/abstract/hge_level_TC.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after placement"

# scan ports, a tenth of the clock period either side
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and the test enable
[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# functional ports during shift keep their functional budgets
[[timing.port]]
name = "ray_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "feat_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
