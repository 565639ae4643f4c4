torgau_rob routing trial 2
==========================

The top built again from synthesis on the views of the partition's routing trial 8, written one
corner a session from its global-route database with its tree propagated. That partition has
its clock pin centred on an M5 track, which routing trial 1 lacked (``DRT-0073``); its pins are
those of every later partition build. Figures are at SS with typical-only SRAM and regfile views
and estimated partition views, so all of them are estimates. Six threads.

Changes against routing trial 1
-------------------------------

- The raw resets' input delays count from the clock's edge at the port. With the registers' mean
  arrival as reference, ``-ignore_clock_latency`` left the reference pin's arrival in the input
  delay, and after the tree the one-period bound lost the whole insertion delay. On trial 1's
  tree database::

      u_east_reset.stage2_n$_DFF_PN0_/RESETN  1134.5  1697.3  -562.8 (VIOLATED)
      u_core_reset.stage2_n$_DFF_PN0_/RESETN  1135.3  1293.8  -158.5 (VIOLATED)
      input external delay  1238.5   (the mean register arrival)

  The core synchronizer stands 26 ps of wire from its port, and the east one 459 ps.
- Setup repair works on the worst fifth of the violating endpoints (``TNS_END_PERCENT``).
- The partition's final GDS is merged into the top's as a cell, and the fakeram and fakeregfile
  cells stay empty (``ADDITIONAL_GDS``, ``GDS_ALLOW_EMPTY``).

Placement 10
------------

::

    Scan stitch: 16 chains of 459 to 460 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 3.57 um a connection over 7383 connections, 2.77 um between flops
    Rows under macros: 2 rows cut, 2 end caps removed, 10 added
    Scan enable tree: level 1, 512 buffers of BUFx4f_ASAP7_75t_L
    u_store3/scan_en (context_store)      491.73  391.22  100.52 (MET)
    max displacement           76.4 u

Clock tree
----------

The top's registers are now clocked 1,199 ps after the edge (median), 150 ps later than in trial
1::

    Clock balance: axi_clk median 168.4 -> 1188.8 ps with 13 delay cells, core_clk median 1198.5 ps
    Clock tree: u_tracker.g_links\[0\].u_regfile.u_mem/wclk at 1055.4 ps
    [INFO RSZ-0094] Found 1867 endpoints with setup violations.
     1120* | 138 | 423 | 14 | 6 | 35 | -0.0% | -302.110 | -43949.1 | -120836.7 | 1867 | u_tracker.g_links\[3\].u_regfile.u_mem/ren_

The worst setup paths start at a partition's ``read_hold`` output, cross the die to the egress
arbiter in the east band and end at a link regfile's read address, whose ``rclk`` is on the
normal tree. Setup repair ran 50 minutes, and between its 410th and 1,120th move the worst slack
went from -303.4 to -302.1 ps. It was stopped. The stage was run again with hold repair alone after the tree and at global route
(``REPAIR_HOLD_ONLY``), so that the top reaches routing, and its setup misses are listed.

Global route, first attempt
---------------------------

Global routing stopped in pin access::

    [WARNING DRT-0418] Term u_store0/dsp_in_context[0] has no pins on routing grid
    ... (1,000 such warnings, then the limit)
    [ERROR DRT-0073] No access point for u_store0/dsp_in_context[0] (context_store).

Every M4 pin of the mirrored north row lay half an M4 pitch (24 nm) off the top's tracks: the
macro script placed that row half a pitch below the south row's grid. With the track offset of 12 nm, a pin at height y in the partition
lies on a track in R0 when the origin is on the 48 nm grid, and in MX only when the origin plus
the partition's height is 24 nm off it. The north row's origin is now computed from the track grid
(166.332 -> 166.356 um, leaving the channel between the rows at exactly 12 um). On the new
floorplan ``dsp_in_context[0]`` of every copy is on a track. Routing trial 1 had the same 1,000
warnings and found access points for all of these pins; placement 10 did not for one.

The top was placed again from its floorplan (placement 11), with hold-only repair after the tree
and at global route.
