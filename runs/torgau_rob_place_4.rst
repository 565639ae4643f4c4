torgau_rob placement 4
======================

The top after seven RTL changes read from placements 2 and 3, with the partition's current placed
views and the chains stitched in the flow as in placement 3. This run went on through the resize
stage (3_4), which buffers the long nets, so its WNS is judged there. Four threads. All figures are
estimates.

Changes, each with the report line that asked for it:

.. list-table::
   :header-rows: 1

   * - Report line (placement)
     - Cause
     - Change
   * - ``prs_valid -> u_dispatcher.credits[1]``, 49 endpoints, -351.5 ps (2)
     - credits, ``credit_ok``, ``just_taken`` and the round-robin pointer were set by the accept
       term, and the placer put them near the stores' credit pins
     - all four update from ``take_q`` one cycle later, and the choice in that cycle reads the
       pointer from the take register and needs two credits in the taken store. ``prs_valid`` now
       reaches six registers
   * - ``prs_source``, ``prs_length``, ``prs_meta`` to the append registers, 52 endpoints,
       -174.8 ps (2)
     - the append registers sit on the wire to the tracker
     - the sideband is registered at the pins and the append leaves from the take register, one
       cycle later. Its completion reaches the tracker four cycles after it at the earliest
   * - ``egr_ready`` into staging, 27 endpoints, -133.3 ps (2)
     - ``out_load`` chose the bypass, the read schedule and the SRAM controls
     - a third skid entry lets both be decided from registers, and a bypassed beat 0 waiting in
       the skid keeps its sideband in a register of its own
   * - BIST ``engine_start``, 1 endpoint, -117.4 ps (2)
     - one register drives engines at both ends of the block
     - a register in the east band starts the staging and link engines one cycle later, and the
       controller ignores done one cycle longer
   * - ``header_out`` to the headers-out counter, 14 endpoints, -153.0 ps (2)
     - synthesis merged the counters' event register with the dispatcher's free register, which
       takes the same pulse
     - the free register has no reset, so the two stay apart
   * - ``prs_ready`` output, 1 endpoint, -123.9 ps (2)
     - ``ready_q`` also drove the accept logic
     - a copy of it without reset drives the port alone
   * - ``egr_ready -> egress_stall_q``, -368.9 ps (3)
     - the stall register fed the 32-bit counter across the block
     - a second register beside the counters, which also gives stalls the same lag as the headers

The first attempt, with the first six changes (commit 9c18edd, 41,067 cells), never finished
global placement. After the routability loop gave up, the wirelength grew thirtyfold and the
overflow stayed near 0.4::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
         3980 |   0.2344 |  8.320736e+05 |   +0.21% |  4.79e-06 |
         4010 |   0.3845 |  3.014702e+06 | +147.88% |  1.33e-05 |
         4200 |   0.4316 |  2.515107e+07 |   +1.27% |  1.54e-04 |
         5260 |   0.3989 |  2.470005e+07 |   -0.88% |  5.87e-05 |

We stopped it after 61 minutes of global placement. No database was written and no flow setting
was changed. The second attempt, with the seventh change (commit fdebfb4, 40,684 cells), gave up
routability after 18 iterations as well, but converged in 33 minutes::

    Scan stitch: 16 chains of 455 to 456 flops (spread 0.22%), 18 lockup latches
    Scan stitch: 4.55 um a connection over 7322 connections, 1.99 um between flops
    Timing setup: 0 faults
    worst slack max -1295.8
    tns max -111342.6

Resize inserted 432 buffers. The two floating nets it reported are ``VDD`` and ``VSS``, which have
no driver at this stage. OpenROAD's ``report_checks`` on
``3_4_place_resized.odb`` with the flow's SDC and the slow corner::

    worst slack max -226.9
    tns max -64601.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2, global placement
     - Placement 4, global placement
     - Placement 4, resize
   * - synthesized cells
     - 39,165
     - 40,684
     - 40,684
   * - WNS (ps)
     - -1,575.8
     - -1,295.8
     - -226.9
   * - WNS of functional paths (ps)
     - -1,575.8 (-351.5 without one unbuffered net)
     - -380.5
     - -226.9
   * - TNS (ps)
     - -27,764.7
     - -111,342.6
     - -64,601.3
   * - violating endpoints, functional and test
     - 212
     - 1,025 and 120
     - 954 and 87

Every group of placement 2 is gone except ``prs_ready``, which now fails on its reset. The new
groups at resize come from where the placer put single registers on long wires::

    Startpoint: u_core_reset.stage2_n$_DFF_PN0_
         2    1.2   32.2   63.2   63.2 v u_core_reset.stage2_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         ... seven repeaters
         1   13.1  204.9   99.6  719.1 ^ _50889_/Y (NOR2x1_ASAP7_75t_R)
         1    9.1   63.5   83.8  802.9 ^ output10984/Y (BUFx2_ASAP7_75t_L)
                                -226.9   slack (VIOLATED)

.. list-table:: Groups at resize
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``u_core_reset.stage2_n`` to ``prs_ready``
     - 1
     - -226.9
     - the west band's synchronizer was placed in the east band (x = 531 um). Besides the west
       band it resets the staging and link BIST engines, which sit in the east band
   * - ``egr_ready`` to ``egress_stall_q``
     - 1
     - -212.6
     - the stall register was placed in the west band (x = 20 um), beside its only load
   * - append registers to the tracker's head, marker, note, nonempty and tail registers
     - 909
     - -103.3
     - ``app_queue`` crosses the block (about 500 ps of buffered wire) into the 64-queue decode
   * - ``take_q`` to ``ready_q`` and ``ready_port_q``
     - 2
     - -46.8
     - ``take_q`` was placed in the channel at x = 469 um, 450 um from the rest of the dispatcher,
       and comes back through the choice logic
   * - ``prs_meta``, ``prs_length`` to the sideband registers
     - 41
     - -31.5
     - the registers sit about 560 ps of wire from the pins, toward the append registers
   * - ``scan_out`` of the top chains (test)
     - 6
     - -78.0
     - 600 to 700 um of wire from the east band, against 889 ps from the falling edge
   * - ``scan_en`` to scan enables (test)
     - 81
     - -32.6
     - the flow times ``scan_en`` at the functional period

The goal of -56 ps is not met. The functional WNS at resize is -226.9 ps, and 909 of the 954
failing functional endpoints are the append. The next RTL steps are to reset the east-band BIST
engines from ``u_east_reset``, so that ``u_core_reset`` has loads in the west band alone, to take
the append into registers at the tracker's inputs (the completion is still three cycles behind
it), to select between two precomputed choices with ``take_q`` and give the append its own take
register, and to anchor the stall event in the east band.

Not checked: the floorplan and scan checks of ``make place-torgau_rob`` (the flow was run directly,
so as not to rebuild the partition), hold, and every stage after resize. The partition was not
placed again.
