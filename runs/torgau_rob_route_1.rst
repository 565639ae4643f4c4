torgau_rob routing trial 1
==========================

The top placed again (placement 9) on the views of the partition's routing trial 6, written from
its global-route database: the bus pins now stand in the top 51.66 um of the partition's west and
east edges. Everything else starts as in placement 8. Figures are at SS with typical-only SRAM and
regfile views and estimated partition views, so all of them are estimates. Five threads.

Placement 9
-----------

Global placement took 22 minutes::

    Scan stitch: 16 chains of 459 to 460 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 3.50 um a connection over 7383 connections, 2.68 um between flops
    check_floorplan: torgau_rob passes

Three faults stopped or hurt the stages after it, none of them new in this placement; placement
8 had ended at resize and never reached detailed placement.

- Detailed placement left 57 cells unplaced (``DPL-0036``): egress port buffers and gates at
  x 634 to 641 um, on top of the staging SRAMs, which stand flush with the core's east edge. The
  nearest free rows lie 33 um west of them, beyond the placer's default reach of 27 um. The top
  now gives the detailed placer a reach of 80 x 40 um (``DETAIL_PLACEMENT_ARGS``); the largest
  move was then 77.7 um. While the staging SRAMs stand over the egress pins, the egress port
  buffers are placed up to 78 um from their pins, west of the column.
- The placer's check then stopped on two end caps inside staging SRAMs 0 and 1 (``DPL-0033``):
  the tapcell stage had left rows 152 and 355 whole across the staging column. Each row that runs
  through a macro is now cut around it after resize (``flow/scripts/row_repair.tcl``)::

      Rows under macros: 2 rows cut, 2 end caps removed, 10 added

- The resize stage's tree for ``scan_en`` reached the scan enables 2.7 ns after the edge. It is
  now replaced after resize by a tree built by location (``flow/scripts/scan_enable_tree.tcl``):
  groups of at most 24 loads split in halves across the longer side, a BUFx4f at each group's
  centre, BUFx12f levels above, and a buffer of its own beside each partition's ``scan_en`` pin,
  whose partition tree takes 612 ps of setup at the pin. On placement 8's database, in the
  flow's own mode (``scan_en`` free)::

      before:                              worst scan-enable slack -1652.9 ps
      tree with partition pins on leaves:  worst -451.2 ps (u_store0/scan_en)
      partition pins on their own buffers: worst -1.75 ps (u_store3/scan_en)

  In placement 9 the tree has 512 leaf buffers, 64 and 8 above them, and 4 for the partitions.

Clock tree, first attempt
-------------------------

The partition's views had been written with its clock ideal, as is right for a placed database,
but this one has a tree: the clock-tree path in the view was 270 ps while the setup arcs carried
no internal latency. The top's tree then clocked each partition pin 270 ps before its registers'
time, and after the tree every processor input missed::

    Clock tree: ... (median register 774.6 ps)
    RSZ-0094 Found 1310 endpoints with setup violations.
    1460* ... -242.014 ... 1310 | u_store1/proc_done_context[2]

The repair had not moved the worst slack in 35 minutes and was stopped. The views of a database
with a tree are now written with the tree propagated (``flow/scripts/write_views.tcl``): the setup
arc of ``proc_done_context[2]`` went from 520.7 to 164.0 ps, with a clock-tree path of 200.5 ps
(least) to 463.5 ps (most).

Clock tree, second attempt
--------------------------

With the new views the top's registers are clocked 1,078 ps after the edge (median), balanced
against the partitions' own trees. Setup after the tree started at 1,647 violating endpoints, the
worst the east reset synchronizer's clear pin, 590 um from the reset port, which the timing
repair could not bring under -352 ps in 40 minutes. Hold then started at -853.7 ps, into the
event counters::

    final |  301 | 2504 | 290 | 20 | 273 | +0.0% | -361.009 | -31613.9 | -55503.6 | 853 | u_east_reset.stage2_n$_DFF_PN0_/RESETN
    0 | 0 | 0 | 0 | +0.0% | -853.728 | -141713.859 | u_counters.headers_out[28]$_SDFFE_PP0P_/D

The hold misses come from the second clock: the tree builder builds the ``axi_clk`` tree on its
own, and it reached its registers about 880 ps before ``core_clk`` reached its, while the two
are timed against each other with aligned edges. The run was stopped in hold repair.

Clock tree, third attempt
-------------------------

``axi_clk`` now gets a chain of HB4xp67 delay cells at its root, as long as brings its median
register arrival to ``core_clk``'s (``flow/scripts/clock_balance.tcl``), before the port budgets
are measured and the repair starts::

    Clock balance: axi_clk median 172.0 -> 1061.8 ps with 11 delay cells, core_clk median 1048.9 ps
    RSZ-0094 Found 1000 endpoints with setup violations.
    final |  305 | 2333 | 180 | 16 | 214 | -0.0% | -367.484 | -22158.8 | -32845.0 | 628 | u_east_reset.stage2_n$_DFF_PN0_/RESETN
    [INFO RSZ-0046] Found 4967 endpoints with hold violations.
    final |  103 | 6232 | 0 | +0.4% | -22.946 | -117.406 | u_store3/proc_req_valid[3]
    [INFO RSZ-0032] Inserted 6232 hold buffers.
    worst slack max -367.5
    worst slack min -22.9
    tns max -39432.9
    cell_shares: 61801 cells, 5242 SLVT (8.5%, limit 35.0%)
    cell_shares: 6232 hold buffers, 633.0 of 8104.4 um2 (7.8%, limit 10.0%)

The stage took 1 hour 50 minutes, nearly all of it in setup repair. 628 setup endpoints stay open,
the worst the east reset synchronizer's clear pin, which the repair did not move from -367.5 ps:
the raw reset runs 590 um from the west edge under a one-period bound. Hold ends 22.9 ps short
of the flow's 15 ps margin at a partition's processor input. The SLVT and hold-buffer shares are
within their limits after the tree. The staging SRAMs are clocked 5 to 122 ps before the
registers' median (1,066.6 ps), the link regfiles' write clocks 131 to 136 ps before it.

Global routing
--------------

Global routing, started on this database with the partition's views from its routed database
(the SPEF views of routing trial 6), stopped in pin access after 39 seconds::

    [ERROR DRT-0073] No access point for u_store0/core_clk (context_store).
    [ERROR DRT-0073] No access point for u_store2/core_clk (context_store).

The partition's clock pin is a 0.024 um wide M5 rectangle at the middle of its north edge
(x 119.517 to 119.541 um), which no M5 track crosses at its centre (the partition's own detailed
routing warned of it, ``DRT-0422``). In the west column of partitions it falls between the top's
tracks; in the east column it happens to meet one. The top places the partitions on its M5 pitch,
so the pin's centre at 119.529 um missed the tracks of both columns by 3 nm, and only the exact
pin width was left to the router. The partition's pin script now puts the pin's centre on the
nearest M5 track (119.532 um, checked on a floorplan of the partition), which lands on a top
track in both columns; the partition has to be built again from its floorplan for it.

Not run on this trial: global and detailed routing, GDS and any sign-off check.
