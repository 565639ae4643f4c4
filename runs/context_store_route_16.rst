context_store routing trial 16
==============================

The post-route repair (``make eco-context_store``) of routing trial 15's routed database, read
with the parasitics of trial 15's recorded sign-off run, in a copy of trial 15's work folder at
12 threads. The scripts were those of commit 4720734 before two later edits: the condition that
keeps delay cells driving a scan input (it excluded no cell here) and the removal of a
``write_sdc`` call, on which the run stopped after the repaired database was written. The port
register window on the routed tree was on (``ECO_PORT_WINDOW_PS`` 48) and detailed routing was
capped after iteration 1. The final stage was run by hand from the repaired database
(``do-finish do-gds``), and the views followed, one corner a session. Figures are at SS with
typical-only SRAM views, so they are estimates.

Repair
------

The repair read the routed timing exactly as sign-off did (setup -112.3 ps, hold -2.0 ps, 300
slew pins). One delay cell on a failing setup path had hold to spare and became a buffer. The port
register window moved three late leaves of ``g_proc[0]``'s response clock to the sibling tree net,
found no earlier net for six others, and hung those six on a repeater::

    Routed port window before: 105 of 4857 port registers beyond 48 ps of the mean, the furthest +72.5 ps (g_proc[0].u_bank.rsp_data[179]$_DFF_P_ at fast)
    Routed port window: repeater port_window_repeater_1 on clknet_1_1__leaf_g_proc\[0\].u_bank.rsp_clk, 58.2 um from its driver, drives 6 late leaves
    ECO after repair, nets changed since the SPEF estimated: setup -48.7 ps, hold 3.5 ps, 7 slew and 0 capacitance violations

Detailed routing of the 522 touched nets ended at 12,700 and 6,774 violations after iterations 0
and 1 (33 minutes).

Sign-off
--------

``signoff run signoff/context_store.toml --record`` ends in SIGNOFF OPEN with 22 checks passing.
The layout is worse than trial 15 and is not used, so ``runs/signoff.csv`` keeps trial 15's
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 15
     - Trial 16
   * - Setup, ``func`` and ``bist``, SS
     - -112.3 ps (690 endpoints)
     - -286.1 ps (418 endpoints)
   * - Output setup, SS
     - -0.6 ps
     - -199.5 ps (``proc_rsp_data[385]``)
   * - Port skew on ``core_clk``, SS / TT / FF
     - 65.8 / 70.1 / 72.5 ps
     - 78.2 / 76.4 / 74.6 ps
   * - Slew pins over, SS
     - 299, worst 0.572 ns
     - 23, worst 1.121 ns, and one pin over the capacitance limit
   * - Router violations, sign-off reading
     - 6,348
     - 6,628, 1,193 shorts
   * - LVS shorts
     - 432
     - 489

Two causes:

- **Setup.** The slew repair put a long-wire buffer (``wire21382``, BUFx6f) on the net from
  ``place14030`` to ``place14029`` on the write-data path into ``g_proc[3].u_bank.u_sram_b``. Its
  new net was routed to 60.3 fF, and the next buffer took 360 ps. The repair had judged the new net
  on its placement estimate, far shorter than the routed wire.
- **Port skew.** The leaves on the repeater came later, not earlier, because the repeater's input
  still runs the length of the tree net and adds a stage. The three leaves moved to the sibling net
  came about 35 ps earlier, as predicted, but the latest leaves (16 to 18) were on the repeater.

The next trial repairs setup by sizing alone and leaves the clock tree as routed.

Project checks
--------------

On this database and top trial 10's: scan shift through all 80 chains, the four-state check and
BIST of all 40 macros pass; hold buffers are 7.4% of cell area and SLVT cells 10.2% of cells.
