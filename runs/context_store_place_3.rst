context_store placement 3
=========================

The partition at CONTEXTS 16, with the scan chains stitched inside the flow by placement, and the
timing views written again with ``test_mode`` held at 0. Global placement at SS, ideal clock.

::

    Scan stitch: 16 chains of 558 to 559 flops (spread 0.18%), 16 lockup latches
    Scan stitch: 1.87 um a connection over 8967 connections, 1.39 um between flops
    Timing setup: 0 faults
    worst slack max 21.7
    tns max 0.0
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    check_floorplan: utilization 50.0% ... ok 16 chains of 558 to 559 flops ... check_floorplan: context_store passes

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2 (CONTEXTS 32)
     - Placement 3 (CONTEXTS 16)
   * - synthesized cells
     - 34,335
     - 31,701
   * - scan flops
     - 9,651
     - 8,935
   * - WNS / TNS (ps)
     - +43.5 / 0
     - +21.7 / 0
   * - utilization
     - 51.1%
     - 50.0%
   * - chains, spread, wire a connection
     - not stitched
     - 16, 0.18%, 1.87 um (placement estimate)

Every chain now ends in its lockup latch, which passes data on the falling clock edge, so
``scan_out`` is timed against the rising edge only in shift and capture. In func, bist and the flow
its budget counts from the falling edge, as ``tap_tdo`` does. The old views carried arcs from the
raw reset and ``test_mode`` to every ready output through the synchronizer's scan bypass, which
gave the top a -149.5 ps path that the design can't have in functional mode. The views are now
written with ``test_mode`` held at 0, and the view writer refuses a view with such an arc.

The placer's routability loop still stops without reaching its target, at a weighted congestion
of 1.58 to 1.62. Partition routing trial 1 finds the cause.
