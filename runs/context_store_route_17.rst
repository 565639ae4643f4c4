context_store routing trial 17
==============================

The post-route repair of routing trial 15's routed database again, with the repair that
:doc:`context_store_route_16` showed to be safe: setup repaired by sizing alone
(``ECO_SIZE_ONLY``), no slew repair and the clock tree left as routed. It read the parasitics of
trial 15's recorded sign-off run, ran in a copy of trial 15's work folder at 12 threads with the
scripts of commit 0f18a24, and capped detailed routing after iteration 1. Figures are at SS with
typical-only SRAM views, so they are estimates.

A first run capped after iteration 2 stopped in that iteration, on a flop's scan pin without an
access point::

    [ERROR DRT-1231] Pin g_proc\[3\].u_bank.rsp_data\[127\]$_DFF_P_/SI does not have access point

Repair
------

One delay cell on a failing setup path had hold to spare and became a buffer. Sizing took setup
from -112.3 to -74.7 ps by the repair's estimate::

    [INFO RSZ-0051] Resized 565 instances: 229 up, 0 up match, 0 down, 336 VT
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO after repair, nets changed since the SPEF estimated: setup -74.7 ps, hold 4.0 ps, 289 slew and 0 capacitance violations
    ECO: 1341 nets to route (2 wires taken off after global routing), 44347 wires kept

Besides the 522 nets on changed cells, the global router took the wires off 819 nets that the
repair had visited and restored. Detailed routing ended at 12,522 and 6,763 violations after
iterations 0 and 1 (32 minutes).

Sign-off
--------

``signoff run signoff/context_store.toml --record`` (whole run, 31 minutes, with the top's repair
running beside it) ends in SIGNOFF OPEN with 22 checks passing and every failure on the pending
list. The layout is not adopted (see below), so ``runs/signoff.csv`` keeps trial 15's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 10
     - Trial 15
     - Trial 17
   * - Setup, ``func`` and ``bist``, SS
     - -98.0 ps (468 endpoints)
     - -112.3 ps (690 endpoints)
     - -91.6 ps (380 endpoints, ``ret_in_valid`` to ``u_return.ret_out_data[437]``)
   * - Output setup, SS
     - met
     - -0.6 ps
     - met
   * - Hold
     - -10.3 ps at SS
     - -2.0 ps at FF
     - met at every corner
   * - Slew pins over, SS
     - 260
     - 299, worst 0.572 ns
     - 280, worst 0.597 ns
   * - Port skew on ``core_clk``, SS / TT / FF
     - 55.2 ps at SS
     - 65.8 / 70.1 / 72.5 ps
     - 64.7 / 69.2 / 71.8 ps (36, 36 and 48 registers)
   * - Clock slew at TT
     - 184.8 ps on 3 pins
     - 87.7 ps on 2 pins
     - 87.7 ps on 2 pins
   * - Router violations, sign-off reading
     - 6,596
     - 6,348, 1,061 shorts
     - 6,620, 1,204 shorts
   * - DRC rules broken
     - 8
     - 7 (198 markers)
     - 7 (197 markers)
   * - LVS shorts
     - 448
     - 432
     - 481
   * - IR drop
     - 0.41% at 69.7 mW
     - 0.49% at 69.8 mW
     - 0.49% at 69.8 mW

.. figure:: images/context_store_route_17_congestion.png

   The flow's routing congestion map of routing trial 17's final database with the router's 6,763
   markers, written by the flow's final report and scaled down. The markers stand along the SRAMs'
   pin columns, as in trial 15.

The sizing repair mends setup at its cause, the weak drivers of long routed data nets, without a
new net on them. It does not mend port skew, because the tree is left as routed: the latest port
registers stay at the far end of ``g_proc[0]``'s response clock net (in trial 15's routed timing
at FF the stage into ``clkbuf_leaf_18`` takes 106.5 ps, most of it wire). The 1,341 rerouted nets, capped after one search-and-repair iteration,
leave 49 more LVS shorts and 272 more router violations than trial 15, so the layout loses the
routing figures that trial 15 had brought back to trial 10's. The scan shift through all 80
chains, the four-state check and BIST of all 40 macros pass on this database with top trial 10's;
hold buffers are 7.4% of cell area and SLVT cells 10.3% of cells, and the partition's scan wire
is 3.68 um a connection routed.

Not done: a further search-and-repair pass on the repaired database, which could clear the added
shorts, and the port skew of the gated response branch, which needs the tree to drive the far
leaves of ``g_proc[0]``'s response clock from a branch of their own.
