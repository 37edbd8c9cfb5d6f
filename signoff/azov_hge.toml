include = "signoff/azov_hge.limits.toml"
design = "design.json"
patience = 3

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

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_core_sync.meta", "u_rst_sync.u_core_sync.q"]
reason = "core reset pin, which clears both stages of a two-stage synchronizer on clk asynchronously; the reset is released through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_sync.u_reg_sync.meta", "u_rst_sync.u_reg_sync.q"]
reason = "register-port reset pin, which clears both stages of a two-stage synchronizer on clk_reg asynchronously; the reset is released through the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.reg_rst_q"]
reason = "the stretched register-port reset enters the clk domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.host_req"]
gated_by = ["u_rst_sync.u_reg_to_core.q"]
reason = "register request level, held until acknowledged, synchronized into clk; the synchronizer is cleared by the register-port reset as seen in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.core_ack"]
gated_by = ["u_rst_sync.reg_rst_q"]
reason = "register acknowledge level, synchronized back into clk_reg; the synchronizer is cleared by the stretched register-port reset"

[[crossing]]
scheme = "qualified"
from = ["u_regport.host_addr", "u_regport.host_we", "u_regport.host_wdata"]
reason = "address, write enable and write data are held stable while the request is high and are used in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
reason = "read data is held while the acknowledge is high and is captured in clk_reg only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_level*.scan_in"]
reason = "scan inputs carry data only in shift mode; in functional and BIST operation scan_en is held low, so no partition register takes them"
