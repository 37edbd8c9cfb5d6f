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

# The partition's tables hold 16-bit words on the 32-bit register bus, and the
# partition decodes only address bits 15 and 12 to 0: bits 14 and 13 select the
# partition, which the top decodes. The upper read-data bits are driven low.
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the tables hold 16-bit words; the upper half of the 32-bit read bus reads as zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_addr[13]", "cfg_addr[14]"]
reason = "16-bit table words take the low half of the write bus; address bits 14 and 13 select the partition and are decoded at the top"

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
