context_store routing trial 4
=============================

Routing trial 3 with the SRAM stacks lifted 30 rows (8.1 um) off the core's south edge, so that
processor pins under a stack reach their channel beneath it. RTL and every other setting are those
of trial 3. Figures are at SS with typical-only SRAM views, so they are estimates.

::

    Scan stitch: 16 chains of 526 to 527 flops (spread 0.19%), 16 lockup latches
    Scan stitch: 3.36 um a connection over 8459 connections, 2.88 um between flops
    worst slack max -62.8
    utilization 51.7% of a 236.9 x 148.5 um core, 39163 instances
    check_floorplan: context_store passes
    [INFO RSZ-0046] Found 5170 endpoints with hold violations.
    worst slack max -14.0
    worst slack min -3.4
    cell_shares: 46037 cells, 3859 SLVT (8.4%, limit 35.0%)
    cell_shares: 9975 hold buffers, 727.2 of 6772.7 um2 (10.7%, limit 10.0%)

.. list-table:: Global route at iteration 5
   :header-rows: 1

   * - Where
     - Trial 3
     - Trial 4
   * - horizontal over the SRAM stacks
     - 6,302
     - 2,610
   * - vertical over the stacks
     - 1,503
     - 3,793
   * - vertical in the channels
     - 2,143
     - 2,827
   * - band above the stacks and strip below them
     - 426
     - 317
   * - total overflow (congested gcells)
     - 10,374 (7,587)
     - 9,547 (6,287)

The strip under the stacks took the processor data off the stacks: processor request and response
data no longer appear among the nets of the congested gcells. The overflow has moved to vertical
wires over the stacks and in the channels, where the nets named most are the SRAMs' read data
(``a_rdata``, ``b_rdata``) on their way up to the return-chain stages and the response registers,
then the chain itself. Each processor sends 512 read bits from the west edges of its two SRAMs to
the band above, through a channel of about 26 um that also holds the SRAMs' write data and the
processor's request logic. The vertical demand in the channels has to come down next, by the
floorplan (wider channels at the pin edges) or by where the response and chain logic sit; which
of the two is not decided yet.

The tree closed less well than in trial 3 (setup -14.0 ps, hold -3.4 ps after repair), and the
hold-buffer share is 10.7%. The run was stopped by hand in global routing after
iteration 5; detailed routing was not started.
