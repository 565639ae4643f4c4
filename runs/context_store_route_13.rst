context_store routing trial 13
==============================

Trial 10's floorplan and settings, rebuilt from synthesis with the constraints that time the raw
resets on the test clocks, and with the scan pins moved to the west end of the inner edge
(``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` at x 3 to 17 um on M5, before at the middle
of the edge). The move shortens the wire that the top routes from the west edge to each
partition's chain ends. Eight threads, commit 60dcf99. Figures are at SS with typical-only SRAM
views, so they are estimates.

Stages
------

The placement check passes, and the stitch reports::

    Scan stitch: 16 chains of 526 to 527 flops (spread 0.19%), 16 lockup latches
    Scan stitch: 3.55 um a connection over 8459 connections, 2.96 um between flops

Global routing converged at the flow's 0.10 adjustment, and its repair ended at
``Clock core_clk slack -33.493`` (trial 10: -4.5 ps). Detailed routing, capped after iteration 2
as before, left more violations than trial 10::

    [INFO DRT-0199]   Number of violations = 29773.
    [INFO DRT-0199]   Number of violations = 8388.
    [INFO DRT-0199]   Number of violations = 8017.

Views were written from the final database, one corner a session, for the top.

Sign-off
--------

``signoff run signoff/context_store.toml`` (whole run, 31 minutes) ends in SIGNOFF FAIL, whose only
failure outside the pending list is the record (the figures of trial 10 were still in
``runs/signoff.csv``). Run again with ``--record``, it ends in SIGNOFF OPEN with 22 checks passing,
and every failure on the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 10
     - Trial 13
   * - Setup, func and bist, SS
     - -98.0 ps
     - -70.1 ps (470 endpoints)
   * - Setup, shift and capture, SS
     - +55.5 ps (``--only slack``)
     - +19.4 ps
   * - Hold
     - -10.3 ps at SS
     - -6.2 ps at FF (7 endpoints)
   * - Router violations, sign-off reading
     - 6,596
     - 7,574, 1,221 shorts
   * - DRC rules broken
     - 8
     - 10
   * - LVS shorts
     - 448
     - 467
   * - Clock slew at TT
     - 184.8 ps on 3 pins
     - 192.4 ps on 4 pins
   * - Port skew on ``core_clk``
     - 55.2 ps
     - 66.4 ps at SS (20 port registers)
   * - Slew pins over, SS
     - 260
     - 185
   * - IR drop
     - 0.41% at 69.7 mW
     - 0.54% at 69.7 mW

The worst setup path now ends at an SRAM's write data, from the write buffer, and no longer on
the return chain. A new miss in the electrical check is that 17 scan ports meet logic with no
buffer between (``scan_in[15]``, ``scan_out[0]``, ``scan_out[10]`` to ``scan_out[12]`` and 12 more).
With the scan pins at the corner the chain heads and lockup latches stand within reach of the pins,
and the flow's port buffering left them unbuffered. This, the port skew and the router violations
are listed in ``signoff/pending``. The routed scan wire of this database was not measured
(``make scan-report`` was not run).
