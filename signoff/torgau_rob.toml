include = "signoff/torgau_rob.limits.toml"
design = "design.json"

[files]
synth = "build/flow/torgau_rob/results/asap7/torgau_rob/base/1_synth.v"
odb = "build/flow/torgau_rob/results/asap7/torgau_rob/base/6_final.odb"
gds = "build/flow/torgau_rob/results/asap7/torgau_rob/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "context_store"
lef = "build/flow/context_store/results/asap7/context_store/base/context_store.lef"
gds = "build/flow/context_store/results/asap7/context_store/base/6_final.gds"
lib = { slow = "build/flow/context_store/results/asap7/context_store/base/context_store_slow.lib", fast = "build/flow/context_store/results/asap7/context_store/base/context_store_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
