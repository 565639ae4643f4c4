include = ["signoff/torgau_rob.limits.toml", "signoff/torgau_rob.bumps.toml"]
design = "design.json"
# The timing audits walk each of the top's 20,000 ports one at a time in a single thread, and
# took over 60 minutes a mode in routing trial 5; every tool's time-out is four times the default.
patience = 4
# axi_clk is divided from core_clk outside the block with rising edges aligned (Specification,
# Clocks, resets and modes), and the SDC times the two against each other.
related_clocks = [["axi_clk", "core_clk"]]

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

# Ports that the interface leaves constant or unused (Torgau-ROB interface, AXI registers and
# Parser), found by the structure check on the routed netlist of routing trial 5.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, so the low response bit is always 0 (interface, AXI registers, protocol rules)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register word index is address[11:2] and address[1:0] is ignored (interface, AXI registers)"

[[allow]]
what = "unread_input"
names = ["prs_last"]
reason = "the dispatcher counts the two beats of a header itself; prs_last is a rule on the parser (low on beat 0, high on beat 1) that an assertion in the dispatcher checks in simulation, and no logic needs it (interface, Parser)"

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

# CROSSINGS
# In capture, test mode passes each raw reset around its synchronizer, so the tester resets every
# register directly while the clocks stand still.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers in capture, and the constraints time the raw resets there as inputs of the 10 ns test clocks"

# Each partition takes the raw reset at its own pin and releases it through its own two-stage
# synchronizer, which the partition's sign-off lists.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_store*.core_rst_n"]
reason = "the context store's raw reset input, synchronized inside the partition"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
reason = "asserted asynchronously, released through the two-stage reset synchronizers of core_clk (west and east) and axi_clk"

# IEEE 1149.1 clears the TAP controller asynchronously with TRST*, which the tester releases with
# TCK stopped and TMS high, so the controller leaves Test-Logic-Reset only on a later TCK edge.
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST* clears the TAP controller asynchronously; it is released with TCK stopped and TMS high"

# The TAP's BIST request, and BIST busy and done back to the TAP, each pass a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_bist.done", "u_bist.dispatch_hold"]
reason = "single control bits between tck and core_clk, each through a two-flop synchronizer"

# The TAP captures the BIST fail bits only while the synchronized done is set, and the BIST
# controller holds them from done until the next start.
[[crossing]]
scheme = "qualified"
from = ["u_bist.fail"]
reason = "held from BIST done until the next start; the TAP captures them only behind done, which a two-flop synchronizer brings into tck"

# DECKS
# The flow's deck drops each M1 to M3 spacing marker that touches an edge of 36 nm or less, so
# this deck measures every such gap, over the whole die.
[decks]
own = ["signoff/decks/metal_spacing.drc"]
