context_store routing trial 9
=============================

Routing trial 7's flow with the partition's clock pin centred on an M5 track, and a floorplan
that spreads the read-data corner at the top of each SRAM stack. Figures are at SS with
typical-only SRAM views, so they are estimates. Eight threads to global routing, ten after it.

The trial was built twice from the same files: first to global routing, then again from synthesis
on the main line (commit d2867e6, which adds only the cap on detailed routing), through detailed
routing, fill, GDS and a whole sign-off run. The second build repeated the first to the last
figure through global routing (wire length 1,133,859 um, setup -10.352 ps over 6 endpoints, hold
+13.973 ps).

Routing trial 8, the same flow with the old floorplan, was taken to global route only. It is
the baseline below.

Floorplan
---------

Trial 6's detailed routing left 6,389 of its 16,718 violations at the top of the SRAM stacks,
next to each column's pins, on the SRAM read data and the return chain. Two things met there:

- Both SRAMs of a stack stood in R0, so their read data (the lowest 12.3 um of the pin edge)
  left at the bottom of each SRAM. All 512 read-data wires of a processor climbed the channel
  beside the stack, past the write-data and address pins, and turned into the band above it.
- The return-chain stage, 512 AND-OR cells with 2,048 pins, was fenced in 41 x 5.9 um starting
  8 um west of the stack, so the read data, the chain's input from the west and its output to the
  east all met at the fence's south-west corner.

SRAM A is now mirrored (MX). Its pins stay on the west edge, its read data leave at its top, next
to the return band, and its clock pin sits beside B's. The fence now reaches 20 um west of the
stack, over the channel that B's read data climb, and is 40 rows (10.8 um) tall::

    Return stage 0: 569 cells fenced at x 5.4 to 58.1 um, y 108.0 to 118.8 um
    8 macros placed legally
    ok   g_proc\[0\].u_bank.u_sram_a.u_mem above g_proc\[0\].u_bank.u_sram_b.u_mem, pins west
    check_floorplan: context_store passes

Results
-------

=====================================  ============  ============
Stage                                  trial 8       trial 9
=====================================  ============  ============
utilization at placement               51.7%         51.9%
scan wire, straight-line               3.18 um       3.41 um
setup after placement                  -121.0 ps     -65.0 ps
setup after resize                     +0.2 ps       +0.1 ps
setup after the tree                   +0.1 ps       +0.6 ps
hold after the tree                    +14.6 ps      +6.4 ps
hold buffers after the tree            6.7%          6.8%
global-route wire length               1,202,042 um  1,133,859 um
M4 usage at global route               54.0%         48.3%
setup at global route, after repair    -40.1 ps      -10.4 ps
endpoints open                         27            6
hold at global route, after repair     +11.7 ps      +14.0 ps
hold buffers at global route           8.6%          7.8%
SLVT at global route                   10.9%         9.3%
=====================================  ============  ============

Hold is against the flow's margin of 15 ps. Global routing ended without overflow, and the stage
with its repair took 22 minutes (45 in trial 8)::

    M2              707941        339539           47.96%             0 /  0 /  0
    M3              949820        474480           49.95%             0 /  0 /  0
    M4              707565        341699           48.29%             0 /  0 /  0
    M5              840792        331589           39.44%             0 /  0 /  0
    M6              755474        307768           40.74%             0 /  0 /  0
        final |  6 | 250 | 6 | 4 | 9 | +0.0% | -10.352 | -10.4 | -17.6 | 6 | u_return.ret_out_data\[174\]$_DFF_P_/D
        final |  5 |   0 | 0 | +0.4% | 13.973 | 0.000 | g_proc[3].u_bank.rsp_data[240]$_DFF_P_/SI
    cell_shares: 41805 cells, 3892 SLVT (9.3%, limit 35.0%)
    cell_shares: 5099 hold buffers, 520.2 of 6643.3 um2 (7.8%, limit 10.0%)

The tree taps the SRAM columns 125 to 150 ps before the registers' median (388 ps).

Detailed routing
----------------

