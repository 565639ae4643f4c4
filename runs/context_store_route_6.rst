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


Detailed routing
----------------

Detailed routing of the global-route database above, with the configuration of commit 29c2f31
(the pin window of this trial, before the setup repair at resize) and ten threads, capped at 20
iterations. It did not converge::

    [INFO DRT-0199]   Number of violations = 44725.    iteration 0, 36:45
    [INFO DRT-0199]   Number of violations = 16662.    iteration 1, 50:40
    [INFO DRT-0199]   Number of violations = 16718.    iteration 2, 40:19
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    553      0    439      0     89      0
    EOL                  0    565      0    613      0    394      0    135      0     20
    Metal Spacing        3    320      0   2044      0    334      0    122      0     20
    Recheck              7    152      0    104      0     16      0      0      0      0
    Short                0    958    128   1422     33    745     27    249      7     31
    eolKeepOut           0   2301      0   1920      0   2186      0    691      0     90

It used 24 to 27 GB and about 40 minutes an iteration, so it was stopped in iteration 3.

Where the router struggles comes from its violation report after iteration 2
(``5_route_drc.rpt``), binned by 10 um of height::

    y (um)      0   10   20   30   40   50    60   70    80   90   100   110  120  130  140
    violations  722 302  894  707  382  1409  2466 980  1257 523  3969  2420 538  143  6

6,389 of the 16,718 lie between y 100 and 120 um, the top of the SRAM stacks, and there mostly
within 10 um of the west edge of an SRAM column (x 20 to 30, 80 to 90, 140 to 150, 190 to 210 um),
where the SRAM pins stand. The nets named in them are the SRAMs' read data and the return chain::

    g_proc[].u_bank.a_rdata[]   3889
    chain[]                     3313
    g_proc[].u_bank.b_rdata[]   2289
    types: EolKeepOut on M2 969, M4 954, M3 610; shorts on M3 458, M2 437, M4 381

Each processor's 512 read-data wires leave its SRAM column's pins and turn up into the band of
the return-chain stages above the stacks, at the same corner, next to the chain's own wires.

A second, smaller cause lies along the south edge, where the 2,148 processor pins stand (722
violations in the lowest 10 um). Counting signal pins and cell area in 10 x 10 um bins of the
global-route database, that row holds up to 1,789 pins a bin against a mean of 565, and up to
79% cell area against 51.7% for the block; on the detailed placement and after the tree it is not
among the densest. What fills it is hold repair: the 10 um band holds 3,501 hold buffers after
the tree and 5,477 after the repair at global route. The processor inputs arrive 12 ps after the
mean register clock at the least, so each register behind them needs its hold time and the clock
spread made up in buffers, which the resizer puts beside the registers, near the pins.

The next routing trial has to spread the read-data and return-chain wiring at the top of each SRAM
column, which placement and global routing did not flag (no overflow), and keep hold buffers out of
the pin row: delay cells instead of BUFx2 chains (the platform's exclusion of every *xp* cell also
bars the HB delay cells) serve the second.

A second run of the same database, cut after iteration 2, is to give a routed database with its
violations left in, for a whole sign-off run of this trial.

Routed database and whole sign-off run
--------------------------------------

The second run of detailed routing (ten threads) stopped after iteration 2 with the same 16,718
violations, as set (``DETAILED_ROUTE_END_ITERATION=2``), in 2 hours 6 minutes. Fill, the final
report and the GDS followed. The partition's views for the top were written from this database,
one corner a session, with its SPEF.

The project's own scripts on this routed netlist, with the top's RTL where a top is needed::

    scan shift: PASS, 16 chains, 1070 cycles, 8693 bits compared
    xcheck: 24 headers in, 24 out, 0 unknown samples of control outputs
    bist: PASS, 40 of 40 macros pass from the TAP and from AXI
    cell_shares: 47937 cells, 4264 SLVT (8.9%, limit 35.0%)
    cell_shares: 11392 hold buffers, 830.5 of 6954.5 um2 (11.9%, limit 10.0%)
    scan_report context_store: 16 chains, 526 to 527 flops, spread 0.19%, 2.91 um a connection over 8459, 16 lockup latches
    utilization 55.5% of a 236.9 x 148.5 um core, 52086 instances
    FAIL partition utilization 55.5% is not within 3 points of 52%

The floorplan check first stopped on this database, its first routed one (``dbWire`` has no
``getGeometry`` in this OpenROAD); it now reads wires with the wire decoder, and with the layer
limit lowered to M4 it fails as it should (2,258 pin and 364,593 wire shapes above M4). The first
views also carried no wire delay, since extraction alone does not hand the parasitics to the
timer; they are now written with the final SPEF (setup arc of ``proc_done_context[2]`` at SS
55.7 ps before, 222.7 ps after; clock-tree path up to 537.7 ps).

The whole sign-off run (``signoff run signoff/context_store.toml -j 12``) on this database, with
the pending list of the time, gave these results where they came in (the rows that stood in the
pending list for checks that now pass are taken out)::

    PASS  size, design, coverage, bench
    pass  antenna (the kit has no antenna rules), placement, structure, grid, macros, parasitics,
          corners, equiv, rtl, gatesim, power (70.6 mW), ir (worst drop 0.44%)
    OPEN  crossings    212 crossings with no [[crossing]] entry: the static straps store_id and
                       ret_east into the write buffer and the return path, and the raw reset
    OPEN  lvs          625 shorts, from the routing violations left in
    OPEN  drc          12 rules break in the 77 of 384 windows checked: M4.S.2 316, M4.AUX.3 184,
                       M4.S.1 142, M5.S.2 112, V4.S.1-2-3 111, V5.S.1-2-3 38, V3.S.2 24,
                       M6.S.2 16, V3.S.1 7, M5.AUX.3 4, V3.W.1 4, M3.W.1 2
    OPEN  electrical   slew over on 396 pins at SS, worst 0.438 ns against 0.32 ns on the write
                       buffer's beat-clock leaf buffers
    OPEN  slack        setup/func/SS -150.0 ps (u_write_buffer.shown_beat1 to SRAM wd_in[224]),
                       1340 of 19004 endpoints; output_setup/func/SS -40.7 ps (dsp_out_data);
                       setup/func/TT -15.3 ps; hold/func/FF -19.0 ps (proc_req_valid[3] to the
                       request queue's write pointer), 61 endpoints; setup/shift and capture/SS
                       -190.0 ps from core_rst_n

    OPEN  clocks       port skew 96.4 ps at SS against 55.6 ps (295 of 4,863 port registers
                       over); clock slew 226 ps at TT on 4 register clock pins against 60 ps
    OPEN  record       runs/signoff.csv has no row for the partition
    PASS  lock, size, design, coverage, bench, mutants
    pass  sdc, constrained, exceptions
    SIGNOFF FAIL context_store (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure,
      placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained,
      exceptions; open: crossings, routing, drc, lvs, slack, clocks, electrical, record

The checks listed as failed failed only on their pending rows, which named no longer failing
items; those rows are gone from the pending list. The run took 37 minutes. Every timing item is
an estimate: the SRAM views are typical only, and the layout has shorts.

The crossings now have entries in the partition's configuration: the raw reset into the reset
synchronizer in ``func`` and ``bist`` (scheme reset), the raw reset around it in ``capture``
(scheme other), and the two straps, which the top ties to constants (scheme static). The
``crossings`` check alone on the same database then passes every item but the pending row it made
obsolete (``--only crossings``); static and other are taken on their reasons and not verified.

