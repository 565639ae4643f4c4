context_store post-route repair, run 1
======================================

The post-route repair stage (``make eco-context_store``, ``flow/scripts/post_route_eco.tcl``) run
again on routing trial 10's routed and filled database, now with only the touched nets routed
again. It read the parasitics of trial 10's latest sign-off run (``SS.spef`` and ``FF.spef`` of
``build/signoff/context_store-check``) and ran on a copy of trial 10's work folder,
``/var/cache/work-eco/flow-context_store`` (``FLOW_WORK=/var/cache/work-eco``), at four threads.
The source is ``5_route_pre_eco.odb`` of that copy, the repaired databases are ``5_4_eco.odb`` and
``6_final.odb`` beside it. The checkout was commit 990b2a5 with the new repair script and the
``flow/flow.mk`` change not yet committed. Figures are at SS with typical-only SRAM views, so they
are estimates.

What routing trial 11 changed
-----------------------------

We compared the wire shapes of every net in trial 11's ``5_4_eco.odb`` with those of the router's
database it started from. 44,654 of 45,702 nets kept exactly their wires, 1,048 changed and 193
were new. The router had not rerouted every net. Its guide count (531,631) and its track
assignment cover every net, but on a database with wires its first three iterations route only
the nets without one. The 1,153 nets without wires were the 775 that the script took off and 378
more that the global router took off at ``-end_incremental``. These were nets that a repair had
visited and then restored, mostly at hold endpoints.

Trial 11's setup of -459.4 ps came from the repair, not from the router. On the worst path a
long-wire buffer that ``repair_design`` had inserted (``wire21385``, an HB1xp67) drove 58.4 fF at a
slew of 1.147 ns. The repair had judged every net it created without any wire (``EST-0027``, wire
load models), because the SPEF held no parasitics for them.

Changes
-------

- Every net gets a placement estimate before the SPEF is read, so a net that the repairs create
  or reconnect is estimated from its Steiner tree. The SPEF still holds every other net (the
  ``before`` line below equals the sign-off SPEF's figures).
- A cell that was only swapped for another threshold voltage keeps its outline and pin shapes, so
  it is locked during legalization and its nets keep their wires.
- The touched nets are the nets on new, resized and moved cells, the old and new net of every
  reconnected pin (pin swaps, split loads) and the nets of removed cells.
- The global router takes off the wires of the touched nets itself, which frees their room. Every
  other wire is detached across ``global_route -end_incremental -allow_congestion`` and attached
  again after it. A first version destroyed the touched wires beforehand and ran without
  ``-allow_congestion``, and ``-end_incremental`` was still maze routing after 20 minutes (stopped).
  In this order it took 2 seconds.
- ``repair_timing -setup`` runs with ``-skip_buffer_removal``. With the placement estimate it
  removed a buffer, and the global router stopped with ``GRT-0703`` when it merged the two nets'
  routes.
- The target runs the final stage as ``do-finish do-gds``. The plain ``finish`` target found
  sources in the checkout newer than the routed database and rebuilt the copy from synthesis. That
  rebuild was stopped in global routing, and the copy's stages 1 to 4 are from it and unused.
  The final stage was then run alone with the target's new line.

Run
---

::

    make -f flow/flow.mk eco-context_store FLOW_THREADS=4 FLOW_WORK=/var/cache/work-eco \
      ECO_SIGNOFF=/work/main/build/signoff/context_store-check

The stage's own lines::

    ECO before: setup -86.3 ps, hold -10.3 ps, 260 slew and 0 capacitance violations
    ECO after repair, nets changed since the SPEF estimated: setup -6.6 ps, hold 3.0 ps, 2 slew and 0 capacitance violations
    ECO: 242 new, removed, resized or moved cells, 92 swapped in place, 522 nets touched
    ECO: 522 nets to route (0 wires taken off after global routing), 45376 wires kept

The repair inserted 66 buffers on 63 nets for slew, resized 134 cells (40 up, 94 to another
threshold voltage), cloned 1, swapped pins on 4 and inserted 3 buffers for setup, and inserted 126
hold buffers. Legalization placed 217 cells and moved none more than 13.6 um. The router's iteration
0 ended at 11,923 violations (trial 11: 18,857) and iteration 1 at 6,814, after 98.0 minutes with
pin access (24.9 GB at the peak). The stage took 1 h 50 min.

The per-net comparison of ``5_4_eco.odb`` with ``5_route_pre_eco.odb`` (each signal net's wire
shapes, read through OpenROAD's Python database interface, sorted and compared)::

    nets before 45702, after 45898
    same geometry 45388, changed geometry 314, new nets 196, removed nets 0, without wire after 0

Timing was taken in OpenROAD on each final database, with the flow's SDC, both flow corners and
the flow's own extraction (``6_final.spef``). On trial 10 this gives exactly the figures of the
stage's ``before`` line. Trial 11's column reads its sign-off run's SPEF.

=====================================  ==============  ==============  ==============
Figure                                 trial 10        trial 11        this run
=====================================  ==============  ==============  ==============
setup at SS                            -86.3 ps        -459.4 ps       -56.7 ps
setup TNS at SS                        -4,867.7 ps     -7,705.6 ps     -1,099.8 ps
hold at SS                             -10.3 ps        +3.3 ps         +4.5 ps
hold at FF                             -7.6 ps         +3.4 ps         +3.5 ps
pins over the slew limit               260             87              4
pins over the capacitance limit        0               9               0
existing nets with changed wires       -               1,048           314
new nets                               -               193             196
router violations                      6,596           7,542           6,814
routed wire length                     1,034,214 um    1,037,483 um    1,036,212 um
=====================================  ==============  ==============  ==============

By type the router's 6,814 violations are end-of-line keep-out 2,804, metal spacing 1,550, shorts
1,341, end-of-line spacing 684, cut spacing 377 and cut shorts 58 (trial 10: 2,683, 1,369, 1,145,
658, 333 and 50, with 358 to recheck).

Open
----

- Setup is -56.7 ps at SS where the repair expected -6.6 ps. The worst path is the return chain's
  input (``ret_in_valid`` to ``u_return.ret_out_data[5]``). The repair resized its return stages,
  and their chain nets (``chain[517]``, ``chain[1029]``, ``chain[1541]``) were routed again, so the
  routed path came out 50 ps slower than the repair's estimate of it.
- Four pins stay over the slew limit, worst ``_30401_/A2`` at 339.7 ps against 320 ps.
- The router left 218 violations more than trial 10, 196 of them metal shorts, so the LVS short
  count will not fall. No DRC or LVS was run on this database.
- No sign-off run was made, so sign-off's own slack, slew, clock and routing figures are not
  known. The cell-share and scan scripts were not run on the final database.
