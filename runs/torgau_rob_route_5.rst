torgau_rob routing trial 5
==========================

The top from routing trial 4's placement (the same ``3_place.odb``, not rebuilt) through the tree,
global route, detailed route and the final stage, on the views of the partition's routing trial 9
final database. Figures are at SS and FF with typical-only SRAM and regfile views, so all of them
are estimates. Twelve threads.

Changes against routing trial 4
-------------------------------

- ``flow/scripts/clock_detours.tcl``, sourced at the start of the tree repair hook
  (``cts_repair.tcl``), before the partition clock spine, the macro taps and the hold repair:

  - a leaf buffer whose way to its registers' centroid is over 40 um long and crosses a partition
    or the keep-out goes to that centroid, with its dummy loads;
  - a clock connection whose two L-shaped routes both cross a partition or the keep-out gets
    buffers at the corners of the shortest path around them, found on a 4 um grid.

  On this tree::

      Clock detours: leaf clkbuf_leaf_81_core_clk_regs moved from (512.4, 338.6) to its 11 registers' centroid (547.4, 259.8), 113.8 um
      Clock detours: net28841 to wire28841/A around the blocked areas, 2 buffers: (164.1, 165.4) -> (22.0, 166.0) -> (22.0, 10.0) -> (106.0, 12.0)

  Without the condition that the way crosses a blocked area, 123 leaves of the gated clocks would
  have moved, which the builder had balanced where they stand; they are left.
- The partition clock spine no longer overwrites the macro taps' early setting. In routing trial 4
  the spine's variable for the partition's insertion delay (407.9 ps) had the same name as the
  taps' ``MACRO_CLOCK_EARLY_PS`` setting (170 ps), so every tap aimed 238 ps too early and took
  the tree's root. Trial 4's record put the staging SRAMs' tap 216 ps before a target of
  554.5 ps; the script's target was in fact 346.6 ps.
- A tap whose best tree buffer is still more than 20 ps earlier than its target gets pad buffers
  ahead of it. None was needed on this tree.

Clock tree
----------

The stage took 26.8 minutes. The spine and the taps report::

    Partition clock spine: 6 trunk buffers, 2 taps, 11 spine pads, 0 register pads
    Partition clock spine: partition pins 305.5 -> 358.6 ps, register median 767.2 -> 764.9 ps, partition insertion 407.9 ps
    Clock tree: 4 macro pins at x 608.3 um on macro_clock_tap_1 from delaybuf_20_core_clk (557.0 ps, median register 754.5 ps)
    Clock tree: macro_clock_tap_1 with 0 pad buffers, macro pins at 665.3 ps against the target 584.5 ps
    Clock tree: 1 macro pins at x 524.1 um on macro_clock_tap_2 from clkbuf_leaf_12_core_clk (556.7 ps, median register 754.5 ps)
    Clock tree: macro_clock_tap_2 with 0 pad buffers, macro pins at 617.8 ps against the target 584.5 ps
    Clock balance: axi_clk median 199.4 -> 763.9 ps with 5 delay cells, core_clk median 764.9 ps

The staging SRAMs are clocked at 625.7 to 742.6 ps (trial 4: 414.8 to 531.7 ps), the link
regfiles' ``wclk`` at 616.7 to 626.3 ps, so the macros' clocks now stand 12 to 138 ps before the
register median, not 223 to 340 ps. The tap's own buffer and its wire along the 190 um staging
column take 69 to 186 ps, against the 30 ps that the taps' setting allows for them, so the staging
SRAMs are clocked 41 to 158 ps after their target (``u_staging.g_sram[3]`` at 742.6 ps, 12 ps
before the median). A tap buffer for each SRAM, or one nearer the column's far end, is the fix.

After the hold repair and legalization (15.0 um at most), with estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 5
     - Trial 4
   * - Worst setup (ps)
     - -595.4
     - -589.5
   * - Setup TNS (ps)
     - -222,903.7
     - -271,344.2
   * - Worst hold (ps)
     - -158.3
     - -110.6
   * - Hold buffers (``scripts/cell_shares.tcl``)
     - 3,851, 4.9% of cell area
     - 4,652, 5.9%
   * - SLVT share
     - 6.6% of 60,027 cells
     - 6.5%

The hold repair stopped on ``u_counters.stalls[14]/SI`` at -159.9 ps (``RSZ-0064``), a scan input
behind a late clock leaf, as in trial 4.

