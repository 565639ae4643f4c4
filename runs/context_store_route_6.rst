context_store routing trial 6
=============================

Routing trial 5 with the dispatch and return pins kept to the top 51.66 um of the west and east
edges, so that about 6 um of them stand beside the east SRAM column, and without the allowance
for global-route congestion. Everything else is as in trial 5. Figures are at SS with
typical-only SRAM views, so they are estimates. Four threads to global routing, eight after it.

Placement and tree
------------------

::

    Scan stitch: 16 chains of 526 to 527 flops (spread 0.19%), 16 lockup latches
    Scan stitch: 3.16 um a connection over 8459 connections, 2.73 um between flops
    worst slack max -72.7
    utilization 51.7% of a 236.9 x 148.5 um core, 39197 instances
    check_floorplan: context_store passes
    worst slack max -7.4
    worst slack min 14.3
    cell_shares: 43360 cells, 3843 SLVT (8.9%, limit 35.0%)
    cell_shares: 7264 hold buffers, 529.5 of 6567.9 um2 (8.1%, limit 10.0%)

Global route
------------

Global routing ends without overflow, 55 at iteration 5, in 14 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              708087        363928           51.40%             0 /  0 /  0
    M3              951444        508869           53.48%             0 /  0 /  0
    M4              707565        381949           53.98%             0 /  0 /  0
    M5              840792        356595           42.41%             0 /  0 /  0
    M6              755474        308952           40.90%             0 /  0 /  0
    Total          3963362       1920293           48.45%             0 /  0 /  0

The repair that follows took 92 minutes in all, nearly all of it in timing repair (59 minutes)::

    [INFO RSZ-0038] Inserted 432 buffers in 184 nets.
    [INFO RSZ-0094] Found 1337 endpoints with setup violations.
        final |      18 |     672 |       24 |     11 |    11 |    +0.0% | -112.137 |    -2594.2 |   -29376.0 |    722 | u_return.ret_out_data\[294\]$_DFF
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 2404 endpoints with hold violations.
    cell_shares: 47937 cells, 4264 SLVT (8.9%, limit 35.0%)
    cell_shares: 11392 hold buffers, 830.5 of 6954.5 um2 (11.9%, limit 10.0%)
    cell_shares: FAIL hold-buffer share

With global-route parasitics, setup misses by up to 112.1 ps on 722 endpoints, the worst into the
return register beside the east edge (``ret_out_data``) and out of the SRAMs' read data. Hold
repair at this stage began at -42.6 ps on SRAM address pins (``addr_in``) and then worked through
the shift paths into the write buffer's slots (``SI``); it raised the hold-buffer share from 8.1%
to 11.9%, over the 10% limit. The SRAM address misses mean that with routed clock wire the
column taps no longer reach the SRAMs early enough, which the tree's own estimate did not show.
Both are for the routed database to confirm; detailed routing was started on this database.

Not checked here: detailed routing, which was still running when this record was written, and
any sign-off check on this trial.
