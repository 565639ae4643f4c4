torgau_rob routing trial 10
===========================

Routing trial 9's placement (RTL of commit 60dcf99, pins of commit e2b4b36, built before the stitch
buffered the scan ports), carried on from the clock tree with the scripts of commit 87d474a. Three
changes bear on the tree and its repair:

- A clock detour around a partition is fed from the tree buffer whose arrival brings the registers
  below it to the tree's register median, with pad buffers for what the estimate misses
  (``clock_detours.tcl``).
- The link regfiles' read clocks (``rclk``) are tapped from the register tree like the other macro
  clock pins, aiming 40 ps before the register median (``MACRO_READ_CLOCK_EARLY_PS``).
- The processor outputs are repaired at global route against 35 ps more external hold than the
  specification's (``OUTPUT_HOLD_MARGIN_PS``).

The tree, global route and detailed route read partition routing trial 13's views, whose pins equal
trial 15's; the final stage, the GDS and the sign-off read partition routing trial 15
(:doc:`context_store_route_15`). Seven threads in every stage, in a work folder of its own, moved
into ``build`` for the sign-off. Figures are at SS and FF with typical-only SRAM and regfile views,
so all of them are estimates.

The cause of trial 9's setup misses
-----------------------------------

In trial 9's tree database (timed as the flow times it, with the clock wire on M5) the hold
endpoints behind the delay cells on the order tracker's ``read_hold_q`` outputs were the egress
arbiter's ``grant_queue_q`` registers and the scan input of ``note_link_q[9]``. Both hang on the
branch ``clkbuf_4_15_0_core_clk_regs``, which the tree builder had led from the strip above the
north-east partition (392.2, 327.9 um) straight across that partition to the channel between the
partition rows (456.0, 174.6 um). The clock detour script took that connection 456 um around the
partition, west to the channel between the partition columns, down it and east along the row
channel, and its three stages took 238.7 ps at SS. The registers below the branch were then
clocked about 300 ps after ``read_hold_q`` at SS (``grant_queue_q[2]`` at 920.0 ps,
``read_hold_q[6]`` at 614.0 ps) and 216 ps after their neighbours at FF (661.7 ps against 445.7 ps
at ``u_tracker.head[17]``). Every path from the rest of the die into that branch missed hold by
up to that much, and the repair put its delay cells where the paths shared a driver,
``read_hold_q``'s own output among them; with them in, the path into ``grant_queue_q[2]`` met
hold by 15.9 ps at FF, the repair's margin. The paths from ``read_hold_q`` to the link regfiles'
read enable and address pass the same driver, so they took the delay too.

In this trial the detour starts at ``clkbuf_1_0_2_core_clk_regs`` in the channel between the
partition columns, with four pad buffers::

    Clock detours: wire27892 at 500.6 ps, its 832 registers at a mean of 701.9 ps against the median 707.7 ps; 3 tree buffers left without loads removed

In the tree database ``read_hold_q[11]``'s output drives the arbiter logic directly, with one delay
cell only on its scan connection to ``note_link_q[9]``, and its paths to ``grant_queue_q`` meet
hold by 110 ps or more at FF. The regfiles' read clocks arrive at 645.5 to 696.8 ps against a register median of
about 705 ps (trial 9: 110.9 ps early).

Stages
------