Global route
------------

The first global route ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1846514        465167           25.19%             0 /  0 /  0
    M3             2358578        686317           29.10%             0 /  0 /  0
    M4             1741677        364882           20.95%             0 /  0 /  0
    M5             1771244        335411           18.94%             0 /  0 /  0
    M6             1372668        147592           10.75%             0 /  0 /  0
    M7             1395930         46922            3.36%             0 /  0 /  0
    Total         10486611       2046291           19.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1308592 um

It still ran its congestion iterations (8.9 minutes): at iterations 5 and 10 the listed gcells
were signal nets that placement had buffered straight across a partition (``_22571_`` from the
west band at y 84 um to the east band, across both south partitions; ``net28225``, ``net26883``
and ``net28228`` from the channel to the north strip across ``u_store0``), which the later
iterations took around. The stage's repair then added 109 buffers and resized 2 cells for
electrical rules (2.7 minutes) and repaired hold on the global route in 24.5 minutes with 1,060
hold buffers, stopping at -41.9 ps on ``egress_stall_q/D`` (``RSZ-0064``). The incremental routes
took seconds each. The stage took 40.3 minutes; 1,313,638 um of global route wire, no antenna
violation.

A probe of the global-route database (``5_1_grt.odb``) in a session of its own, with placement
parasitics and the tree's M5 wire (as the tree stage estimates), reads the two paths where the
repairs stopped:

- At FF, ``egress_stall_q`` misses hold by 32.4 ps from ``u_staging.write_data[400]``: its clock
  comes through two long-wire buffers that the builder's wire repair put after its balancing
  (``wire28848`` and ``wire28847``, 76.2 and 71.2 ps at FF) and lands at 670.9 ps, against
  449.9 ps at the launching register.
- ``u_counters.stalls[14]/SI`` passes (+29.5 ps at FF) once the tree's wire is M5: the stage's
  own figure of -159.9 ps used the platform's clock wire resistance at that point of the repair.
  Its clock comes through the two detour buffers around ``u_store2`` (54.8 and 59.7 ps at FF, 73.0
  and 78.0 ps at SS), so the south strip's registers are clocked at 1,029.7 ps at SS, 265 ps after
  the register median; the builder does not balance the detour, which comes after it.

The worst setup in the same probe is -595.5 ps and the worst hold -32.4 ps.

Detailed route
--------------

Capped after iteration 1 (``DETAILED_ROUTE_END_ITERATION``), at twelve threads in 59 minutes and
20.9 GB at the peak::

    [INFO DRT-0199]   Number of violations = 28614.     (iteration 0, 30.1 minutes)
    [INFO DRT-0199]   Number of violations = 5448.      (iteration 1, 28.9 minutes)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    118      0     60      0     12      0      3
    EOL                  0    434      0    128      0     71      0      4      0      2      0
    Metal Spacing        8    122      0    828      0     93      0      6      0      9      0
    Recheck              5    156      0    117      0     18      0      1      0      0      0
    Short                0    368     16    232      1    108      1      5      0      0      0
    eolKeepOut           0   1786      0    386      0    319      0     21      0      9      0

Where the 5,448 violations of ``5_route_drc.rpt`` lie (by the centre of each marker, against the
floorplan's bands):

.. list-table::
   :header-rows: 1

   * - Region
     - Violations
   * - East band (x over 514.1 um)
     - 3,899, of them 1,184 at x 520 to 540 um, y 120 to 240 um, beside the east partitions' edges
   * - Channel between the partition rows
     - 1,056
   * - West band
     - 152
   * - Channel between the partition columns
     - 113
   * - At a partition's edge (within 2 um)
     - 176
   * - North and south strips
     - 52

1,090 of them name a supply net, 2,213 lie on M2 and 1,341 on M3. The east band carries the
staging SRAMs, the link regfiles and the egress logic in a fifth of the width, and its cells stand
against the east partitions' edges, where the return and read-data pins are, behind a halo of
1.08 um only.

Final stage
-----------

Fill, the final report, SPEF and the GDS, with the partition's routing trial 9 GDS merged in as a
cell, took 9 minutes. The final report's own drop analysis (the flow's default sources, not the
bumps) gives 5.59% on VDD and 5.17% on VSS.

