include = ["signoff/torgau_rob.limits.toml", "signoff/torgau_rob.bumps.toml"]
design = "design.json"

[files]
synth = "build/flow-torgau_rob/results/asap7/torgau_rob/base/1_2_yosys.v"
odb = "build/flow-torgau_rob/results/asap7/torgau_rob/base/6_final.odb"
gds = "build/flow-torgau_rob/results/asap7/torgau_rob/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "context_store"
lef = "build/flow-context_store/results/asap7/context_store/base/context_store.lef"
gds = "build/flow-context_store/results/asap7/context_store/base/6_final.gds"
lib = { slow = "build/flow-context_store/results/asap7/context_store/base/context_store_slow.lib", typical = "build/flow-context_store/results/asap7/context_store/base/context_store_typical.lib", fast = "build/flow-context_store/results/asap7/context_store/base/context_store_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/torgau_rob.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/torgau_rob.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/torgau_rob.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/torgau_rob.sdc"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the flow stitches at the end of every scan chain, and at the top where a chain passes from axi_clk to core_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# PORT BUDGETS
[[timing.port]]
name = "*"
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8
