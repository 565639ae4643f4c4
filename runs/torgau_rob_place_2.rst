torgau_rob placement 2
======================

The second top placement, at CONTEXTS 16, after three RTL changes read from placement 1. The
partition was described by the views of partition placement 2 (ports are unchanged by CONTEXTS).
Global placement took 28 minutes on four threads. Open scan inputs were left unstitched, as in
placement 1, so the two compare. All figures are estimates.

Changes, each with the report line that asked for it:

* ``u_dispatcher.ready_q -> u_dispatcher.allocated[*]`` (556 endpoints, -193.5 ps): the beat-0
  accept is registered and the allocation map is set from that register one cycle later. The bus,
  header and append registers lose their enables, which takes 589 loads off ``ready_q``.
* ``u_core_reset.stage2_n -> egr_valid`` and tracker registers (56 endpoints, -238.6 ps): a second
  reset synchronizer, ``u_east_reset``, on the raw reset for the tracker and staging. Synthesis had
  merged the two synchronizers into one, so ``reset_sync`` now carries a keep attribute.
* ``egr_ready -> u_counters.egress_stall_q`` (-136.6 ps): the stall event is registered beside the
  egress port instead of in the counters.

::

    Placed timing
    worst slack max -1575.8
    tns max -27764.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1 (CONTEXTS 32)
     - Placement 2 (CONTEXTS 16)
   * - synthesized cells
     - 46,859
     - 39,165
   * - WNS (ps)
     - -238.6
     - -1,575.8, and -351.5 without one net
   * - TNS (ps)
     - -94,747.5
     - -27,764.7
   * - violating endpoints
     - 657
     - 212

The map group and the reset group are gone, and TNS fell to a third. The worst figure is one net,
``u_dispatcher.dsp_data[488]`` to the two west stores, which global placement left unbuffered
(134.6 fF, 1,026 ps of slew). The other 511 bus bits pass, and the resize stage that would buffer
it was not run. Without that net the worst group is new::

    Startpoint: prs_valid (input port clocked by core_clk)
                          500.0  500.0 v input external delay
         1   46.3   43.8   37.1  600.0 v place26864/Y (BUFx6f_ASAP7_75t_L)
         1    2.7   27.4  228.3  828.3 v place26863/Y (BUFx6f_ASAP7_75t_L)
         2    7.8   31.2  198.1 1068.0 v place26861/Y (BUFx6f_ASAP7_75t_L)
         ... NAND2, INV, NAND2, OR3, INV, AO21, XNOR2, AND2
                    16.2    0.0 1400.9 ^ u_dispatcher.credits[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                -351.5   slack (VIOLATED)

With ``ready_q`` off the map, ``prs_valid`` leads the 49 credit, pointer and handshake flops, which
the placer put about 300 um from the parser pins, next to the stores' credit pins.

.. list-table:: Remaining groups
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
   * - ``prs_valid`` to the dispatcher's credit and handshake flops
     - 49
     - -351.5
   * - parser sideband to the append registers
     - 52
     - -174.8
   * - ``header_out`` to the headers-out counter
     - 14
     - -153.0
   * - ``egr_ready`` into staging
     - 27
     - -133.3
   * - ``prs_ready`` output
     - 1
     - -123.9
   * - BIST ``engine_start``
     - 1
     - -117.4
   * - raw ``core_rst_n`` to the outputs of ``u_store1`` and ``u_store3``
     - 22
     - -103.6

The goal of -56 ps is not met. The next RTL steps are to move the credit and round-robin updates
onto the take register, to register the parser sideband at the pins (the append then leaves one
cycle later, which is safe because a start comes at least four cycles after beat 0), to decide
staging's bypass and reads without ``egr_ready`` by a third skid entry, and to register
``engine_start`` near the engines. The raw reset group needs the partition views written with
``test_mode`` held at 0. The partition's own placement was not repeated, since its RTL did not
change.
