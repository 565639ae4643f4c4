context_store routing trial 5
=============================

Routing trial 4 with three changes, each asked for by a line of that trial:

.. list-table::
   :header-rows: 1

   * - Report line (trial 4)
     - Cause
     - Change
   * - ``cell_shares: 9975 hold buffers, 727.2 of 6772.7 um2 (10.7%, limit 10.0%)``
     - every partition input had a least delay of 0 at the mean register clock
     - processor inputs 12 ps (each passes the top's port buffer, at least 13 ps at FF), dispatch,
       return, BIST start and egress request inputs 20 ps (each comes from a register, at least
       24 ps at FF), in the SDC and in the partition's port budget
   * - 9,547 overflows at iteration 5, vertical over the stacks and in the channels
     - the platform holds a quarter of every layer back from global routing
     - a tenth held back on M2 to M6 (``flow/scripts/context_store_grt.tcl``)
   * - the overflow that remained with a tenth, 231 at iteration 10, nearly all beside the last
       SRAM column on ``ret_out_data``
     - the bus pins reached down to 81 um on the east edge, beside the SRAM that stands against
       that edge up to 104.9 um, and their wires climbed over it on M5 alone
     - the dispatch and return pins keep to the top 57.7 um of the west and east edges

The adjustment was judged first on trial 4's own tree database, global routing only: with a tenth
on every layer the overflow was 570 at iteration 5 and 353 at iteration 10, with M3 and M5 at a
twentieth it was 445 and 123, in both cases almost all beside the east SRAM column. RTL,
placement settings and tree settings are those of trial 4. Figures are at SS with typical-only
SRAM views, so they are estimates. Six threads to the tree, eight after it.

Placement and tree
------------------

::

    Return stage 3: 569 cells fenced at x 196.7 um
    Scan stitch: 16 chains of 526 to 527 flops (spread 0.19%), 16 lockup latches
    Scan stitch: 3.14 um a connection over 8459 connections, 2.69 um between flops
    utilization 51.7% of a 236.9 x 148.5 um core, 39218 instances
    check_floorplan: context_store passes
    Clock tree: 2 macro pins at x 204.7 um on macro_clock_tap_4 from clkbuf_leaf_2_core_clk (176.7 ps, median register 381.0 ps)
    [INFO RSZ-0046] Found 5158 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7556 hold buffers.
    worst slack max -0.0
    worst slack min 14.1
    cell_shares: 43676 cells, 3784 SLVT (8.7%, limit 35.0%)
    cell_shares: 7556 hold buffers, 550.8 of 6593.8 um2 (8.4%, limit 10.0%)
    cell_shares: PASS

The worst paths at global placement (-201.7 ps) are registers to the ``read_hold`` and
``dsp_credit`` output ports before any buffering; after the tree and repair the stage meets setup
and hold. Both shares now pass.

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              708143        386381           54.56%             0 /  0 /  0
    M3              951444        547341           57.53%             0 /  2 /  4
    M4              707565        410743           58.05%             1 /  0 /  3
    M5              840792        354477           42.16%             0 /  1 / 16
    M6              755474        298739           39.54%             1 /  0 /  9
    Total          3963418       1997681           50.40%             2 /  3 / 32
    [INFO GRT-0018] Total wirelength: 1264678 um
    [ERROR GRT-0116] Global routing finished with congestion.

.. list-table:: Overflow at each reported iteration
   :header-rows: 1

   * - Iteration
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
     - final
   * - trial 4
     - 9,547
     -
     -
     -
     -
     -
     -
   * - trial 5
     - 158
     - 84
     - 62
     - 47
     - 20
     - 30
     - 32

All 32 overflows of the final route lie in the gcells at x 230 to 240 um, y 100 to 110 um, on
``ret_out_data``: the pins between 93 and 104.9 um still stand beside the east SRAM. The
channels and the stacks, which held nearly all of trial 4's overflow, are clear.

Allowed to finish with that congestion, the stage stopped later: repair at global route inserted
571 buffers in 247 nets (22 minutes), and the incremental route after it stopped with
``GRT-0232 Routing congestion too high``, because the allowance covers the first route only.

On this trial's tree, global routing again without the repair at global route
(``SKIP_INCREMENTAL_REPAIR=1``) also stopped: the flow's power recovery after the route ends with
an incremental route of its own, which failed the same way (``GRT-0116``) after 32 minutes. So
detailed routing needs a global route without overflow, and the next trial moves the pin window
up to the top 51.66 um of the edges, whose 1,055 M4 tracks hold the 1,047 pins and leave about
6 um beside the SRAM.