Detailed routing ran its first three iterations, as the configuration now caps it
(``DETAILED_ROUTE_END_ITERATION``), at ten threads in 1 hour 52 minutes and 26.9 GB::

    iteration 0   29,859 violations   (trial 6: 44,725)
    iteration 1    8,015              (trial 6: 16,662)
    iteration 2    7,196              (trial 6: 16,718)
    Total wire length = 1039097 um.
    Total number of vias = 657900.

The routing check of the sign-off run reads the same 7,196. By type: end-of-line keep-out 2,952,
metal spacing 1,544, shorts 1,180, end-of-line spacing 755, cut spacing 335, cut shorts 47. By
layer: M3 2,983, M2 2,277, M4 1,253, M5 281, vias 382. 2,817 of the markers name an SRAM's read
data (1,782 SRAM B's ``b_rdata``, 1,165 SRAM A's ``a_rdata``, some both), and 1,515 name a supply
net. Across the die, 1,954
lie in the return band (y 100 to 120 um) and most of the rest in the four stack columns
(x 60 to 80, 120 to 140 and 180 to 200 um) and along the south band (y 10 to 30 um, 999 at
y 20 to 30 um). SRAM B still stands in R0, so its read data leave at its bottom and climb the whole
stack to the return band, and its read data now carry more markers than A's.

.. figure:: images/context_store_route_9_congestion.png

   The flow's routing congestion map of the final database with the router's 7,196 markers (white),
   written by the flow's final report and scaled down: the markers run up the west side of each
   stack, where the pins and SRAM B's climbing read data meet, and along the band above the stacks.

Final stage
-----------

Fill, the final report, SPEF and GDS took 6 minutes. From the final database (the project's own
scripts, each on ``6_final.odb`` of this build)::

    check_floorplan: utilization 54.6% of a 236.9 x 148.5 um core, 45954 instances  -> ok
    check_floorplan: 8427 scan enables driven from scan_en over 233 nets
    check_floorplan: context_store passes
    cell_shares: 41805 cells, 3892 SLVT (9.3%, limit 35.0%)
    cell_shares: 5099 hold buffers, 520.2 of 6643.3 um2 (7.8%, limit 10.0%)
    cell_shares: PASS
    scan_report context_store: 16 chains, 526 to 527 flops, spread 0.19%, 3.13 um a connection
      straight-line over 8459, 3.48 um routed over 8459, 16 lockup latches
    scan_report: context_store passes
    scan shift: PASS, 16 chains, 1070 cycles, 8693 bits compared
    xcheck: 24 headers in, 24 out, 0 unknown samples of control outputs (top RTL, this netlist)
    bist: PASS, 40 of 40 macros pass from the TAP and from AXI (top RTL, this netlist)

The floorplan check first failed every scan flop on this database ("8427 scan flops not enabled
from scan_en"): hold repair at global route had put an HB4xp67 delay cell at the root of
``scan_en``, and the check traced the enable back to its port through buffers only. It now passes
delay cells too; with one flop's SE cut on a copy of the database it still fails that flop.

The partition's views for the top (abstract and Liberty, one corner a session, with the final
SPEF) were written from this database.

Whole sign-off run
------------------

``signoff run signoff/context_store.toml -j 8 --record`` on this database, with the pending list of
routing trial 6, gave::

    PASS  lock, placement, size, design, structure, grid, equiv, macros, crossings (9 of 9),
          coverage, parasitics, corners, bench, power, rtl, gatesim, ir, mutants
    OPEN  lvs          447 shorts (trial 6: 625), from the routing violations left in
    OPEN  routing      7,196 router violations left
    OPEN  drc          9 rules break in the 77 of 384 windows checked: M4.S.2 80, M4.AUX.3 70,
                       M4.S.1 62, M5.S.2 20, V4.S.1-2-3 20, V3.S.2 4, V5.S.1-2-3 3, M2.S.6 2,
                       V3.S.1 1, 262 in all (trial 6: 12 rules, 960)
    OPEN  electrical   slew over the limit on 280 pins at SS, 99 at TT, 105 at FF; worst
                       place14997/A 0.449 ns and _30299_/A2 0.444 ns against 0.32 ns
    OPEN  slack        setup/func/SS and setup/bist/SS -71.7 ps (ret_in_valid to
                       u_return.ret_out_data[5]), 496 of 19,004 endpoints, 8.0 ns in all; every
                       hold item, both shift and capture items and every TT and FF item pass

