# Slice partition: sign-off of the hardened block
include = "signoff/hre_slice.limits.toml"
design = "designs/hre_slice.json"

# The flow's build folder, which make signoff passes with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/hre_slice/synth.v"
odb = "$build/hre_slice/final.odb"
gds = "$build/hre_slice/final.gds"

# Port budgets, as the specification derives them (Partition port budgets)
[[timing.port]]
name = "tag_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["mesh_*", "xbr_*", "cfg_*", "core_rst_n", "scan_in*", "scan_out*"]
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
sdc = ["constraints/hre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_slice_shift.sdc"]

# SRAMs: the progress map banks from the kit, the replay store with our own model
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database"

# Drop analysis counts each SRAM at 2 mW
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_128x64 = 2.0

