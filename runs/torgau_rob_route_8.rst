torgau_rob routing trial 8
==========================

The top rebuilt from synthesis with the dispatcher's idle register reset to 1, every scan port on
the west edge in one group from 6 to 40 um above the middle (the top's chains 66 to 79 had their
ports on the east edge), the M8 straps at 10 um pitch, and partition routing trial 13's views
(placed views for synthesis and global placement, global-route views from resizing on). Seven
threads, commit 60dcf99. The run was stopped in global routing.

Placement
---------

Synthesis, floorplan and global placement took about 25 minutes, and the floorplan check
passes, with every scan port on the west edge. The stitch reports::

    Scan stitch: 16 chains of 460 to 461 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 5.26 um a connection over 7399 connections, 2.86 um between flops
    Scan stitch: MISS 5.26 um a connection, not under 5 um

``scripts/scan_report.tcl``, which now counts the 128 nets that the top routes to and from the
partitions' chains, reads on the placed database::

    partition chain ends: 128 connections, 22892.7 um straight-line, 178.85 um a connection, no routed wire
    scan_report torgau_rob: 16 chains, 460 to 461 flops, spread 0.22%, 8.21 um a connection straight-line over 7527 (128 at partition chain ends), no routed wire, 17 lockup latches
    FAIL scan connections average 8.21 um straight-line, not under 5 um

With every scan port on the west edge, the 64 chain ends of the east partitions (about 263 um
from the edge at the least) and the 28 crossings of the top's chains to the east band (at least
514 um each) hold about 30,000 um, 4 um a connection, before any wire between flops. The top's
figure can't meet 5 um in this floorplan, so the miss is listed in ``signoff/pending``.

Global route
------------

The repair after the clock tree took 44 minutes. Global routing did not converge, and its overflow grew over
the congestion iterations, from 1,558 after 5 to 14,517 in the final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1846041        347852           18.84%             8 /  1 / 6011
    M3             2358600        492149           20.87%             1 /  6 / 4325
    M4             1741645        357675           20.54%             7 /  1 / 1693
    M5             1767410        297158           16.81%             1 /  6 / 1629
    M6             1372668        174050           12.68%             6 /  1 / 1069
    M7             1394863         57920            4.15%             0 /  2 / 169
    Total         10481227       1726804           16.48%            23 / 17 / 14896

Trial 7 converged after three extra iterations. After 5 iterations the overflow lay at x 235 to
285 um and y 155 to 185 um, in the channel between the partition rows just west of the channel
between the columns, and spread from there over the partitions' edges. The nets of the top's
chains 66 to 79 (``scan_out[66]`` to ``scan_out[79]``, each 15 to 27 times) are in those cells,
and no port of a partition chain is. These fourteen chains now cross from the west edge to the
east band along that channel, on top of the completion lanes (``cmp_queue``) that trial 7 already
brought there. The incremental global route after the electrical repair then ran for 4 hours
20 minutes on one thread without finishing, and the run was stopped.

Next
----

Routing trial 9 moves the top's own chain ports to the south corner of the west edge (y 1.5 to
7 um, below AXI), so that their crossings run along the strip under the south partitions, and
keeps the partitions' chain ends level with the channel. It was built from synthesis on the same
RTL (seven threads, ``FLOW_WORK`` apart, commit e2b4b36's pins). Its global route converged after
three extra iterations, as trial 7's did::

    Total         10481459       1742042           16.62%             0 /  0 /  0

and the hold repair after it ended at +11.8 ps against the 15 ps margin with 886 buffers. Trial 9
was routed in detail and taken through the whole sign-off run in :doc:`torgau_rob_route_9`.
Its placement check passes, and its stitch reads 5.59 um a connection over the top's own chains
(2.98 um between flops), against 5.26 um here. ``scripts/scan_report.tcl`` on its placed database
reads 8.52 um a connection straight-line with the partition chain ends (178.23 um each).
