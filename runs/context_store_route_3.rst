context_store routing trial 3
=============================

The partition with the return chain, the shared write-data bus and enables on the narrow queue
entries (29,739 cells), in the outline derived again from placement 4 (239.058 x 150.660 um), with
the clock-tree changes of clock tree 1, chains stitched one clock branch at a time and ended by an
AND with ``scan_en``, and the four return-chain stages fenced in the band above their SRAM pairs.
Taken through global placement, the clock tree with repair, and global routing. Figures are at SS
with typical-only SRAM views, so they are estimates.

Placement
---------

::

    Return stage 0: 569 cells fenced at x 17.4 um
    Scan stitch: 21 clock branches walked in turn
    Scan stitch: 16 chains of 526 to 527 flops (spread 0.19%), 16 lockup latches
    Scan stitch: 3.15 um a connection over 8459 connections, 2.70 um between flops
    worst slack max -70.3
    tns max -1106.9
    utilization 51.6% of a 236.9 x 148.5 um core, 38945 instances
    check_floorplan: context_store passes

The first attempt stopped in detailed placement with 13 stage cells outside their fences
(``DPL-0008``), because the fence edges were off the row and site grid; they are on it now. The
worst placed paths are ``erq_valid`` to the SRAM enable and address flops through an AO21 that
global placement leaves unbuffered (19.7 fF, 310 ps of slew); resizing buffers such nets. The
first attempt also timed a new path from ``scan_en`` through the chain-end AND to ``scan_out``
(-911.9 ps): the flow's own mode leaves ``scan_en`` free, and sign-off holds it constant in every
mode, so the flow now excludes that port-to-port path. The scan shift simulation passes on this
netlist (16 chains, 8,693 bits compared), and the four-state check finds no unknown control output
with it in the top RTL.

Clock tree
----------

::

    Clock tree: 2 macro pins at x 85.2 um on macro_clock_tap_2 from clkbuf_leaf_4_core_clk (188.6 ps, median register 370.8 ps)
    Clock tree: g_proc\[1\].u_bank.u_sram_a.u_mem/clk at 276.2 ps
    [INFO RSZ-0046] Found 5452 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7996 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Of the hold misses, 2,046 were processor request data into the request entries and 464 the
dispatch bus into the feedthrough register: inputs with a minimum delay of 0 at the mean register
clock, captured behind clock gates that arrive later than the mean. The resizer may add buffers up
to a share of the instances, 20% by default; at 30% the stage closes::

    worst slack max -0.1
    worst slack min 12.0
    tns max -0.1
    cell_shares: 45640 cells, 3781 SLVT (8.3%, limit 35.0%)
    cell_shares: 9800 hold buffers, 714.4 of 6720.8 um2 (10.6%, limit 10.0%)
    cell_shares: FAIL hold-buffer share

The hold-buffer share misses the 10% limit by 0.6 points. Most of it pays for the zero minimum
delay of the wide processor and dispatch inputs, so the next step is to give those inputs the
minimum delay that the top's port buffers and edge wiring guarantee, in the budget and the SDC
together, and to take the request entries' gates nearer the mean arrival.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2 (no tree)
     - Trial 3
   * - overflow at iteration 5
     - 47,611
     - 20,807
     - 10,374
   * - congested gcells at iteration 5
     - 16,838
     - about 10,500
     - 7,587
   * - horizontal over the SRAM stacks
     - 71%
     - 95%
     - 61% (6,302)
   * - vertical in the channels and over the stacks
     - 18%
     -
     - 35% (3,646)
   * - in the band above the stacks
     -
     -
     - 1% (94)

With the chain stages fenced, the band above the stacks is nearly free of overflow. What is left
is over the stacks and in the channels beside them, where the nets named most are the SRAMs' read
data, processor request and response data, and the buffers on them. The stacks stood on the
core's south edge, so processor pins under a stack could reach their logic in the channel only by
crossing the stack on M6, and the read data of the lower SRAM cross it on the way to the response
registers. Trial 4 lifts the stacks 30 rows off the south edge to give those wires a horizontal
strip beneath them.

The router's extra iterations took about 1.5 to 2 minutes each. At iteration 10 the overflow was
6,300 in 4,722 gcells, and the run was stopped there by hand. Detailed routing was not started.
