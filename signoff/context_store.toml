include = "signoff/context_store.limits.toml"
design = "designs/context_store.json"

[files]
synth = "build/flow-context_store/results/asap7/context_store/base/1_2_yosys.v"
odb = "build/flow-context_store/results/asap7/context_store/base/6_final.odb"
gds = "build/flow-context_store/results/asap7/context_store/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The partition's bench runs the whole top, whose link regfiles need their model.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The partition's own bench holds one header in each write-buffer slot while egress reads keep
# its processor's pair, which the top bench does not reach.
[[extra_bench]]
top = "context_store_tb"
files = ["tests/unit/context_store_tb.sv"]
plusargs = ["+test=read_hold +seed=1"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/context_store.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/context_store.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/context_store.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/context_store.sdc"]

# CROSSINGS
# The raw reset reaches only the store's reset synchronizer in the functional modes (specification,
# Clocks, resets and modes).
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through the store's two-stage reset synchronizer"

# In capture, test mode passes the raw reset around the synchronizer, so the tester resets every
# register directly while the clocks stand still.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizer in capture, and the constraints time the raw reset there as an input of the 10 ns test clock"

# store_id and ret_east are tied to constants at each of the top's four instances.
[[crossing]]
scheme = "static"
from = ["store_id", "ret_east"]
reason = "straps tied to constants where the top instantiates the store; they never change"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the flow stitches at the end of every scan chain, and at the top where a chain passes from axi_clk to core_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# PORT BUDGETS
[[timing.port]]
name = "*"
input_ns = [0.02, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "proc_*"
input_ns = [0.012, 0.47]

[[timing.port]]
name = "dsp_*"
input_ns = [0.02, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "ret_*"
input_ns = [0.02, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "bist_start"
input_ns = [0.02, 0.61]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "erq_*"
input_ns = [0.02, 0.555]

[[timing.port]]
name = "cmp_*"
output_ns = [0.0, 0.78]

[[timing.port]]
name = "dsp_credit"
output_ns = [0.0, 0.78]

[[timing.port]]
name = "read_hold*"
output_ns = [0.0, 0.78]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.78]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 0.78]

# DECKS
# The flow's deck drops each M1 to M3 spacing marker that touches an edge of 36 nm or less, so
# this deck measures every such gap, over the whole die.
[decks]
own = ["signoff/decks/metal_spacing.drc"]
