# Torgau-ROB

Torgau-ROB is the header dispatch and reorder block of an enterprise edge switch, in ASAP7 at
900 MHz. It takes 1,024-bit header vectors from the parser, deals each one round-robin to one of 16
run-to-completion match-action processors, holds it in a context while the processor works on it,
and sends it to the traffic manager in arrival order per source. The top level, `torgau_rob`, holds
the dispatcher, the order tracker with its egress arbiter, egress staging, an AXI4-Lite register
slave and an IEEE 1149.1 TAP. The partition `context_store` is hardened once and placed four times,
each copy holding the contexts of four processors in eight SRAMs.

![torgau_rob at global placement](runs/images/torgau_rob_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. It has reached global placement at both levels; clock trees,
routing, GDS and a whole sign-off run are still to come.

Figures come from the runs named, recorded in [runs/](runs/runs.rst); timing is at SS (0.63 V,
100 C) at global placement, with typical-only SRAM views, so every timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 402 headers/us | 449.7 headers/us | testbench `workload`, CONTEXTS 16 |
| Completion to first egress beat | at most 8 cycles | 8 cycles | testbench `latency` |
| Coverage | 90% of lines and branches | 99.8% and 99.8% at each level | `signoff --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | `signoff --only mutants`, commit 08f47b0 |
| Core clock, partition | 1.111 ns, WNS no worse than -56 ps at placement | +21.7 ps, TNS 0 | context_store placement 3 |
| Core clock, top | 1.111 ns, WNS no worse than -56 ps at placement | -351.5 ps (-1,575.8 ps on one unbuffered net) | torgau_rob placement 2 |
| Cells, partition | 25,000 planned, 50,000 ceiling | 31,701 | first synthesis |
| Cells, top | 17,000 planned, 34,000 ceiling (51,000 at synthesis) | 39,165 | torgau_rob placement 2 |
| Partition utilization | 52% | 50.0% | context_store placement 3 |
| Top channels | at most 12 um | 12.000 um and 11.976 um | torgau_rob placement 3 |
| Scan chains | 16 a level, lengths within 2% | 16 of 558 to 559 flops (0.18%), 16 of 415 to 416 (0.24%) | context_store placement 3, torgau_rob placement 3 |
| Scan wire | under 5 um a connection, routed | 1.87 um and 4.83 um, straight-line at placement | context_store placement 3, torgau_rob placement 3 |
| Setup and hold, every mode, SS and FF | closed | not run (no clock tree or routing yet) | |
| SLVT share | at most 35% of cells | not measured | |
| Hold buffers | under 10% of cell area | not met in the first clock-tree trial (about 17,800 BUFx2) | context_store routing trial 1 |
| Static IR drop | 3% at 1.25 times workload power | not measured | |
| DRC, LVS | clean | not run | |

The RTL behind these figures is that of commit 9a28c89.

## Open items

- The top misses its placed-timing goal. The next RTL steps are in the specification (Sizes and
  margins, Placed timing): credit and round-robin updates onto the dispatcher's take register, the
  parser sideband registered at the pins, staging decisions without `egr_ready`, and `engine_start`
  registered near the engines.
- The partition's global route overflows (47,611 at the fifth iteration), because about 4,100 data
  wires converge on its middle over the SRAM columns. Its return select and write buffer must be
  laid out along the processor columns before it can route. After the clock tree it also misses
  setup by 165 ps and hold by 168 ps, with far too many hold buffers.
- No clock tree, routing, GDS or whole sign-off run exists yet at either level. Every such check
  stands in [signoff/pending](signoff/pending) with its reason.
- Three mutants survive, though both levels pass the bars: the write buffer's read-hold compare
  (needs a directed case with one waiting header in a given slot while egress reads hold its
  processor), and two that appear to change no port (a start-queue entry enable that only matters
  for pushes into consecutive entries, and the March engine's last-address test with fault-free
  memory models). No proof has settled the last two.
- The top's scan wire (4.83 um) has little margin against 5 um, on a straight-line estimate.
- The partition outline was derived at 32 contexts and is 50.0% utilized at 16. It is derived again
  at RTL freeze.

## Test command

    make ci

This is what `.ci/run` calls, about 40 minutes in a clean clone on this machine. It runs `signoff run --only lock,design,bench,mutants` at both levels
(the partition is tested where it stands, inside the top's bench), the partition's flow through
global placement with the floorplan check, and `signoff run --early` at both levels. Other targets:

| target | what it does |
|---|---|
| `make model` | the order protocol models in rumur (outside CI, about five minutes) |
| `make place-context_store`, `make place-torgau_rob` | the flow through global placement, with the floorplan and scan checks |
| `make views` | the partition's abstract and timing views for the top |
| `make signoff` | every level through the flow and the whole sign-off run |

## Tools

The project needs these tools of the machine, used where they are installed:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), with the ASAP7 platform and its fakeram7 and
  fakeregfile macros.
- Yosys with its built-in slang front end, Verilator 5 and Icarus Verilog.
- rumur, Debian's package, for `make model`.
