torgau_rob placement 1
======================

The first trial of the top, through global placement at SS, with the four partitions as macros
described by the views of partition placement 2 (global placement, ideal clock). All figures are
estimates.

The first retime read -305.3 ps. Its worst 142 endpoints started at the TAP's ``test_mode``, which
the flow had left free. ``test_mode`` is static in every mode, so the SDC now holds it at the TAP
register's output, found by walking back through the buffers. The same placement, retimed::

    worst slack max -238.6
    tns max -94747.5

.. list-table::
   :header-rows: 1

   * - Path group (endpoints)
     - Worst (ps)
     - Cause
   * - ``u_dispatcher.ready_q`` to the allocation map and credits (556)
     - -193.5
     - ``ready_q`` fans out to 512 map bits and the credit logic, through ten repeaters along the
       24 um wide west band
   * - ``u_core_reset.stage2_n`` to ``egr_valid`` and tracker registers (56)
     - -238.6
     - one reset synchronizer in the west band, 550 um from the east band
   * - ``core_rst_n`` to ready outputs of ``u_store1`` and ``u_store3`` (26)
     - -149.5
     - the partition view keeps the scan bypass arc of its reset synchronizer
   * - ``egr_ready`` to staging pointers and the stall counter (19)
     - -136.6
     - 610 ps of input delay ahead of pointer arithmetic and a counter in the west band

These go back to the RTL and the partition views. The floorplan check passed: keep-out empty and
blocked on every layer, channels of 12.000 um between columns and 11.976 um between rows (a mirrored
copy sits half an M4 pitch off the grid to keep its pins on track), 10,002 ports on their edges and
routing up to M7.