.. figure:: images/torgau_rob_route_5_final.png

   The routed top, written by ``scripts/layout_picture.tcl`` with ``PICTURE_ROUTING=1``: the four
   partitions in a 2x2 array, the channels between them full of wire, and the east band with the
   staging SRAMs (right) and the link regfiles (bottom right) under the keep-out (top right).

Checks of the project's own on the final databases
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/cell_shares.tcl``
     - passes: 61,196 cells, SLVT 6.5%; 4,911 hold buffers, 6.2% of cell area
   * - ``scripts/check_floorplan.tcl``
     - passes: 73.9% of the 640.5 x 337.8 um core, channels 11.982 and 12.0 um, keep-out empty,
       16 chains of 459 to 460 flops. It had crashed on its first routed database (``dbWire`` has
       no ``getGeometry``) and now reads the wires shape by shape; it fails on a copy with one M5
       wire added inside the keep-out.
   * - ``make scan-report`` (``SCAN_WIRE=routed``)
     - passes: 16 chains, spread 0.22%, 4.73 um of routed wire a connection over 7,383 connections
       (4.36 um straight-line), 17 lockup latches
   * - ``scripts/scan_shift_sim.sh``
     - passes on both final netlists: 80 chains, 1,070 cycles, 44,542 bits compared
   * - ``make xcheck`` on both final netlists
     - passes: 24 headers in and out, no unknown sample of a control output
   * - ``make bist-sim`` on both final netlists
     - passes: 40 of 40 macros from the TAP and from AXI
   * - ``make flat-timing`` (both routed netlists, each partition's SPEF by instance)
     - fails in every mode; figures below

``build/flat_timing/figures.txt`` (func and shift) and a second run for capture and bist
(``FLAT_OUT=build/flat_timing_cb``), in ps::

    func slow     setup -592.0   TNS -304,145.7   hold  -85.5   hold TNS    -250.2
    func fast     setup -232.5   TNS   -2,159.8   hold -116.1   hold TNS -20,256.1
    shift slow    setup -1,094.8 TNS -672,233.2   hold  -56.7   hold TNS    -106.1
    shift fast    setup -641.5   TNS -127,495.2   hold  -85.4   hold TNS  -2,559.0
    capture slow  setup -1,094.8 TNS -672,233.2   hold  -85.5   hold TNS    -250.2
    capture fast  setup -641.5   TNS -127,495.2   hold -116.1   hold TNS -20,223.0
    bist slow     setup -592.0   TNS -304,145.7   hold  -85.5   hold TNS    -250.2
    bist fast     setup -232.5   TNS   -2,159.8   hold -116.1   hold TNS -20,256.1

Every net of both levels carries SPEF (``spef_annotated=all``) and nothing is unconstrained.

Sign-off
--------

``signoff run signoff/torgau_rob.toml -j 8 --record`` on the final database did not finish. The
kernel killed the sign-off's own process out of memory 34 minutes in, at 41.5 GB resident of the
machine's 47 GB, while DRC checked its windows (30 of the 442 it had cut) and the routing check
was waiting to start its next tile; one flat-timing session of 3.5 GB and three of the sign-off's
own timing sessions of 1.5 GB each ran beside it. A second run of
the checks that had not printed a verdict (``--only
coverage,gatesim,routing,lvs,clocks,sdc,constrained,exceptions,levels,goals,faults,record``,
with nothing else running) was killed the same way 26 minutes in, its process having grown from
7 to 43.8 GB in three minutes, again while the routing check was between two tiles and LVS had
not written anything. No ``report.json`` was written by either run, so the record check has
nothing of the top's to hold later runs to. The routing check run alone stays under 14 GB. LVS
run with ``--only lvs -j 4`` (its own ``--out``) stayed near 5 GB for 23 minutes, then grew by
about 12 GB a minute, and a memory watchdog stopped it at 40.5 GB to keep the machine
alive; LVS was under way in both killed runs. A later run of LVS alone, held by a 22 GB memory
limit with swap, reached about 80 GB in 102 minutes without a verdict. The sign-off's LVS thus
needs more memory than this machine has for the top, and the pending list carries it as a
``tool:`` item.

The checks that printed a verdict, with the pending list of routing trial 4 (whose rows for the
unrouted top no longer apply):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - lock, size, design, bench, coverage, mutants
     - pass
   * - antenna, placement, grid, crossings, equiv, rtl, gatesim, corners, parasitics, power, macros
     - pass on every item; each failed only on its stale pending row
   * - structure
     - 5 of 7 items: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant, ``prs_last`` and
       ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]`` unread. The interface specifies each (AXI
       registers: OKAY or SLVERR only, ``address[1:0]`` ignored; Parser: ``prs_last`` is a rule on
       the parser that the dispatcher's assertion checks), so they are now listed under
       ``[[allow]]``; ``--only structure`` then passes every item.
   * - slack
     - 46 of 84 items; worst setup -591.3 ps at SS in ``func`` and ``bist`` (1,989 of 24,089
       endpoints, TNS -240.5 ns), -1,094.8 ps in ``shift`` and ``capture``; worst hold -63.7 ps
       at FF, -22.3 ps at SS
   * - electrical
     - 0 of 25 items: 694 pins over the slew limit at SS (worst 2.439 ns on ``_22571_``), and
       capacitance on ``clock_balance_axi_clk_1`` (25.7 fF against 23.0 fF) and ``_52181_``
   * - ir
     - 0 of 2 items: 14.832% on VDD, 11.388% on VSS against 1.6%
   * - routing
     - no verdict in either whole run; run alone (``--only routing``, 22 minutes, its process
       under 14 GB): 4 of 33 items pass (no open over 76,823 signal nets, no wire outside the die
       or above M7); 653 shorts, the first listed M2 supply wires meeting the obstructions of the
       staging SRAMs and of ``u_store2`` and ``u_store3``; 5,154 rule markers in 28 rule items,
       Lef58EolKeepOut on M2 1,786, Metal_Spacing on M3 827, Short on M2 372
   * - lvs
     - no verdict: stopped at 40.5 GB when run on its own (above)
   * - drc, clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - no verdict (both runs killed)

The worst setup paths at SS in ``func`` (from the sign-off's own timing tables)::

    -591.3  prs_length[2] -> u_dispatcher.side_length[2]$_DFF_P_/D
    -583.4  u_store2/read_hold[1] -> u_tracker.g_links[3].u_regfile.u_mem/raddr_in[4]
    -575.2  u_store2/read_hold[1] -> u_tracker.g_links[3].u_regfile.u_mem/ren_in
    -530.1  u_store2/read_hold[1] -> u_tracker.u_arbiter.grant_slot_q[8]$_SDFFE_PN0P_/D
    -526.1  prs_length[11] -> u_dispatcher.side_length[11]$_DFF_P_/D

``prs_length[2]`` reaches its register through 11 buffers, 1,019 ps from the pin (``wire28441``
268 ps, ``wire28197`` 189 ps, ``place27852`` 157 ps): placement buffered it by straight-line
distance and the router took it around the partitions. ``_22571_``, the worst slew at 2.439 ns,
runs unbuffered from a NOR2x1 in the west band to its load in the east band, 506 um apart across
both south partitions. In ``shift`` and ``capture`` the raw reset ``core_rst_n`` misses setup by
up to 1,094.8 ps into 1,177 endpoints. The hold misses at FF are on ``egress_stall_q``
(52 endpoints, -63.7 ps), whose clock comes through the builder's long-wire buffers, and the
output hold misses (-7.3 ps) on 179 processor response outputs fed straight from the partitions.

Next
----

- The sign-off's memory on the top: which check grows to over 40 GB (the routing check's trace or
  LVS), read from a run of that check alone with nothing beside it.
- A wider halo on the partitions' east edges and a lower placement density in the east band, where
  most of the router's violations lie.
- Buffering that sees the partitions for signal nets, as ``clock_detours.tcl`` does for the clock
  (``_22571_``, ``prs_length``), before the global route. A probe of ``5_1_grt.odb`` with the same
  test as that script's (both L-shaped routes cross a partition or the keep-out) finds 8 signal
  nets with 10 such connections.
- The tree: the builder's long-wire buffers and the detour buffers come after its balancing, and
  leave ``egress_stall_q`` and the south strip's registers late; a tap for each staging SRAM.
- The regfiles' supply: each link regfile, 8.4 um wide, meets one or two of the core grid's M5
  straps a supply at their 5.4 um pitch (``u_tracker.g_links[1]``: one each, 60 vias in all,
  against six M5 straps a supply over each staging SRAM), and the memories' grid adds none of its
  own; the drop there is 14.8%.
- The RTL change on the ``read_hold`` path, with this record as its reason.
