# Quad top with the four slices and the redirect as hardened blocks
include = ["signoff/hre_top.limits.toml", "signoff/hre_top.power.toml"]
design = "design.json"

# The flow's build folder, which make signoff passes with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/hre_top/synth.v"
odb = "$build/hre_top/final.odb"
gds = "$build/hre_top/final.gds"

# Port budgets beyond the locked ones: scan ports in the functional mode
# (the ring_clk chain's have more) and every port in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_top_shift.sdc"]

# Clock-domain crossings: the configuration crossing between ring_clk and
# core_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.req", "u_crossing.ack"]
reason = "request and acknowledge of the configuration crossing, each taken by the other side through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_write", "u_crossing.held_addr", "u_crossing.held_wdata"]
reason = "the ring side's access, held from before the request rises until the acknowledge comes back, read on the core side only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_rdata"]
reason = "read data held by the core side before it raises the acknowledge, read by the ring node only with the synchronized acknowledge; the acknowledge and the core side's request synchronizer are outside the core reset, so the data are not written again until the request has fallen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset, asserted and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_crossing.u_ring_up_sync.stage1"]
modes = ["func"]
reason = "ring reset, through the ring side's reset synchronizer and, on the core side, the synchronizer that holds off issue until the ring side is out of reset"

[[crossing]]
scheme = "static"
from = ["u_redirect.cfg_rdata"]
reason = "bits 31:16 of the redirect's read data are tied low, since its one register (DRAIN) is 16 bits wide, so its timing view gives them no clock"

# Hardened partitions, from their own runs
[[macro]]
name = "hre_slice"
lef = "$build/hre_slice/abstract/hre_slice.lef"
gds = "$build/hre_slice/final.gds"
lib = { slow = "$build/hre_slice/abstract/hre_slice_slow.lib", typical = "$build/hre_slice/abstract/hre_slice_typical.lib", fast = "$build/hre_slice/abstract/hre_slice_fast.lib" }

[[macro]]
name = "hre_redirect"
lef = "$build/hre_redirect/abstract/hre_redirect.lef"
gds = "$build/hre_redirect/final.gds"
lib = { slow = "$build/hre_redirect/abstract/hre_redirect_slow.lib", typical = "$build/hre_redirect/abstract/hre_redirect_typical.lib", fast = "$build/hre_redirect/abstract/hre_redirect_fast.lib" }

# The SRAMs inside the slices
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

