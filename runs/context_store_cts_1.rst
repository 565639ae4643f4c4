context_store clock tree 1
==========================

The partition RTL of placement 3, taken from detailed placement through the clock tree and the
repair after it, to find why the first tree of the routing trial needed about 17,800 hold buffers.
All figures are at SS and FF with typical-only SRAM views, so they are estimates. The probes ran
the flow's own tree command on a copy of the placed database and read the clock arrival at every
register and the hold slack at every endpoint.

First tree
----------

The first attempt stopped in the repair after the tree::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 149 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 475 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 54 delay buffers
    [INFO RSZ-0046] Found 11391 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8784 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree builder puts clock gates on a tree of their own, and 128 of the 149 gates served the five
or six flops of one queue-table or start-queue entry. Register clock arrival spread from 200 to
650 ps at SS, and 4,591 of the hold misses were scan inputs, where the chain stepped from one gate's
branch to another's.

Changes
-------

* Queue-table and start-queue entries load through an enable instead of a clock gate each. The
  partition has 21 clock gates left, each on 256 or more flops. The bench passes unchanged.
* Scan chains are stitched one clock branch at a time (``Scan stitch: 22 clock branches walked in
  turn``), and the joined walk is cut into 16 chains. Scan wire rose from 1.83 to 3.73 um a
  connection, still under the 5 um target.
* The SRAM clock pins are taken off the tree before it is built and fed by a buffer per SRAM column
  from an earlier tree node. They arrive 100 to 160 ps before the registers' median of 417 ps at
  SS. On the stock macro tree they arrived with the registers (394 to 465 ps) and 433 SRAM address,
  enable and data pins missed hold.
* Clock wire is estimated on M5, and the partition's tree uses clusters of at most 12 sinks within
  25 um with balanced levels.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - After the changes
   * - clock gates
     - 149
     - 21
   * - register clock arrival, most registers (ps, SS)
     - 200 to 650
     - 375 to 475
   * - hold endpoints before repair
     - 11,391
     - 5,796 (within the 15 ps margin)
   * - hold buffers
     - over 8,784 (stopped)
     - 6,880
   * - SRAM pins missing hold before repair
     - 433
     - 0
   * - setup WNS / TNS after repair (ps)
     - not reached
     - -123.4 / -690.2
   * - hold WNS after repair (ps)
     - not reached
     - +10.1

::

    Clock tree: 2 macro pins at x 89.0 um on macro_clock_tap_2 from delaybuf_6_core_clk (214.2 ps, median register 417.3 ps)
    Clock tree: g_proc\[1\].u_bank.u_sram_a.u_mem/clk at 295.2 ps
    [INFO RSZ-0046] Found 5796 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6880 hold buffers.
    worst slack max -123.4
    worst slack min 10.1

Most of the remaining hold misses are input ports with a minimum delay of 0 (``dsp_in_data`` to the
feedthrough register, ``ret_in_data`` to the return register, processor request data to the
request entries), and 239 scan inputs. The setup misses after repair are input ports that reach
clock-gate enables or wide logic in the same cycle, which the partition's restructuring for routing
removes:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
   * - ``dsp_in_proc`` to the write-buffer beat gates
     - 6
     - -180.4
   * - ``erq_valid`` to the credit, completion lanes and ``read_hold``
     - 29
     - -70.5
   * - ``ret_in_valid`` to the return register and its gate
     - 372
     - -67.6
   * - ``proc_req_valid`` to the request entry gates
     - 8
     - -47.1
   * - BIST drain to SRAM write data
     - 171
     - -34.6

Global routing was not run on this netlist, since its congestion is known from the routing trial.
The hold-buffer share of cell area was not measured yet.
