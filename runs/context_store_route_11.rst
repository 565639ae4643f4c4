context_store routing trial 11
==============================

Routing trial 10's database, built again, with the first run of the post-route repair stage
(``make eco-context_store``, ``flow/scripts/post_route_eco.tcl``). Trial 10's whole sign-off run
had listed what no repair after the global route could see: 260 pins over the slew limit at SS on
data nets whose routed wire is longer than global routing estimated, hold -10.3 ps at SS on the
SRAMs' read data (after +15.0 ps at global route), and setup -98.0 ps on the return chain's input.
Figures are at SS with typical-only SRAM views, so they are estimates.

Trial 10 built again
--------------------

No database of trial 10 was left on this machine. The partition was built again from synthesis
with trial 10's settings and thread counts (eight threads to global routing, ten after) and came
out the same: global-route repair ended at -4.466 ps on one endpoint, detailed routing left
28,861 violations after iteration 0, and the routed wire length is 1,034,214 um, as in trial 10's
record. Detailed routing took 88.6 minutes (26.6 GB at the peak). A sign-off run of its final
database with ``--only parasitics,slack,electrical`` gave trial 10's figures again (setup -98.0 ps
and hold -10.3 ps at SS, 260, 100 and 111 pins over the slew limit at SS, TT and FF), and its
parasitics (``SS.spef``, ``FF.spef``) fed the repair.

After trial 11 (below) the partition was taken back to this database, and a whole run of it,
``signoff run signoff/context_store.toml -j 8`` in 58.5 minutes, gave **SIGNOFF OPEN**: 21 checks
pass, and every failing item (routing, drc, lvs 448 shorts, slack, clocks 184.8 ps of clock slew
at TT on 3 pins, electrical, and the record check against trial 9's figures) stands in the pending
list with trial 10's figures.

Post-route repair
-----------------

The stage reads the routed database and the sign-off's SPEF of each flow corner, repairs slew,
setup and hold, legalizes only the new and resized cells with every other cell locked, takes the
wires off every net that touches a new, resized or moved cell, routes again with
``-droute_end_iter 1``, fills and writes the database from which the final stage runs again. Six
threads. Its own lines::

    ECO before: setup -86.3 ps, hold -10.3 ps, 260 slew and 0 capacitance violations
    ECO after repair, nets changed since the SPEF estimated: setup -4.5 ps, hold 3.0 ps, 33 slew and 0 capacitance violations
    ECO: 399 new, resized or moved cells, wires taken off 775 of 968 nets

The electrical repair buffered 63 nets (65 buffers, 6 resized), the setup repair resized 225 cells
and cloned 2 and could not repair every endpoint (``RSZ-0062``), and the hold repair inserted 126
buffers for 129 endpoints. Legalization moved cells 13.6 um at most.

The router did not keep the rest of the routing: its iteration 0 went over the whole die
(33.7 minutes, 18,857 violations) and iteration 1 took 40.0 minutes, peaking at 25.9 GB. It left
**7,542 violations against the 6,596 it started from**, by type end-of-line keep-out 3,050, metal
spacing 1,658, shorts 1,591, end-of-line spacing 741, cut spacing 424, cut shorts 69, corner
spacing 1 and 8 to recheck; routed wire length 1,037,483 um. The router's log shows that it read
531,631 guides and assigned tracks to 224,229 vertical and 178,130 horizontal wires, as many as
the first detailed route of the same floorplan (527,423 guides, 222,872 and 176,948 wires). That
was read as a reroute of every net. A later comparison of each net's wire shapes (run record
*context_store post-route repair, run 1*) showed that 44,654 of 45,702 nets kept their wires and
1,048 changed: guides and track assignment cover every net, but the router's first iterations
route only nets without a wire. The setup loss came from the repair, which judged the nets it
created with no wire (``EST-0027``).

The project's own scripts on the new final database::

    cell_shares: 41796 cells, 3999 SLVT (9.6%, limit 35.0%)
    cell_shares: 5051 hold buffers, 515.2 of 6641.5 um2 (7.8%, limit 10.0%)
    cell_shares: PASS
    scan_report context_store: 16 chains, 526 to 527 flops, spread 0.19%, 3.13 um a connection
      straight-line over 8459, 3.48 um routed over 8459, 16 lockup latches
    scan_report: context_store passes

Sign-off run, stopped
---------------------

``signoff run signoff/context_store.toml -j 6 --record`` on this database was stopped after 37
minutes, with the routing check done and DRC, the timing audits (clocks, sdc, constrained,
exceptions), gate-level simulation, levels, goals, faults and the record still running or not
started, so that the top's final stage could take the partition's trial 10 database back (below).
It wrote no record; ``runs/signoff.csv`` is unchanged. The checks that finished:

- pass: lock, placement, size, structure, grid, design, equiv, crossings, rtl, macros, coverage,
  power, parasitics, corners, bench, ir;
- lvs: **522 shorts** (trial 10: 448);
- slack: setup **-459.4 ps** at SS in ``func`` and ``bist``,
  ``u_write_buffer.shown_beat0[1]`` to ``g_proc[3].u_bank.u_sram_a.u_mem/wd_in[4]``, 374 of 19,004
  endpoints (trial 10: -98.0 ps, 468 endpoints); -31.6 ps at TT on one endpoint; output setup
  -98.9 ps at SS on ``dsp_out_data[432]`` (5 endpoints); **hold passes** in every mode and corner
  (trial 10: -10.3 ps at SS on 69 endpoints);
- electrical: slew over the limit on **87 pins at SS**, 26 at TT and 20 at FF (trial 10: 260, 100
  and 111), but worst 1.380 ns on ``_30392_/A2`` (trial 10: 0.678 ns), and capacitance over the
  limit on 8 to 9 pins, worst ``wire21385/Y`` at 58.4 fF against 23.0 fF, a long-wire buffer that
  the repair inserted;
- routing: 30 of 34 items fail, the router's violations.

Result
------

The repair did what it was asked on the sign-off's parasitics, but routing again from the whole
die made the wires of the repaired nets longer than any estimate the repair had used: the buffers
it added for long wires now drive longer ones, the write buffer's data to the SRAMs lost 360 ps, and
shorts grew by 74. Trial 11 is worse than trial 10 on setup, slew, router violations and LVS, and
better only on hold and the number of slew pins. It is not used: the partition's database was
taken back to trial 10 (``5_route_pre_eco.odb`` copied back as ``5_route.odb`` and the final stage
run again, whose filled database hashes the same as trial 10's), and the top's final stage and
sign-off read trial 10's GDS and views.

What the next repair stage needs, from this run: route only the changed nets with the rest of the
routing kept (the guides of the untouched nets, and the router's ECO mode, as the sign-off's
closing notes describe for a clean block), so that the SPEF stays true for every other net; and a
repair that sizes and buffers with the routed detours in view around the SRAM pin columns. Both are
still to be written.

.. figure:: images/context_store_route_11_final.png

   context_store routing trial 11, final database after the post-route repair (not used), cells
   and macros without wires.
