# Slice partition, ECO revision (same-home skip): sign-off of the patched
# routed database against the patched RTL
include = "signoff/hre_slice.limits.toml"
design = "$eco/hre_slice.json"

# The base flow's build folder and the ECO's, which make passes with
# -D build=... -D eco=...; make eco-design writes the design description
[vars]
build = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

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

# The base revision's routed database stays as it was, but for the new flops
[frozen]
start = "$build/hre_slice/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_grant/g0_same_home$_DFF_P_", "u_grant/g1_same_home$_DFF_P_", "u_cfg/skip_error_flag$_SDFFE_PN0P_"]
reason = "the change adds three flops (the two grant slots' same-home bits and SKIP_ERR), each on the clock leaf of the flop beside it"

# The specification's ECO budget: 400 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
