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
spacing 1 and 8 to recheck; routed wire length 1,037,483 um. A repair stage that leaves the
router's earlier work in place needs the nets' guides and the router's incremental mode, which this
run did not reach.

The project's own scripts on the new final database::

    cell_shares: 41796 cells, 3999 SLVT (9.6%, limit 35.0%)
    cell_shares: 5051 hold buffers, 515.2 of 6641.5 um2 (7.8%, limit 10.0%)
    cell_shares: PASS
    scan_report context_store: 16 chains, 526 to 527 flops, spread 0.19%, 3.13 um a connection
      straight-line over 8459, 3.48 um routed over 8459, 16 lockup latches
    scan_report: context_store passes
