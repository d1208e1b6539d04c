# Redirect partition: sign-off of the hardened block
include = "signoff/hre_redirect.limits.toml"
design = "designs/hre_redirect.json"

# The flow's build folder, which make signoff passes with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/hre_redirect/synth.v"
odb = "$build/hre_redirect/final.odb"
gds = "$build/hre_redirect/final.gds"

# Port budgets, as the specification derives them (Partition port budgets)
[[timing.port]]
name = ["slc*", "egr*", "cfg_*", "core_rst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hre_redirect_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_redirect_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database"

# The bench runs the whole quad, whose slices hold the map and replay SRAMs
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# The redirect's only register, DRAIN, is read-only and 16 bits wide, so
# the configuration write data is unread and read data bits 31:16 are zero.
# The ports stay, so that every partition has the same configuration link.
[[allow]]
what = "unread_input"
names = ["cfg_wdata*"]
reason = "DRAIN is read-only; the link carries write data to every partition alike"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "DRAIN holds 16 bits; the upper read data bits are zero"

