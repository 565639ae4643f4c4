torgau_rob placement 5
======================

The top after four RTL changes read from the resize stage of placement 4, with the partition's
current placed views (239.058 x 150.660 um) and the chains stitched in the flow. As in placement 4
the flow was run directly through the resize stage (3_4), and WNS is judged there. Four threads.
All figures are estimates.

Changes, each with the report line that asked for it:

.. list-table::
   :header-rows: 1

   * - Report line (placement 4, resize)
     - Cause
     - Change
   * - ``u_core_reset.stage2_n`` to ``prs_ready``, 1 endpoint, -226.9 ps
     - the west band's synchronizer also reset the staging and link BIST engines in the east band
     - both engines take ``u_east_reset``. The controller's start reaches them two cycles or more
       after any release, so the one-cycle release skew between the synchronizers does not matter
   * - append registers to the tracker's queue state, 909 endpoints, -103.3 ps
     - ``app_queue`` crossed the block and went into the 64-queue decode in one cycle
     - a register at the tracker's inputs in ``torgau_rob``, on ``u_east_reset``. The append now
       reaches the tracker in t+3 for beat 0 accepted in t, and the earliest completion in t+6,
       so three cycles of margin remain
   * - ``take_q`` to ``ready_q`` and ``ready_port_q``, 2 endpoints, -46.8 ps
     - ``take_q`` came back through the whole choice logic, and the append pulled it east
     - both choices are made from registers and ``take_q`` selects one last. The append has its
       own take register, without reset, with an assertion that it equals ``take_q``
   * - ``egr_ready`` to ``egress_stall_q``, 1 endpoint, -212.6 ps
     - the port register was placed in the west band
     - a middle register between the port register and the counters' register (taken out again
       after this run, see below)

The ``prs_meta`` and ``prs_length`` group of placement 4 had no change of its own.

The first attempt stopped in macro placement::

    macro u_store1 lies over a placement blockage
    Error: macro_place.tcl, 6 1 macro placement faults

The derived die width, (24 + 2 x 239.058 + 12) / 0.8 = 642.645 um, had been rounded down to
642.600 um, so the north-east keep-out began at x = 514.080 um and ``u_store1`` ended at
514.098 um. The second attempt used 642.654 um, the next site above it, with the core 1.080 um
inside, and the flow configuration now carries that width. Synthesis gave 41,671 cells. Global
placement gave up routability after 19 iterations, as in placement 4, but it converged in 27
minutes without the growth of placement 4's first attempt::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    Scan stitch: 16 chains of 459 to 460 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 4.97 um a connection over 7384 connections, 2.52 um between flops
    Timing setup: 0 faults
    worst slack max -743.4
    tns max -232985.8

The floorplan and scan check on ``3_3_place_gp.odb`` passes::

    ok   10002 ports on their edges
    ok   keep-out empty
    ok   keep-out blocked on every layer
    ok   every flop outside the exclusions is a scan flop (7351)
    ok   7351 scan enables driven from scan_en over 210 nets
    ok   16 chains of 459 to 460 flops
    check_floorplan: torgau_rob passes

Resize inserted 428 buffers in 210 nets, and again reported ``VDD`` and ``VSS`` as floating.
OpenROAD's ``report_checks`` on ``3_4_place_resized.odb`` with the flow's SDC and the slow
corner::

    worst slack max -206.1
    tns max -9755.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 4, global placement
     - Placement 4, resize
     - Placement 5, global placement
     - Placement 5, resize
   * - synthesized cells
     - 40,684
     - 40,684
     - 41,671
     - 41,671
   * - WNS (ps)
     - -1,295.8
     - -226.9
     - -743.4
     - -206.1
   * - WNS of functional paths (ps)
     - -380.5
     - -226.9
     - -294.0
     - -206.1
   * - TNS (ps)
     - -111,342.6
     - -64,601.3
     - -232,985.8
     - -9,755.3
   * - TNS of functional paths (ps)
     -
     -
     - -1,307.4
     - -206.1
   * - violating endpoints, functional and test
     - 1,025 and 120
     - 954 and 87
     - 44 and 3,076
     - 1 and 521

Three of the four functional groups of placement 4 are gone at resize. The append crossing meets
(the worst path out of the tracker's new input registers has +144.8 ps), ``take_q`` to
``ready_q`` has +290.4 ps, and the parser sideband +38.7 ps. ``u_core_reset`` to ``prs_ready``
meets by 19.2 ps only. Both core synchronizers were placed side by side in the channel between the
partition rows (x = 352 um), because the raw ``core_rst_n`` net also reaches ``u_store1`` and
``u_store3``, so ``u_core_reset`` is still 330 um from the parser pins.

.. list-table:: Groups at resize
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``egr_ready`` to ``egress_stall_q``
     - 1
     - -206.1
     - the port register is still in the west band (x = 16 um), see below
   * - ``scan_en`` to the scan enables in staging and the tracker (test)
     - 517
     - -65.4
     - the flow times ``scan_en`` at the functional period
   * - ``scan_out`` of the top chains (test)
     - 4
     - -47.9
     - 600 to 700 um of wire from the east band, against 889 ps from the falling edge

::

    Startpoint: egr_ready (input port clocked by core_clk)
    Endpoint: egress_stall_q$_SDFF_PN0_
                        610.00  610.00 ^ input external delay
         1    1.35   26.86   61.03  753.35 ^ _60367_/Y (OR3x1_ASAP7_75t_R)
         ... six repeaters
         1    2.10   16.65   98.09 1260.04 v place23047/Y (BUFx6f_ASAP7_75t_L)
                                   1078.00   data required time
                                   -206.1    slack (VIOLATED)

The middle register did not help. The port register, the middle register and the counters'
register were all placed in the west band, at x = 16, 13 and 11 um. A chain of registers between
the port and the counters costs the same wire wherever its registers sit along it, so the placer
is free to slide them. The port register's scan-enable net in the placed database has 41 pins,
and every other pin on it is a west-band flop (the BIST controller's result and the counters),
which holds it there. The middle register was taken out again after the run, so the committed
RTL differs from the placed netlist by that one register. A fix needs either a real load for the
port register in the east band or a placement region for it in the flow.

The goal of -56 ps is not met. The functional WNS at resize is -206.1 ps on a single endpoint,
and the test WNS is -65.4 ps.

Not checked: hold, every stage after resize, and the placement of the RTL as committed (without
the middle stall register). The append crossing was not checked by a path report of its own, only
through the absence of violations and the slack out of the tracker's input registers. The
partition was not placed again. The unit benches updated for the append and staging timing of
placement 4 pass all 18 runs with these changes. Their earlier versions fail ``dispatcher_tb`` and
``egress_staging_tb`` with exactly the same checks before and after the changes.
