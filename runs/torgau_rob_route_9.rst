torgau_rob routing trial 9
==========================

The top rebuilt from synthesis on the RTL of commit 60dcf99 (the dispatcher's idle register reset
to 1) with the pins of commit e2b4b36: every scan port on the west edge, the partitions' chain
ends 6 to 32 um above the middle and the top's own chains 64 to 79 at the south corner, y 1.5 to
7 um. The M8 straps at 10 um pitch are in the grid. The partition is routing trial 13, whose
routed views (one corner a session) the top read from synthesis on. Seven threads in every stage,
with ``FLOW_WORK`` apart, and the work folder moved into ``build`` for the sign-off. Figures are
at SS and FF with typical-only SRAM and regfile views, so all of them are estimates.

Placement
---------

Synthesis, floorplan and global placement took 22 minutes (global placement 15.5). The hooks
report::

    Parser sideband: 52 registers moved beside their pins at x 8.0 um
    Scan stitch: 16 chains of 460 to 461 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 5.59 um a connection over 7399 connections, 2.98 um between flops
    Pin edge strips: 2 cut back

The floorplan check passes, with every scan port on the west edge.

Clock tree and global route
---------------------------

The tree took 43 minutes, most of it in the hold repair, which inserted 2,603 buffers and met its
15 ps margin. The partition clock spine brought the partitions' pins from 271.2 to 355.7 ps
against a register median of 776.6 ps. Setup is not repaired after the tree at the top, and the
stage's own report reads worst setup -435.7 ps and TNS -108,695.7 ps at placement parasitics.

Global routing took 30 minutes and converged after three extra iterations with no overflow in any
layer (trial 8: 14,896)::

    M2             1846273        369610           20.02%             0 /  0 /  0
    M3             2358600        503168           21.33%             0 /  0 /  0
    M4             1741645        365376           20.98%             0 /  0 /  0
    M5             1767410        281975           15.95%             0 /  0 /  0
    M6             1372668        173061           12.61%             0 /  0 /  0
    M7             1394863         48852            3.50%             0 /  0 /  0

The hold repair after it ended at +11.8 ps against its 15 ps margin with 886 buffers.

Detailed route and final
------------------------

Detailed routing, capped after iteration 1 as in trial 7, took 90 minutes at 18.7 GB. It left
31,244 violations after iteration 0 and 7,207 after iteration 1 (trial 7: 7,329). The final stage
took 10 minutes. The flow's congestion map shows the router's markers in two places: along the
channel between the partition rows, and in the east band between the channel's end and the
staging SRAMs' pins. The flow's own IR map has its worst drop beside the link regfiles on the
south edge.

.. figure:: images/torgau_rob_route_9_congestion.png

   The flow's routing congestion map of routing trial 9's final database with the router's 7,207
   markers (white), written by the flow's final report and scaled down.

.. figure:: images/torgau_rob_route_9_ir.png

   The flow's own static IR map of the same database (its default sources on the top straps, its
   estimate 21.7 mV at most), scaled down.

.. figure:: images/torgau_rob_route_9_final.png

   torgau_rob routing trial 9, final database, cells and macros without wires.

Scan wire
---------

``make scan-report`` on both final databases (partition trial 13, top trial 9)::

    scan_report context_store: 16 chains, 526 to 527 flops, spread 0.19%, 3.27 um a connection straight-line over 8459, 3.69 um routed over 8459, 16 lockup latches
    scan_report: context_store passes
    partition chain ends: 128 connections, 22813.4 um straight-line, 178.23 um a connection, 23593.4 um routed, 184.32 um a connection over 128
    scan_report torgau_rob: 16 chains, 460 to 461 flops, spread 0.22%, 8.31 um a connection straight-line over 7527 (128 at partition chain ends), 8.92 um routed over 7527, 17 lockup latches
    FAIL scan connections average 8.92 um of routed wire, not under 5 um

The top's own chains alone hold 43,521.1 um of routed wire over 7,399 connections, 5.88 um a
connection. Over the whole block, the four partitions' chains (31,214.6 um each over 8,459
connections), the top's own chains and the chain ends give 4.64 um a connection. The target is
held at each level, so the top's 8.92 um is a miss and stays in ``signoff/pending``.

Project checks
--------------

