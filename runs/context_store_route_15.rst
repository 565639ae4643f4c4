context_store routing trial 15
==============================

Routing trial 14's placement (built from synthesis at commit 8addddd, with the stitch that buffers
every chain's scan ports), carried on from the clock tree with the scripts of commit 87d474a:
registers more than 40 um from their clock leaf get a buffer of their own
(``clock_leaf_reach.tcl``), and port registers further than 35 ps from their clock's mean are moved
to a nearer leaf or have their leaf driver moved to an earlier tree net (``port_window.tcl``).
Floorplan, pins and the other settings are trial 13's. Eight threads in every stage, in a work
folder of its own, moved into ``build`` for the sign-off. Figures are at SS with typical-only SRAM
views, so they are estimates.

Stages
------

The stitch (trial 14's) reads::

    Scan stitch: 16 chains of 526 to 527 flops (spread 0.19%), 16 lockup latches
    Scan stitch: 3.55 um a connection over 8459 connections, 2.96 um between flops
    Scan stitch: 32 scan port buffers

The clock tree stage took 9.5 minutes. Its hooks report::

    Clock leaf reach: 4 buffers for 4 registers
    Port window before: 123 of 4856 port registers beyond 35 ps of their clock's mean, the furthest -57.0 ps
    Port window: 26 port registers moved to another clock leaf, 97 without a leaf in reach
    Port window: 4 leaf drivers moved to an earlier tree net
    Port window after: 13 of 4856 port registers beyond 35 ps of their clock's mean, the furthest +35.3 ps

Seven late leaves found no earlier tree net in reach. The hold repair after the tree inserted 4,241
buffers. Global routing converged with no overflow, and its repair ended at
``Clock core_clk slack -27.286`` (trial 13: -33.5 ps). ORFS's ``do-route`` target runs global
routing again before detailed routing, so the stage ran twice with the same result (18 minutes
each). Detailed routing, capped after iteration 2 as before, took 95 minutes::

    [INFO DRT-0199]   Number of violations = 29208.
    [INFO DRT-0199]   Number of violations = 8069.
    [INFO DRT-0199]   Number of violations = 6828.

The final stage and the GDS followed, and the views were written from the final database, one
corner a session. Their pins equal trial 13's, which the top's placement had read.

Sign-off
--------

``signoff run signoff/context_store.toml --record`` (whole run, 40 minutes, beside the top's flow)
ends in SIGNOFF OPEN with 22 checks passing, every failure on the pending list, and the record
written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 10
     - Trial 13
     - Trial 15
   * - Setup, ``func`` and ``bist``, SS
     - -98.0 ps
     - -70.1 ps (470 endpoints)
     - -112.3 ps (690 endpoints)
   * - Output setup, SS
     - met
     - met
     - -0.6 ps (``dsp_out_data[350]``)
   * - Hold
     - -10.3 ps at SS
     - -6.2 ps at FF (7 endpoints)
     - -2.0 ps at FF (1 endpoint)
   * - Router violations, sign-off reading
     - 6,596
     - 7,574, 1,221 shorts
     - 6,348, 1,061 shorts
   * - DRC rules broken
     - 8
     - 10
     - 7 (198 markers)
   * - LVS shorts
     - 448
     - 467
     - 432
   * - Clock slew at TT
     - 184.8 ps on 3 pins
     - 192.4 ps on 4 pins
     - 87.7 ps on 2 pins
   * - Port skew on ``core_clk``, SS / TT / FF
     - 55.2 ps at SS
     - 66.4 / 65.8 / 67.1 ps
     - 65.8 / 70.1 / 72.5 ps (36, 36 and 53 registers)
   * - Scan ports without a buffer
     - none
     - 17
     - none
   * - Slew pins over, SS
     - 260
     - 185
     - 299
   * - IR drop
     - 0.41% at 69.7 mW
     - 0.54% at 69.7 mW
     - 0.49% at 69.8 mW

Router violations, shorts, DRC, LVS, clock slew and the scan ports are better than both earlier
layouts. Three figures are worse than trial 13's:

- **Port skew** is not mended. The latest port register, ``g_proc[0].u_bank.rsp_data[179]``, sits
  behind the bank's response clock gate, which the tree builder hung on its own tree of gates and
  macros (``clkbuf_leaf_4_core_clk``); the gate's leaf ``clkbuf_leaf_18`` takes 105 ps on routed
  wire at SS in the flow's own timing of the final database. After the tree the script had read the
  gated branch within its 35 ps window and had no earlier net of the same gating to move it to, so
  routed wire carried the branch past the specification's 55.6 ps.
- **Setup** at SS is -112.3 ps against -27.3 ps at global route: the worst path, from
  ``u_write_buffer.shown_beat0[0]`` to an SRAM's write data across the partition, carries two
  buffers of 212 and 195 ps on routed wire. Setup repair runs only up to global route, and the
  post-route repair (``make eco-context_store``) was not part of this layout.
- **Slew** is over the limit on 299 pins at SS, on the same long routed data nets.

Project checks
--------------

The scan shift, four-state, BIST and GDS checks and ``make flat-timing`` ran on this database and
the top's routing trial 10, and are in :doc:`torgau_rob_route_10`.
