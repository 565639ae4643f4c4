torgau_rob placements 6 to 8
============================

The top with the RTL as frozen (without the middle stall register of placement 5), taken through
global placement and resize, to close the last functional miss of placement 5, ``egr_ready`` to
the stall register (-206.1 ps). Each attempt below changed one thing that the one before it
reported. The partition is read through the placed views of the RTL freeze. Four threads. All
figures are at SS with ideal clocks, placement parasitics and typical-only macro views, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - 6.1
     - an exclusive region for the stall register beside ``egr_ready``
     - global placement diverged at once (``GPL-0304``): the region held one cell in 4.7 um2
   * - 6.2
     - the register and the gates of its data input moved beside the pin after global placement,
       before the stitch
     - the resizer inside timing-driven placement stopped on the port buffer of ``scan_en``,
       7,453 loads (``RSZ-2008 buffering pin input6110/Y: wire step options empty``)
   * - 6.3
     - ``scan_en`` held untouched through global placement, released at resize
     - the stitch could not join the held net (``ODB-0373``)
   * - 6.4
     - released right after global placement
     - placed; one functional miss left, see below
   * - 7
     - the east reset synchronizer fixed beside the egress logic before placement, ``scan_en`` held
       at 0 through placement
     - placed; one functional miss left, now from the core synchronizer
   * - 8
     - the core reset synchronizer fixed beside the parser pins, and fourteen of the top's chains
       given ports on the east edge
     - see below

Placement 6
-----------

With the stall register beside the pin its path meets::

    egress_stall_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1049.4  799.5  250.0 (MET)
    FUNC -62.2 u_east_reset.stage2_n$_DFF_PN0_/QN -> egr_valid
    violating endpoints: functional 1 (worst -62.176), test 6577

The only functional miss is now the east reset synchronizer to ``egr_valid``. The synchronizer
stood at x = 270 um, in the channel between the partition columns, 370 um from the pin: its raw
input comes from the west edge and also reaches ``u_store1`` and ``u_store3``. Moving it after
placement was tried on this database and made things worse (-431.7 ps, 345 functional endpoints),
because its reset tree stayed where it had been built, so the next attempt fixes it before
placement. The stitch gave 5.13 um a connection, over the 5 um target (see placement 8).

Placement 7
-----------

The first run of this attempt lost its placement to a check: an exception that kept ``scan_en``
out of timing during placement was still in force when the hook checked the timing setup (7,452
unconstrained scan enables). Case analysis, which the hook can undo, replaced it::

    egress_stall_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1049.4  785.5  263.9 (MET)
    prs_ready (output)                    578.0  640.5  -62.5 (VIOLATED)
    violating endpoints: functional 1 (worst -62.477), test 6566
    Scan stitch: MISS 5.21 um a connection, not under 5 um

``egr_valid`` now meets, and the one functional miss has moved to the core synchronizer in the
west, for the same reason: it stood in the channel between the partition columns, pulled there
by the raw reset. In placement 6 the same path met by 55.9 ps, so its slack depends on where the
placer happens to leave the synchronizer.

The top's own chains had every port on the west edge, and fourteen of the sixteen chains lie in
the east band, so each ran about 550 um there and back: 2.5 um of the 5.21 um a connection came
from these stubs.

The test endpoints are the scan enables, which the flow times at the functional period from the
clock edge. With ``scan_en`` left unbuffered through placement, the resize stage buffers it for
slew and load only, and its tree arrives 2.8 ns after the edge (-1,807.9 ps). Sign-off holds
``scan_en`` constant in every mode, so these paths do not exist there, but the flow's hold repair
of the shift paths after the tree depends on a sound scan-enable tree, which placement 5 had
(-65.4 ps).

Placement 8
-----------

Both synchronizers fixed before placement, and the top's chains 66 to 79 with their ports on the
east edge below the staging column::

    Reset: u_core_reset.stage2_n$_DFF_PN0_ fixed at x 13.608 um, y 96.930 um
    Scan stitch: 16 chains of 459 to 460 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 3.47 um a connection over 7383 connections, 2.67 um between flops
    check_floorplan: torgau_rob passes

At resize, with the flow's constraints (``scan_en`` free) and with ``scan_en`` held at 0 as in
``func``::

    flow:  worst slack max -1652.9, violating endpoints: functional 0, test 6488
    func:  worst slack max 9.0, tns max 0.0
    egress_stall_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1049.4  769.3  280.1 (MET)
    prs_ready (output)                    578.0  287.7  290.3 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 5
     - Placement 6
     - Placement 7
     - Placement 8
   * - functional WNS at resize (ps)
     - -206.1
     - -62.2
     - -62.5
     - +9.0 (``func``)
   * - functional violating endpoints
     - 1
     - 1
     - 1
     - 0
   * - stall register slack (ps)
     - -206.1
     - +250.0
     - +263.9
     - +280.1
   * - scan wire a connection, straight-line (um)
     - 4.97
     - 5.13
     - 5.21
     - 3.47

An intermediate run with the east scan ports but the core synchronizer still free gave -12.2 ps
on ``prs_ready``, its one functional miss, and 3.48 um a connection.

The top meets its placed-timing goal of -56 ps in ``func``. The scan enables stay the open test
item of placement 7: the flow's tree for ``scan_en`` is built for slew and load only, and the
scan-enable paths miss the functional period by up to 1.65 ns in the flow's own mode. The partition
was read through the placed views of the RTL freeze, not those of routing trial 6, whose bus pins
stand higher on the edges.

Not checked: hold, every stage after resize, and the top with the views of the partition's
routing trial 6.
