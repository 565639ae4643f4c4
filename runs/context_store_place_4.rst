context_store placement 4
=========================

The partition after the bus restructure that routing trial 1 called for, through global placement
at SS with ideal clocks, placement parasitics and typical-only SRAM views, so every figure is an
estimate. The floorplan, pins and flow settings are those of placement 3.

Four RTL changes took the wide buses off the SRAM columns:

* the return register is fed by an OR chain that starts at ``ret_in`` and takes each processor's
  beat beside its own SRAMs, west to east, instead of a 4:1 select of 2,048 read bits in the middle,
* the write buffer sends one 512-bit beat a cycle to the four pairs instead of all three slots'
  beats to every pair, and its slots load from the feedthrough registers,
* an east store delays the 14-bit ``erq`` request instead of its 512-bit read beats,
* each pair reduces its BIST read words to their AND and OR beside the SRAMs.

::

    [INFO GPL-0056] Minimum observed routing congestion: 1.4267
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.3251
    Scan stitch: 16 chains of 526 to 527 flops (spread 0.19%), 16 lockup latches
    Scan stitch: 1.68 um a connection over 8459 connections, 1.23 um between flops
    Timing setup: 0 faults
    worst slack max -37.6
    tns max -1478.7
    FAIL partition utilization 48.7% is not within 3 points of 52%

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - synthesized cells
     - 31,701
     - 28,246
   * - scan flops
     - 8,935
     - 8,427
   * - WNS / TNS (ps)
     - +21.7 / 0
     - -37.6 / -1,478.7
   * - ``erq`` path slack (ps)
     - not recorded
     - +28.7
   * - weighted routing congestion, lowest and final
     - 1.58 to 1.62
     - 1.43 and 1.33
   * - utilization
     - 50.0%
     - 48.7%
   * - chains, spread, wire a connection
     - 16, 0.18%, 1.87 um
     - 16, 0.19%, 1.68 um

The cell count includes the four return-chain stages (569 cells each), which synthesis keeps as
modules so that the chain is not rebalanced into a tree.

Every failing endpoint starts at ``ret_in_valid``, which arrives 610 ps into the cycle and gates all
512 bits at the head of the return chain. Global placement buffers that net in three levels, about
250 ps, before the chain's four stages. The data bits themselves have 82 ps to spare. After the
clock tree and its repair the worst endpoint is the return register's clock gate, whose enable also
comes from ``ret_in_valid`` (routing trial 2).

The floorplan check fails on utilization. The outline was sized for the first synthesis, and the
partition is now 3,455 cells smaller, so the outline has to be derived again. The placer still
stops short of its routability target, but the lowest congestion it reached fell from about 1.6 to
1.43.
