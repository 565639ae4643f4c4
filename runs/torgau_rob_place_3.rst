torgau_rob placement 3
======================

The top with the RTL of placement 2, the new partition views, and scan stitched inside the flow.
The first attempt stopped in the stitch, as the flow's check requires::

    Scan stitch: 16 chains of 415 to 416 flops (spread 0.24%), 17 lockup latches
    Scan stitch: 5.26 um a connection over 6684 connections, 1.96 um between flops
    Error: global_place.tcl, 78 scan chains miss their targets

Fifteen of the sixteen top chains hold east-band flops, and their ports sat at y 240 to 322 um on
the west edge, so each chain carried about 690 um of wire out and 690 um back. The top's own chain
ports now come first in the west-edge scan block, next to the channel between the partition rows
(y 185 to 212 um). The second attempt passed::

    Scan stitch: 16 chains of 415 to 416 flops (spread 0.24%), 17 lockup latches
    Scan stitch: 4.83 um a connection over 6684 connections, 1.91 um between flops
    Timing setup: 0 faults
    worst slack max -1253.7
    tns max -39483.0
    check_floorplan: ... 10002 ports on their edges, keep-out empty and blocked,
      6651 scan flops, ok 16 chains of 415 to 416 flops, check_floorplan: torgau_rob passes

The check walked chain 64 through the lockup latch where it passes from ``axi_clk`` to
``core_clk``. The worst 16 paths are the top chains' own ``scan_out`` ports, 600 to 700 um of
unbuffered wire from their latches in the east band (-1,253.7 ps for ``scan_out[78]``), and
``scan_in[79]`` (-844.9 ps). Nothing is repaired at this stage, and these ports get 889 ps from the
falling edge, so they may fit after buffering. The next functional paths are ``egr_ready`` to
``egress_stall_q`` (-368.9 ps) and ``prs_valid`` to the dispatcher's credits (-333.5 ps), as in
placement 2. The raw-reset paths through the partitions are gone. The worst ``core_rst_n`` path
meets by 498.9 ps.

The scan wire figure, 4.83 um against a target under 5 um, is a straight-line estimate at
placement, and routed wire will be longer. A stitch that orients each region's walk so that both
ends face the ports would save about 1,600 um.
