include = "signoff/context_store.limits.toml"
design = "designs/context_store.json"

[files]
synth = "build/flow/context_store/results/asap7/context_store/base/1_synth.v"
odb = "build/flow/context_store/results/asap7/context_store/base/6_final.odb"
gds = "build/flow/context_store/results/asap7/context_store/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The partition's bench runs the whole top, whose link regfiles need their model.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