The worst setup path at SS in ``func``, from the sign-off's timing report (clock-tree lines cut)::

    Startpoint: ret_in_valid (input port clocked by core_clk)
    Endpoint: u_return.ret_out_data[5]$_DFF_P_
                                  0.6100    1.0051   input external delay
         44   56.3479    0.0460    0.0237    1.0334 v input2161/Y (BUFx12f_ASAP7_75t_SL)
          1    1.7906    0.0209    0.1002    1.1336 v _33992_/Y (AND2x2_ASAP7_75t_R)
          1   17.0892    0.1452    0.0739    1.2075 v g_proc[0].u_return_stage/_618_/Y (AO21x1_ASAP7_75t_SL)
          1   19.1142    0.1598    0.1154    1.3230 v g_proc[1].u_return_stage/_618_/Y (AO21x1_ASAP7_75t_SL)
          1   16.8653    0.0910    0.0956    1.4186 v g_proc[2].u_return_stage/_618_/Y (AO21x2_ASAP7_75t_L)
          1    2.3178    0.0265    0.0583    1.4769 v g_proc[3].u_return_stage/_618_/Y (AO21x1_ASAP7_75t_SL)
                                            1.4776   data arrival time
                                  1.4602 ^ u_return.ret_out_data[5]$_DFF_P_/CLK, through u_return.u_row_gate
                                            1.4059   data required time
                                           -0.0717   slack (VIOLATED)

Each return stage's AO21 drives 17 to 19 fF of routed wire to the next stage, about 60 um east,
and the gated row clock of ``ret_out_data`` reaches its registers 46 ps before the partition's
mean register clock. Global routing's estimate had left this path 10 ps short; the routed wire
is longer. The other failing items of the run::

    OPEN  clocks       port_skew/func/SS/core_clk: 56.6 ps (at most 55.6), 13 of 4863 port
                       registers over, worst g_proc[0].u_bank.rsp_data[249] (trial 6: 96.4 ps,
                       295 over); slew/func/TT 179.9 ps (at most 60) on 4 register clock pins,
                       worst g_proc[0].u_bank.rsp_valid (trial 6: 226 ps)
    OPEN  electrical   the worst slews are on data nets: place14997/A (driven by an INVx1 over a
                       long wire) and the A2 pins of _30299_ and _32725_ (a BUFx5 over a long net)
    FAIL  record       the pending row for runs/signoff.csv named nothing that fails: the run wrote
                       the file, and the row is gone
    SIGNOFF FAIL context_store (not signed off): 21 passed; failed: record; open: routing, drc,
      lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults

Static IR drop is 0.41% on VDD and 0.37% on VSS at 69.7 mW of workload power (the check's limit for
the partition is 0.8%). The run took 69 minutes at eight jobs.

.. figure:: images/context_store_route_9_ir.png

   The flow's own static IR map of the final database (its estimate, 3.6 mV at most; the sign-off's
   figure is 2.86 mV), with the router's markers, scaled down.

The layout (fill shown, routing hidden) is ``images/context_store_route_9_final.png``, written by
``scripts/layout_picture.tcl``.

Next steps that these results call for: a scripted repair stage on the routed database (the
return chain's drive strengths and the long data nets over the slew limit), and a floorplan in
which SRAM B's read data no longer climb the whole stack.

As a probe of that repair stage, not a flow stage, the resizer was run once on the final database
in the flow's own mode with the final SPEF read (two threads, the platform's default cell list,
nothing written back, no rerouting, so the repaired nets carry estimated wire)::

    worst slack max -72.9
    [INFO RSZ-0034] Found 73 slew violations.
    [INFO RSZ-0038] Inserted 70 buffers in 73 nets.
        final |       0 |     233 |        0 |     22 |    11 |    +0.0% |  -22.756 |      -22.8 |      -42.6 |      5 | u_return.ret_out_data\[273\]$_DFF_P_/D
    worst slack max -22.8
    worst slack min 9.4

Resizing 233 cells and cloning 22 brought setup from -72.9 to -22.8 ps over 5 endpoints, and hold stayed
positive (+9.4 ps).
