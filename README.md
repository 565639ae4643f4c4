# Torgau-ROB

Torgau-ROB is the header dispatch and reorder block of an enterprise edge switch, in ASAP7 at
900 MHz. It takes 1,024-bit header vectors from the parser, deals each one round-robin to one of 16
run-to-completion match-action processors, holds it in a context while the processor works on it,
and sends it to the traffic manager in arrival order per source. The top level, `torgau_rob`, holds
the dispatcher, the order tracker with its egress arbiter, egress staging, an AXI4-Lite register
slave and an IEEE 1149.1 TAP. The partition `context_store` is hardened once and placed four times,
each copy holding the contexts of four processors in eight SRAMs.

![context_store routed (routing trial 6, detailed routing cut after iteration 2, filled): four SRAM stacks with their pins facing west, the return-chain band above them](runs/images/context_store_route_6_final.png)

![torgau_rob after detailed placement, placement 9: the four partitions in a 2x2 array, the west band, and the east band with the staging SRAMs and link regfiles](runs/images/torgau_rob_place_9.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The partition's routing trial 6 was detailed-routed without
converging (16,718 violations after iteration 2): most of them sit where each processor's SRAM
read data leave the SRAM pins and turn up into the return-chain band above the stacks, and a
smaller share in the processor-pin band along the south edge, which hold buffers fill. The same
database, routed again and cut after iteration 2, went through fill, GDS, its views and a whole
sign-off run with its violations left in (runs/context_store_route_6.rst): SIGNOFF FAIL, with
setup -150.0 ps at SS, 625 LVS shorts, 12 DRC rules broken, port skew 96.4 ps, IR drop 0.44%, and
212 crossings from the raw reset and two static straps unlisted (now listed). Routing trial 7
frees the HB delay cells for hold repair and reaches global route with -74.1 ps setup and 7.6%
hold buffers, with the south band clear; the read-data corner is not yet addressed. The top is placed again on the routed partition's pins
(placement 9) and is in its clock tree: a tree for `scan_en` built by location, views of the
partition with its tree propagated, and `axi_clk` delayed to `core_clk`'s arrival
(runs/torgau_rob_route_1.rst). The top has no global route, detailed route or GDS yet.

Figures come from the runs named, recorded in [runs/](runs/runs.rst). Timing is at SS (0.63 V,
100 C) with typical-only SRAM views, so every timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 402 headers/us | 449.7 headers/us | testbench `workload`, CONTEXTS 16 |
| Completion to first egress beat | at most 8 cycles | 8 cycles | testbench `latency` |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.8% and 99.8% | `signoff --only coverage`, commit cee7faf; both pass the bar in `make ci` at ac98b98 |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 29 of 30 and 17 of 20, top 29 of 30 and 20 of 20 | `signoff --only mutants`, commit 0f14b04 |
| Core clock, partition | 1.111 ns, WNS no worse than -56 ps at placement | +0.5 ps at resize in `func`; in the flow's own mode -10.2 ps after the tree and -74.1 ps at global route | context_store placement 7, routing trial 7 |
| Core clock, top | 1.111 ns, WNS no worse than -56 ps at placement | +9.0 ps at resize in `func`, no functional path violates (placement 8); after the tree 1,000 setup endpoints open, worst -367.5 ps at the east reset synchronizer | torgau_rob placement 8, routing trial 1 |
| Cells, partition | 25,000 planned, 50,000 ceiling | 29,739 | context_store routing trial 3 |
| Cells, top | 17,000 planned, 34,000 ceiling (51,000 at synthesis) | 41,671 | torgau_rob placement 5 |
| Partition utilization | 52% | 51.7% at placement, 55.5% routed (outside 52% within 3 points, after the tree and hold repair) | context_store routing trial 6, `scripts/check_floorplan.tcl` |
| Top channels | at most 12 um | the floorplan check passes in the 642.654 x 320.760 um outline | torgau_rob placement 9 |
| Scan chains | 16 a level, lengths within 2% | partition 16 of 526 to 527 flops (0.19%), top 16 of 459 to 460 (0.22%) | context_store routing trial 6, torgau_rob placement 9 |
| Scan wire | under 5 um a connection, routed | partition 3.35 um routed (2.91 um straight-line); top 3.50 um straight-line, not routed yet | context_store routing trial 6 (`SCAN_WIRE=routed scripts/scan_report.tcl`), torgau_rob placement 9 |
| Setup and hold, every mode, SS and FF | closed | partition routed with its routing violations left in: setup -150.0 ps in `func` at SS (1,340 endpoints), -15.3 ps at TT, hold -19.0 ps at FF, -190.0 ps from the raw reset in `shift` and `capture`; routing trial 7 at global route -74.1 ps in the flow's mode | context_store routing trial 6, whole sign-off run; routing trial 7 |
| SLVT share | at most 35% of cells | partition 8.9% routed, 10.4% at global route | context_store routing trials 6 and 7, `scripts/cell_shares.tcl` |
| Hold buffers | under 10% of cell area | partition routed 11.9% (BUFx2, not met); 7.6% at global route with HB delay cells | context_store routing trials 6 and 7, `scripts/cell_shares.tcl` |
| Global routing | no overflow | partition 0 (trial 4: 9,547 at iteration 5); the top is not globally routed yet | context_store routing trials 6 and 7 |
| Static IR drop | 3% at 1.25 times workload power | partition 0.44% worst at 70.6 mW (its share is 0.8%); top not measured | context_store routing trial 6, whole sign-off run |
| DRC, LVS | clean | partition: 16,718 router violations left after iteration 2; sign-off DRC breaks 12 rules in the 77 of 384 windows checked, LVS 625 shorts | context_store routing trial 6, whole sign-off run |

## RTL freeze

The RTL is frozen at commit b113647, the last commit that changed `rtl/`. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its commit and in runs/.
CI holds coverage to its bar at both levels from the freeze on. The outline at the freeze:

| Level | Width (um) | Height (um) | Area (um2) | Basis |
|---|---|---|---|---|
| `context_store` | 239.058 | 150.660 | 36,016 | 52% utilization of the placed netlist, 1.6 times as wide as tall less 2 um |
| `torgau_rob` | 642.654 | 320.760 | 206,138 | 24 um west band, two partition columns and a 12 um channel, an east band of a fifth of the width |

## Open items

- The partition has no clean routed database. Routing trial 6's detailed routing did not converge
  (44,725, 16,662 and 16,718 violations after iterations 0 to 2, about 40 minutes an iteration at
  ten threads). 6,389 of the violations lie at the top of the SRAM stacks, within 10 um of each
  column's pins, on the SRAM read data and the return chain; 722 lie in the processor-pin band
  along the south edge, where hold buffers crowd. Routing trial 7 keeps that band clear with HB
  delay cells, but nothing yet spreads the read-data corner, and its detailed routing has not
  run. Its setup at global route is -74.1 ps, worst into the return register beside the east
  edge (`ret_out_data`), and its hold repair ends 16.1 ps short of the flow's margin.
- The partition's whole sign-off run is of a database with routing violations left in, so its LVS
  shorts and its timing are not the design's own. Its other open items: 212 crossings from the
  static straps `store_id` and `ret_east` have no [[crossing]] entry, and 396 pins are over the
  slew limit at SS, worst on the write buffer's beat-clock leaf buffers. Routed, the partition
  stands at 55.5% utilization against 52% within 3 points.
- The top has no GDS, whole sign-off run or final netlist, so flat timing and the final-netlist
  runs of scan shift, BIST and the four-state check at the top are still to come; they pass with
  the routed partition netlist under the top's RTL. Every such check stands in
  [signoff/pending](signoff/pending) with its reason and current figure.
- The top's tree (routing trial 1) clocks its registers 1,078 ps after the edge, balanced against
  the partitions' own trees. After it, 1,000 setup endpoints are open; the worst is the east reset
  synchronizer's clear pin, 590 um from the reset port (-367.5 ps), which timing repair does not
  move. The top's global route stopped in pin access: the partition's clock pin, 0.024 um wide on
  M5 at the middle of its north edge, missed the M5 tracks by 3 nm (`DRT-0073`); the partition's
  pin script now centres it on a track, which needs a new partition build. The top's global route,
  detailed route and GDS are still to come.
- The staging SRAMs stand flush with the top's east edge, over the egress pins, so the egress
  port buffers are placed up to 78 um from their pins, west of the column.
- The SRAM column taps of the partition: with routed clock wire (trial 6 at global route) they
  no longer reached the SRAMs early enough for `addr_in` hold; trial 7 has not been checked for it
  with routed wire.
- The partition views that the top's tree used come from trial 6's global-route database
  (estimated parasitics); the top must be timed again on the routed partition's views.
- Mutants that survive although both levels pass the bars: at the partition, an inverted clock on
  one write-buffer beat gate (zero-delay simulation can't see it), the write-issue test of the
  bus select, a queue-table entry enable and a start-queue entry enable; at the top, a constant in
  the write buffer's age compare, whose out-of-range read returns 0 with the sign-off's seed. Each
  is argued in runs/verification.rst not to change a specified port value, none proved.

## Test command

    make ci

This is what `.ci/run` calls, about 40 minutes in a clean clone on this machine. It runs the unit
benches (`make units`), `signoff run --only lock,design,bench,coverage,mutants` at both levels (the
partition is tested where it stands, inside the top's bench, and by its own unit bench), the
partition's flow through global placement with the floorplan check, and `signoff run --early` at
both levels. Other targets:

| target | what it does |
|---|---|
| `make model` | the order protocol models in rumur (outside CI, about five minutes) |
| `make place-context_store`, `make place-torgau_rob` | the flow through global placement, with the floorplan and scan checks |
| `make cts-context_store`, `make grt-context_store`, `make route-…`, `make final-…` | later flow stages of a level |
| `make views` | the partition's abstract and timing views for the top, one corner a session |
| `make xcheck`, `make bist-sim` | four-state check of the control outputs, and BIST from the TAP and AXI, on RTL or netlists |
| `make shares-context_store` | SLVT and hold-buffer shares of a database |
| `make flat-timing` | both levels timed flat in every mode and corner, from the final netlists and SPEF (`FLAT_PARASITICS=placement` estimates from placed databases) |
| `make scan-report` | chains, lockup latches and scan wire of each level's final database, the wire measured as routed metal from each scan driver to its load |
| `make bumps` | the top's IR sources, one a bump, from its power grid |
| `make chains` | copies the scan chain definitions that the flow writes into scan/ (now those of context_store routing trial 4 and torgau_rob placement 5) |
| `make signoff` | both levels to GDS, the whole sign-off run, and the project's own scripts on the final netlists |

## Tools

The project needs these tools of the machine, used where they are installed:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), with the ASAP7 platform and its fakeram7 and
  fakeregfile macros, and OpenSTA (`sta`) for flat timing.
- Python 3.11 or later, whose `tomllib` reads the modes of the sign-off configuration.
- Yosys with its built-in slang front end, Verilator 5 and Icarus Verilog.
- rumur, Debian's package, for `make model`.
