context_store routing trial 9
=============================

Routing trial 7's flow with the partition's clock pin centred on an M5 track, and a floorplan
that spreads the read-data corner at the top of each SRAM stack. Figures are at SS with
typical-only SRAM views, so they are estimates. Eight threads.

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
