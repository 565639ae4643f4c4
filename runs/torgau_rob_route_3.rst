torgau_rob routing trial 3
==========================

The top built again from synthesis on the views of the partition's routing trial 9, with the
mirrored north row on the top's M4 tracks (routing trial 2) and hold-only repair after the tree.
Figures are at SS and FF with typical-only SRAM and regfile views and estimated partition views,
so all of them are estimates. Five threads.

The partition's views came from two of its databases. Synthesis, floorplan and placement read the
views of its tree database (``4_cts.odb``, the first of trial 9 to be built); the tree and global
routing read the views of its global-route database (``5_1_grt.odb``), written one corner a session
and put in place of the first without rerunning the stages before the tree. The abstract of the
two is the same file; their Liberty differs in the arcs that the partition's repair at global route
moved.

Placement 11
------------

::

    Scan stitch: 16 chains of 459 to 460 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 3.60 um a connection over 7383 connections, 2.81 um between flops
    Scan enable tree: level 1, 512 buffers of BUFx4f_ASAP7_75t_L
    u_store3/scan_en (context_store)      434.24  387.25   46.99 (MET)
    max displacement           76.1 u
    utilization 77.7% of a 640.5 x 318.6 um core, 63892 instances
    check_floorplan: torgau_rob passes

Global placement took 25 minutes.

Clock tree, first attempt (views of the partition's tree database)
------------------------------------------------------------------

The tree clocks the top's registers at 1,171.6 ps (median) and brings ``axi_clk`` to
``core_clk``'s median with 13 delay cells; the staging SRAMs are tapped at 1,032 to 1,149 ps and
the link regfiles' write clocks at 1,026 to 1,031 ps. Hold repair then added 8,907 cells and
stopped at -133.2 ps, and legalization failed::

    final |      35 |     197 |            0 |    +0.6% | -133.223 | -9252.915 | u_tracker.g_links[0].u_regfile.u_mem/ren_in
    [INFO DPL-0034] Detailed placement failed on the following 715 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 715 cells (397 output buffers, 136 input buffers, 173 hold buffers, 9 long-wire buffers) all
lay at y 0 to 20 um, x 60 to 240 um: the strip between the south partitions and the die edge. The
south row stands 3.72 um above the die edge (``(320.760 - 2 x 150.660 - 12) / 2``), so the strip
holds about ten rows, and it carries the port buffers of the processor ports and the hold buffers
of the partitions' processor inputs.

The tree was built again up to the repair, and its worst paths read there:

- Hold, FF: ``u_march_links.mem_addr[1]`` (the link regfiles' BIST address) to
  ``u_tracker.g_links[0].u_regfile.u_mem/raddr_in[1]``, -145.3 ps. The launching flop is clocked
  at 696.1 ps; the regfile's ``rclk``, on the normal tree as specified, at 892.5 ps, behind a
  leaf of the partitions' clock branch, 16 delay cells and four clock wires of 50 to 60 ps each.
  Delay cells and wire scale less from SS to FF than the register tree does, so the read clock
  is late at FF only. The repair cannot buffer the shared end of this path, because the same pin
  misses setup.
- Setup, SS: ``u_store2/read_hold[3]`` to the same ``raddr_in[1]``, -290.5 ps. The partition's
  clock pin is reached at 724.2 ps, its view gives 720.3 ps from there to ``read_hold``, the wire
  across the die takes 335 ps of buffers, and the egress arbiter's request, grant and read-address
  logic 736 ps more (arrival 2,515.6 ps against 2,225.1 required).

With the views of the partition's global-route database, 2,596 partition input pins were under
the 15 ps hold margin before repair (worst -217.7 ps), against 3,016 (worst -251.2 ps) with the
views of its tree database. These views were put in place for the next attempts.

Clock tree, second and third attempts (views of the global-route database)
-------------------------------------------------------------------------

Hold repair ended at -62.9 ps with 7,276 hold buffers, both times::

    final |      34 |    7276 |            0 |    +0.5% | -62.882 | -7671.430 | u_store2/proc_req_data[34]

Legalization still failed in the south strip: 254 cells (101 hold, 149 input, 4 output buffers) in
the second attempt and 208 (206 hold, 2 input) in the third, whose reach was meant to be 200 x
100 um but stayed at the default 27 um: the flow passes ``DETAIL_PLACEMENT_ARGS`` to the placement
stage only. The reach of the legalizations after the post-tree and global-route repairs now comes
from a variable of the project's own (``LEGALIZE_ARGS``, 300 x 100 um).

Clock tree, fourth attempt
--------------------------

With the wider reach every cell was placed::

    [INFO DPL-0005] Max displacement: +/- 5555 sites horizontally, +/- 370 rows vertically.
    Total Placement Failures:          0
    max displacement           57.3 u
    original HPWL          815657.8 u
    legalized HPWL         953220.4 u
    delta HPWL                   17 %
    worst slack max -522.1
    worst slack min -55.9
    tns max -200640.2

The stage took 31 minutes. The legalization spread the hold buffers up to 57.3 um from where the
repair put them and raised the placed wire length by 17%. Setup is not repaired in this flow
(``REPAIR_HOLD_ONLY``), and its worst paths are those of the first attempt, from the partitions'
``read_hold`` through the egress arbiter.

.. figure:: images/torgau_rob_route_3_cts.png

   The top after the tree (fourth attempt), written by ``scripts/layout_picture.tcl``: the four
   partitions in a 2x2 array, the cells of the west band and of the channels, the east band with
   the staging SRAMs and link regfiles, and the strips along the south and north edges.

Global route
------------

Pin access found every pin, the partitions' among them (11.5 minutes). Global routing then needed
extra iterations to remove overflow, about 1.3 to 2.5 minutes each. The flow's congestion
reports, each capped at 10,000 gcells a direction, give::

    after extra iteration   5: 118,175 overflow over the 20,000 gcells listed, 18,186 of them at y < 40 um
    after extra iteration  10: 113,435, 17,959 at y < 40 um
    after extra iteration  15:  96,055, 14,558 at y < 40 um
    after extra iteration  20: 109,117, 16,903 at y < 40 um

    violation type: Horizontal congestion
        srcs: net:net3358 net:net3445 net:net8797 net:net8824 net:proc_rsp_data[2816] ...
        comment: capacity:0 usage:7 overflow:7
        bbox = (204.6300, 13.1100) - (205.2000, 13.6800) on Layer -

Nine in ten of the listed gcells lie in the south strip and the south partitions' lowest 40 um,
x 0 to 280 um, where the processor ports' nets, their port buffers and the hold buffers of the
partitions' processor inputs meet. Over a partition the routing capacity is 0 (its abstract
blocks its layers), so the strip's ten rows and its wires carry the whole processor interface of
the south row. The overflow rose again between iterations 15 and 20, and the iterations had
slowed to about 7 minutes each, so the run was stopped in extra iteration 22, 1 hour 18 minutes
into the stage. The floorplan has to give the processor interface room: a south strip wide enough
for the port and hold buffers, or the hold buffers of the processor inputs inside the partition.

Not run on this trial: detailed routing, GDS and any sign-off check.
