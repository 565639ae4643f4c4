context_store placement 1 and 2
===============================

The first trial of the partition flow, at 1.111 ns from the start, through global placement at SS
with ideal clocks and placement parasitics. SRAM timing is typical-only, so every figure is an
estimate.

Run 1 stopped in the placed-timing hook, as intended, because every open scan input of the swapped
flops counted as an unconstrained endpoint. The hook now counts open scan inputs apart until the
chains are stitched. Its timing, read in the same session::

    worst slack max -109.8
    tns max -1535.2
    Startpoint: erq_proc[1] (input port clocked by core_clk)
    Endpoint: g_proc[0].u_requests.done_ready_q$_SDFF_PN0_
      555.0  555.0 v input external delay
       85.1  710.5 v place16333/Y (BUFx3_ASAP7_75t_L)
       22.0  906.0 v _52720_/SN (HAxp5_ASAP7_75t_L)
       33.2  939.3 ^ _52729_/CON (HAxp5_ASAP7_75t_L)

Three causes were read from the paths:

* the egress request pins sat on the east half of the inner edge, 85 ps of wire from processor 0's
  request logic at the far west,
* the stock adder map had built a request counter from a chain of HAxp5 half adders,
* ``scan_en`` was timed from 555 ps in the flow, although it changes only at 100 MHz.

For run 2 the ``erq`` pins moved to the middle of the inner edge beside ``core_clk``, the adder map
was emptied and ``scan_en`` is timed from the clock edge in the flow. It stays held by case analysis
in every sign-off mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Placer overflow
   * - 1
     - 43,222
     - -109.8
     - -1,535.2
     - 51.1%
     - 1.496
   * - 2
     - 34,335
     - +43.5
     - 0
     - 51.1%
     - 1.517

Run 2's tightest paths, all met::

    +43.5  erq_valid                        -> g_proc[0].u_requests.cmp_queue[3]
    +46.8  u_write_buffer.shown_beat1[0]    -> g_proc[0].u_bank.u_sram_b (SRAM pin)
    +47.4  dsp_in_proc[3]                   -> u_write_buffer.slot_context[0][9]

Cells crowd the four 28 um channels west of each SRAM column and the strip above the SRAMs, and the
placer's routability loop could not reach its target. Global routing was not run, so congestion is
unchecked. The floorplan check passed (outline, pin sides, macro orientation, layers).
