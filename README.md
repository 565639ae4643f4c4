# Torgau-ROB

Torgau-ROB is the header dispatch and reorder block of an enterprise edge switch, in ASAP7 at
900 MHz. It deals each 1,024-bit header from the parser round-robin to one of 16 match-action
processors, holds it in a context while the processor works on it, and sends it to the traffic
manager in arrival order per source. The top, `torgau_rob`, holds the dispatcher, the order
tracker, egress staging, an AXI4-Lite slave and a TAP. The partition `context_store` is placed
four times, each copy holding the contexts of four processors in eight SRAMs.

**Neither level is signed off.** The latest sign-off run of each level ends in SIGNOFF OPEN.

![torgau_rob routing trial 9](runs/images/torgau_rob_route_9_small.png)

*The top of routing trial 9, final database without wires, scaled down. The staging SRAMs
stand on the east edge, the link regfiles along the south edge.*

See the [Torgau-ROB specification](doc/specification.rst), the
[Torgau-ROB interface](doc/interface.rst), the [Torgau-ROB integration notes](doc/integration.rst),
the [Design review](doc/design_review.rst), [Test access](doc/test_access.rst) and the
[Runs](runs/runs.rst).

## Status

The figures come from partition routing trial 13 and top routing trial 9, and the Run column
names the trial. Both are built on the RTL of commit 60dcf99, whose dispatcher resets its idle
register to 1 (STATUS reads 0x00000008 during a core reset), with every scan port on the west
edge (top pins of commit e2b4b36). The top reads the partition's routed views. The whole sign-off
run of each level ends in SIGNOFF OPEN and is recorded in [runs/signoff.csv](runs/signoff.csv)
(partition at commit 2e1c780, top at 87a78cb). Detailed routing was capped, so both layouts carry router violations into sign-off. Timing uses
typical-only SRAM views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 402 headers/us | 449.7 headers/us | testbench `workload`, CONTEXTS 16 |
| Completion to first egress beat | at most 8 cycles | 8 cycles | testbench `latency` |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.8% and 99.8% | partition 13, top 9 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 29 and 17, top 29 and 20 | partition 13, top 9 |
| Core clock, partition | 1.111 ns, WNS no worse than -56 ps at placement | -33.5 ps at global route, -70.1 ps routed at SS | partition 13 |
| Core clock, top | as above | -518.5 ps routed at SS (trial 7: -235.9), -435.7 ps after the tree, where setup is not repaired | top 9 |
| Cells, partition | 25,000 planned, 50,000 ceiling | 29,739 | partition 3 |
| Cells, top | 17,000 planned, 34,000 ceiling (51,000 at synthesis) | 41,930 at synthesis, 61,860 placed with buffers | top 9 |
| Partition utilization | 52% | 54.7% routed, floorplan check passes | partition 13 |
| Top channels | at most 12 um | 11.982 and 12.0 um | top 5, floorplan check |
| Scan chains | 16 a level, lengths within 2% | partition 0.19%, top 0.22% | partition 13, top 9 |
| Scan wire | under 5 um a connection, routed | partition 3.69 um routed. Top **8.92 um** routed with the 128 partition chain ends that it routes (5.88 um without them), missed. Over the whole block 4.64 um | partition 13, top 9 (`make scan-report`) |
| Setup and hold, every mode, SS and FF | closed | partition setup -70.1 ps, hold -6.2 ps at FF. Top setup -518.5 ps at SS in `func` and `bist`, `shift` and `capture` met (+728.3 ps), hold -77.6 ps at FF. Flat the same, -518.5 and -77.6 ps | partition 13, top 9, `make flat-timing` on both |
| Clock slew, port skew | 60 ps at TT, 55.6 ps on `core_clk` | partition 192.4 ps on 4 pins, skew 66.4 ps. Top 91.0 ps on 6 pins, skew 197.7 ps | partition 13, top 9 |
| SLVT share | at most 35% of cells | partition 9.3%, top 5.5% | partition 13, top 9 |
| Hold buffers | under 10% of cell area | partition 8.2%, top 6.5% | partition 13, top 9 |
| Global routing | no overflow | partition 0. Top 0 in trials 7 and 9, 14,896 in trial 8 | partition 13, top 7, 8 and 9 |
| Static IR drop | 3% at 1.25 times workload power (shares 0.8% and 1.6%) | partition 0.54% at 69.7 mW, top 8.51% on VDD at 373.7 mW | partition 13, top 9 |
| DRC, LVS | clean | partition 8,017 router violations, 10 DRC rules in the windows checked, 467 LVS shorts. Top 7,207 router violations, 14 DRC rules in 442 of 2,210 windows, 465 LVS shorts, no open | partition 13, top 9 |