On both final netlists (top trial 9, partition trial 13)::

    scan shift: PASS, 80 chains, 1070 cycles, 44526 bits compared
    xcheck: PASS
    bist: PASS, 40 of 40 macros pass from the TAP and from AXI
    gds_db_compare: passes
    cell_shares: 60748 cells, 3346 SLVT (5.5%, limit 35.0%)
    cell_shares: 5092 hold buffers, 518.1 of 7990.8 um2 (6.5%, limit 10.0%)

``make flat-timing``, worst setup and hold in ps::

    func    slow  setup -518.5  hold  -7.2    fast  setup  +63.8  hold -77.6
    shift   slow  setup +728.3  hold  -7.2    fast  setup +921.0  hold -77.6
    capture slow  setup +728.3  hold -13.5    fast  setup +921.0  hold -77.6
    bist    slow  setup -518.5  hold  -7.2    fast  setup  +63.8  hold -77.6

Whole sign-off run
------------------

``signoff run signoff/torgau_rob.toml --record`` on the final database, with the partition's trial
13 views, GDS and recorded run, took 132 minutes (7,944 s) while the partition's trial 14 (below)
was routed and the project checks above ran beside it. It ended in SIGNOFF OPEN: 21 checks pass,
every failure is on its pending row, and the record (23 figures) was written to
``runs/signoff.csv``::

    PASS  lock, size, placement, design, structure, bench, grid, crossings, coverage, equiv,
          gatesim, parasitics, power, corners, mutants, rtl, macros, exceptions, constrained,
          sdc, goals
    OPEN  electrical   slew on 246 pins at SS, worst 1.047 ns; scan_out[78] and [79] unbuffered
    OPEN  slack        64 of 84 items pass
    OPEN  ir           8.51% on VDD, 6.29% on VSS, at 373.7 mW with the partitions
    OPEN  lvs          465 shorts, no open over 76,387 nets, every port labelled
    OPEN  routing      4 of 34 items pass; 947 shorts
    OPEN  drc          14 rules break in 442 of 2,210 windows, 915 markers (443 east of x 500 um)
    OPEN  clocks       port skew 197.7 ps at SS; clock slew 91.0 ps at TT on 6 pins
    OPEN  levels       the partition's run is OPEN
    N/A   frozen, antenna, rebuilt, faults, record

Against trial 7:

- **IR drop** fell from 15.0% to 8.51% on VDD and from 11.2% to 6.29% on VSS at the same power,
  with the M8 straps under the bump rows. The worst point is still beside the link regfiles.
- **Setup** is worse: -518.5 ps against -235.9 ps, with 1,988 failing endpoints against 1,362.
  The worst paths start at the order tracker's ``read_hold_q`` registers and end at the link
  regfiles' read enable and address. Each carries three HB4xp67 hold buffers (176.5, 182.8 and
  135.6 ps on the worst one) that the tree's hold repair inserted, where trial 7's tree probe found
  these registers meeting setup by 562.2 ps or more. In the flat timing of the worst path the
  launching register is clocked at 778.6 ps and the regfile's ``rclk`` at 667.7 ps, through six
  ``delaybuf`` cells of the register tree, so the regfile captures 110.9 ps early, and the first
  hold buffer sits on the register's own output, ahead of every load. Without the three hold
  buffers the path would still miss by about 24 ps. Which hold endpoint made the repair buffer
  this output has not been read.
- **Hold** at FF is -77.6 ps (trial 7: -84.9) on a new path, ``u_axi.bist_start`` into
  ``u_bist.dispatch_hold``, and 405 partition outputs miss output hold by up to 27.8 ps at FF.
- **Port skew** fell from 237.7 to 197.7 ps and clock slew from 116.9 to 91.0 ps. Both still miss.
- **Router violations** are 7,207 (trial 7: 7,329), LVS shorts 465 (517), routing shorts 947
  (1,045), DRC markers 915 (982).
- Two of the top's own scan ports are unbuffered (trial 7: 15).

Scan port buffers
-----------------

The stitch now buffers every chain's ports beside their pins (commit 8addddd), since the flow
buffers the ports before the chains reach them. It is in neither trial 9 nor partition trial 13.
Partition routing trial 14 was built with it from synthesis at eight threads, ``FLOW_WORK`` apart,
as a probe for the next layout: its stitch reads 3.55 um a connection with 32 scan port buffers,
its floorplan check passes, and detailed routing left 7,517 violations after iteration 2 (trial
13: 8,017). On its final database every scan port meets one buffer (21 BUFx2 from the stitch and
11 HB4xp67 that the hold repair put in front of scan inputs). It was not signed off, and its views
were not written.