The tree took 33 minutes, most of it in the hold repair, which inserted 3,531 buffers (trial 9:
2,603) and met its 15 ps margin. The partition clock spine needed no pad (partition pins at
271.3 ps against a register median of 702.5 ps less the partition's 426.3 ps). The stage's own
setup figure, -317.4 ps, is on ``scan_en`` into the partitions, which the flow's constraints
leave free; the worst functional paths after the tree were ``egr_ready`` into the staging clock
gates (-198.0 ps), ``prs_valid`` into ``u_dispatcher.take_q`` (-184.8 ps) and the order tracker
into a link regfile's read address (-168.5 ps), at placement parasitics and without setup repair.

Global routing converged with no overflow in any layer. Its hold repair, with the processor
outputs held to 35 ps more, took 47 minutes and inserted 2,434 buffers (trial 9: 886). ORFS's
``do-route`` target started global routing a second time; it was stopped and detailed routing was
started from the first result. The stopped run overwrote the first run's stage log, so the repair's
final slack was not kept; the figures above were read from the first log before that. Detailed routing, capped after iteration 1, took 78 minutes::

    [INFO DRT-0199]   Number of violations = 30172.
    [INFO DRT-0199]   Number of violations = 6459.

The final stage and the GDS followed once partition trial 15's views were written.

.. figure:: images/torgau_rob_route_10_congestion.png

   The flow's routing congestion map of routing trial 10's final database with the router's 6,459
   markers, written by the flow's final report and scaled down.

.. figure:: images/torgau_rob_route_10_ir.png

   The flow's own static IR map of the same database (its default sources on the top straps),
   scaled down.

.. figure:: images/torgau_rob_route_10_final.png

   torgau_rob routing trial 10, final database, cells and macros without wires.

Scan wire
---------

``make scan-report`` on both final databases::

    scan_report context_store: 16 chains, 526 to 527 flops, spread 0.19%, 3.27 um a connection straight-line over 8459, 3.68 um routed over 8459, 16 lockup latches
    partition chain ends: 128 connections, 22813.4 um straight-line, 178.23 um a connection, 23645.8 um routed, 184.73 um a connection over 128
    scan_report torgau_rob: 16 chains, 460 to 461 flops, spread 0.22%, 8.31 um a connection straight-line over 7527 (128 at partition chain ends), 8.91 um routed over 7527, 17 lockup latches
    FAIL scan connections average 8.91 um of routed wire, not under 5 um

Without the chain ends the top's own chains hold about 43,420 um over 7,399 connections, 5.87 um a
connection (from the rounded average above), and the whole block about 4.63 um.

Project checks
--------------

On both final netlists (top trial 10, partition trial 15)::

    scan shift: PASS, 80 chains, 1070 cycles, 44526 bits compared
    xcheck: PASS
    bist: PASS, 40 of 40 macros pass from the TAP and from AXI
    gds_db_compare: torgau_rob: 269395 instances and 10004 ports in the database; 0 instances missing from the GDS, 0 extra, 0 ports without a label
    cell_shares: 41573 cells, 4009 SLVT (9.6%, limit 35.0%)               (partition)
    cell_shares: 4805 hold buffers, 490.4 of 6613.3 um2 (7.4%, limit 10.0%) (partition)
    cell_shares: 61599 cells, 3331 SLVT (5.4%, limit 35.0%)               (top)
    cell_shares: 5965 hold buffers, 608.4 of 8070.6 um2 (7.5%, limit 10.0%) (top)

``make flat-timing``, worst setup and hold in ps::

    func    slow  setup -372.9  hold -36.4    fast  setup  +84.5  hold -97.3
    shift   slow  setup +723.4  hold -36.4    fast  setup +918.4  hold -61.5
    capture slow  setup +723.4  hold -36.4    fast  setup +918.4  hold -97.3
    bist    slow  setup -372.9  hold -36.4    fast  setup  +84.5  hold -97.3

The worst flat hold path runs from the parser input ``prs_data[386]`` into the dispatcher. Flat,
the input's reference is the register nearest the mean of both levels' registers, a partition
register clocked at 384.6 ps at FF, while the dispatcher's register is clocked at 549.7 ps: the
partitions' registers are balanced to the top's at SS and come early at FF.

Whole sign-off run
------------------

``signoff run signoff/torgau_rob.toml --record`` on the final database, with partition trial 15's
views, GDS and recorded run, took 115 minutes while the project checks above ran beside it. It
ended in SIGNOFF OPEN: 21 checks pass, every failure is on its pending row, and the record (23
figures) was written to ``runs/signoff.csv``::

    OPEN  electrical   slew on 203 pins at SS, worst 1.268 ns; 1 pin over capacitance;
                       scan_out[78] and [79] unbuffered
    OPEN  slack        64 of 84 items pass
    OPEN  ir           8.54% on VDD, 6.45% on VSS, at 373.5 mW with the partitions
    OPEN  lvs          431 shorts, no open over 77,251 nets, every port labelled
    OPEN  routing      4 of 32 items pass; 833 shorts; 6,194 router violations read
    OPEN  drc          10 rules break in 442 of 2,210 windows, 693 markers
    OPEN  clocks       port skew 171.1 ps at SS; clock slew 93.0 ps at TT on 5 pins
    OPEN  levels       the partition's run is OPEN
    N/A   frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 7
     - Trial 9
     - Trial 10
   * - Setup, ``func`` and ``bist``, SS
     - -235.9 ps, 1,362 endpoints
     - -518.5 ps, 1,988 endpoints
     - -372.9 ps, 1,348 endpoints
   * - Setup, TT
     - -72.7 ps, 5 endpoints
     - -87.4 ps, 29 endpoints
     - -55.6 ps, 3 endpoints
   * - Flat setup, SS
     - -233.1 ps
     - -518.5 ps
     - -372.9 ps
   * - Hold, FF
     - -84.9 ps
     - -77.6 ps, 430 endpoints
     - -54.7 ps, 1,609 endpoints
   * - Output hold, FF
     - met
     - -27.8 ps, 405 outputs
     - -27.4 ps, 121 outputs
   * - Flat hold, FF
     -
     - -77.6 ps
     - -97.3 ps
   * - Port skew, SS
     - 237.7 ps
     - 197.7 ps
     - 171.1 ps
   * - Clock slew, TT
     - 116.9 ps on 15 pins
     - 91.0 ps on 6 pins
     - 93.0 ps on 5 pins
   * - Router violations
     - 7,329
     - 7,207
     - 6,459 (6,194 in the sign-off's reading)
   * - Routing shorts, LVS shorts
     - 1,045, 517
     - 947, 465
     - 833, 431
   * - DRC rules, markers
     -
     - 14, 915
     - 10, 693
   * - IR drop, VDD
     - 15.0%
     - 8.51% at 373.7 mW
     - 8.54% at 373.5 mW
   * - Slew pins over, SS
     -
     - 246, worst 1.047 ns
     - 203, worst 1.268 ns
   * - Scan ports without a buffer
     - 15
     - 2
     - 2

Setup at SS is 145.6 ps better than trial 9 but 137.0 ps worse than trial 7. The worst path now
runs from ``u_tracker.head[15]`` through about 950 ps of the order tracker's read logic to a link
regfile's read address, with no hold buffer on it. Setup is not repaired after the top's tree.
Setup at TT is better than in both earlier trials.

Hold at FF is better in its worst figure and worse in its count. Its paths run from the
partitions' return outputs into the staging registers, and output hold keeps its worst figure on
fewer outputs. The top's hold repair, the 35 ps output margin included, read partition trial
13's views, and the sign-off read trial 15's, whose port registers the port window moved; how far
the two views' output arcs differ was not measured. Flat hold at FF is worse, on parser inputs
(see above).

IR drop (8.54% against 8.51%) and the slew worst (1.268 against 1.047 ns) are slightly worse, and
one pin is over the capacitance limit; the top carries 5,965 hold buffers (trial 9: 5,092). The
two scan ports stay unbuffered because trial 10 carries trial 9's placement.

What the next layout needs
--------------------------

The top's hold and output-hold repair against partition trial 15's final views (a post-route
repair on the sign-off's parasitics, ``make eco-torgau_rob``, or global routing again), and setup
repair of the order tracker's read logic after the tree. For the partition, the post-route repair
on a copy of trial 15 took setup from -112.3 to -57.7 ps and hold from -2.0 to +3.8 ps at the
repair step, with 7 slew pins over (see :doc:`context_store_route_15`); it was not signed off.