## Closed and open

Throughput, latency, coverage, mutants, cells, channels, chain lengths, the SLVT and
hold-buffer shares, the partition's scan wire and the partition's IR drop meet their targets.
Scan shift through all 80 chains, the four-state check and BIST of all 40 macros pass on the
final netlists of partition trial 13 and top trial 9.

Open, each with its figure in [signoff/pending](signoff/pending) and its cause in the run records:

- The partition's router leaves its violations around the SRAMs' pin columns, so its LVS shorts
  and timing are not the design's own. At the platform's routing adjustment its floorplan
  overflows 1,024 times in global routing, and the return-band floorplans of trial 12 did no
  better ([runs/closure_findings.rst](runs/closure_findings.rst) maps the closure findings to
  their runs). The post-route repair now routes only the nets it touched (314 changed and 196 new of 45,898, setup
  -86.3 to -56.7 ps at SS on trial 10's copy), but its router violations rose to 6,814 and it is not
  in the signed flow yet.
- The top's worst setup is -518.5 ps, from the order tracker's `read_hold_q` registers into the
  link regfiles' read enable and address, through three hold buffers that the tree's hold repair
  inserted on each path (trial 7 met these paths). Hold misses by 77.6 ps at FF from
  `u_axi.bist_start`, and `core_clk`'s port registers spread 197.7 ps.
- The top's scan wire misses 5 um (8.92 um a connection routed, with the 128 partition chain ends
  that the top routes). Every scan port is on the west edge, and the chain ends of the east
  partitions and the crossings of the top's chains to the east band alone take about 4 um a
  connection, so no chain order in this floorplan meets it. Three attempts were made: the scan
  ports grouped level with the channel and the partition's scan pins at the west end of its inner
  edge (trial 8, 8.21 um straight-line at placement, stopped in global routing), and the top's own
  chain ports at the south corner of the west edge (trial 9, 8.52 um at placement, 8.92 um
  routed).
- The partition's 17 scan ports and the top's `scan_out[78]` and `scan_out[79]` meet logic with no
  buffer. The stitch now buffers every chain's ports (commit 8addddd), which neither signed
  layout has; partition routing trial 14 was built with it and not signed off. The partition's
  port skew is 66.4 ps against 55.6 ps.
- 81% of the top's router violations (5,811 of 7,207) lie east of x 500 um, where the buses meet
  the staging SRAMs' pins, and 1,050 along the channel between the partition rows.
- The top's IR drop is 8.51% against its 1.6% share, with the M8 straps under every bump row.
- The top's LVS traces the partitions only to their pins, and its level check stays open while
  the partition is.
- Flat timing across both levels fails in `func` and `bist` setup and in hold in every mode.
- Five surviving mutants are argued, not proved, to change no port value.

## Commands

    make ci

This is what `.ci/run` calls, in about 40 minutes. It runs the unit benches,
`signoff run --only lock,design,bench,coverage,mutants` at both levels (the partition is tested
inside the top's bench and by its own unit bench), the partition's flow through global placement
with the floorplan check, and `signoff run --early` at both levels.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off and the project's own
scripts on the final databases. It takes hours and runs outside CI.

`make handoff` writes the GDS, netlist, abstract, Liberty at SS, TT and FF, SPEF and one SDC a
mode of both levels under `build/handoff`, with a manifest of each file's hash, source database
and commit. The views come from databases that are not signed off.

`make model` runs the order protocol models outside CI.

Two pieces of the flow stay outside `make signoff` and CI. `make eco-context_store
ECO_SIGNOFF=<sign-off folder>` (`flow/scripts/post_route_eco.tcl`) repairs a routed database on the
sign-off's parasitics, last run at commit 61ba6e2 on a copy of partition trial 10. The partition
floorplan variants in `flow/context_store_band` were judged at commit 4cf4e46 (routing trial 12).

## Tools

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs off a level. Its LVS did
  not finish on the top of routing trial 5 on this machine (past 40 GB), and ended in 27 minutes
  on trial 7. `make gds-check` was written to stand in for it and is kept. It holds every instance
  and port label of the top's GDS to the final database, traces no wire, and passes.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform and its fakeram7 and
  fakeregfile macros, and OpenSTA (`sta`) for flat timing.
- Python 3.11 or later, for `tomllib`.
- Yosys with its built-in slang front end, Verilator 5 and Icarus Verilog.
- rumur, the Debian package, for `make model`.
