torgau_rob routing trial 6
==========================

The top from a new floorplan and placement (the synthesis netlist of routing trial 5, the same
41,784 cells and nets) through the tree, global route, detailed route and the final stage, on the
views of the partition's routing trial 9 final database. Figures are at SS and FF with
typical-only SRAM and regfile views, so all of them are estimates. Twelve threads.

Changes against routing trial 5
-------------------------------

Each answers a finding of routing trial 5's record:

- **Rows cut before the grid** (``torgau_rob_pdn.tcl`` sources ``row_repair.tcl`` ahead of
  pdngen). The tapcell stage leaves rows 152 and 355 whole across the partitions and the staging
  column; they were cut only at placement, after the grid had laid followpin rails on M1 and M2
  along them through ``u_store2``, ``u_store3`` and two staging SRAMs. Those rails are the first
  of the 653 shorts that the sign-off's routing check lists for trial 5 (VDD and VSS to the
  obstructions at y 42.12 to 42.39 and 96.93 to 97.20 um). On trial 5's tapcell database the
  rebuilt grid has no rail over a macro (a probe of every M1 and M2 supply shape against the
  macros' boxes: 24 overlaps before, none after).
- **A grid of the link regfiles' own**: M5 straps at 1.8 um over each regfile and its halo, in
  place of the core grid's at 5.4 um, five a supply over each regfile where there were one or two,
  joined to the core grid's M6 straps. The staging SRAMs keep the memories grid. The 65
  ``PDN-0195`` via removals beside the regfiles that the old grid reported are gone.
- **Pin edge strips**: a placement blockage 4.32 um wide beyond the rows' halo along the east
  partitions' east edges (``torgau_rob_macros.tcl``), where 1,184 of trial 5's 5,448 router
  violations lay. After the resize stage, ``strip_trim.tcl`` cuts each strip back to start east of
  the rows' end caps: the first detailed placement of this trial stopped with those end caps off
  the rows (``DPL-0004`` on 915 end caps, ``DPL-0033``).
- **Signal detours** (``clock_detours.tcl``, at the start of the tree's repair hook): a connection
  between two standard cells whose two L-shaped routes both cross a partition or the keep-out gets
  BUFx6f buffers along the shortest way around, as clock nets have had since trial 5.
- **Parser sideband registers at their pins** (``torgau_rob_placed.tcl``, after global placement):
  the 52 registers of ``u_dispatcher.side_*``, with the single-load buffers between them and their
  pins, move 8 um into the west band level with their pins. In trial 5 global placement had put
  ``side_length[2]`` at x 524.7 um, and ``prs_length[2]`` reached it through 11 buffers in
  1,019 ps, the worst setup path of the sign-off's timing (-591.3 ps).
- **A clock tap for each macro** (``cts_repair.tcl``), beside its clock pin. One tap for the whole
  staging column had clocked its SRAMs 41 to 158 ps after their target.

The run was started three times. The first placement was thrown away when a change to the
worktree's SDC file (made and undone while global placement ran) left the synthesis results older
than it, and the flow synthesized again: the netlist came out the same (instance and connection
lists hashed equal), and the placement stage went on from the first run's global placement
database. The second stopped in detailed placement on the strips' end caps (above).

Placement
---------

Global placement took 31 minutes (the first run's database, kept). Its hooks report::

    Pin edge strip: 514.098 to 519.498 um beside u_store1
    Pin edge strip: 514.098 to 519.498 um beside u_store3
    Rows under macros: 2 rows cut, 2 end caps removed, 10 added        (at the grid)
    Parser sideband: 52 registers moved beside their pins at x 8.0 um
    Scan stitch: 16 chains of 459 to 460 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 4.35 um a connection over 7383 connections, 3.31 um between flops

``scripts/check_floorplan.tcl`` passes on the placed database (73.3% of the core, channels 11.982
and 12.0 um, keep-out empty). After the resize stage the strips were cut back to 515.322 um, and
detailed placement moved cells 76.9 um at most.

Clock tree
----------

The stage took 35.5 minutes. The detours, the spine and the taps report::

    Signal detours: 90 detour buffers                        (21 connections of 19 nets)
    Clock detours: 0 leaf buffers moved to their registers, 0 detour buffers
    Partition clock spine: partition pins 305.4 -> 341.2 ps, register median 746.9 -> 744.6 ps
    Clock tree: macro_clock_tap_1 .. _4 (staging SRAMs): macro pins at 590.4 to 607.5 ps against the target 573.2 ps
    Clock tree: macro_clock_tap_5 .. _8 (link regfiles' wclk): 611.2 to 615.8 ps
    Clock balance: axi_clk median 187.4 -> 781.3 ps with 6 delay cells, core_clk median 746.4 ps

With a tap each, the staging SRAMs are clocked 17 to 34 ps after their target and 136 to 153 ps
before the register median (trial 5: 41 to 158 ps after the target, 12 to 129 ps before the
median). Most of the signal detours take nets that placement's repair had buffered from the
channel between the partition rows straight across ``u_store2`` to the south strip, or across
``u_store0`` to the north strip, round through the west band; ``_22571_`` and ``_05397_``, from the
west band to the east band, go along the channel and the south strip with six buffers each.

The hold repair inserted 3,605 buffers (trial 5: 3,851) for 2,779 endpoints and ended at
+10.4 ps (trial 5: -158.3 ps). With placement parasitics the stage's worst setup was
-936.4 ps and its TNS -309,468.8 ps (trial 5: -595.4 and -222,903.7). A probe of the tree's
database in a session of its own (``4_cts.odb``, placement parasitics, slow corner) finds:

- ``prs_length[2]`` now meets setup into ``u_dispatcher.side_length`` (+157.0 ps at the worst
  bit, against -591.3 ps at trial 5's sign-off);
- the worst path, -845.8 ps, runs from staging SRAM 2's read data through ``_70141_``, an OR4x1 of
  the BIST compare that global placement had left in the north strip at (364.7, 327.9) um, and 14
  buffers (7 of them the new detour around ``u_store1`` and the keep-out) back to the east band;
- next come the order tracker's ``head_marker`` registers (-515.1 ps) and the link regfiles' read
  address (-511.6 ps), the paths from the partitions' ``read_hold``.

Global route
------------

A first global route from this tree, before ``stray_gates.tcl`` was written, ended with 613
gcells of overflow (M2 187, M3 399, M4 27) after its congestion iterations (12.3 minutes): 586
of the 1,172 congestion items name four read-data nets of staging SRAM 2 (``rdata[61]``,
``[78]``, ``[79]``, ``[82]``), whose only load outside the east band was ``_70141_`` in the north
strip, and whose routes crossed the keep-out. Its incremental route after the electrical repair
ran its congestion iterations again, and the stage was stopped there.

With the stray gate moved back beside the SRAM and its 14 buffers removed (the hook's own line:
``Stray gates: _70141_ moved from (364.7, 327.9) to (618.8, 152.8) um, 1 real loads, 14 buffers
removed``, legalized at (606.9, 152.7) um), the global route converged without overflow in
3.3 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1846480        444959           24.10%             0 /  0 /  0
    M3             2358600        619910           26.28%             0 /  0 /  0
    M4             1741645        365456           20.98%             0 /  0 /  0
    M5             1767410        316031           17.88%             0 /  0 /  0
    M6             1372668        131688            9.59%             0 /  0 /  0
    M7             1395930         36032            2.58%             0 /  0 /  0
    Total         10482733       1914076           18.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1232053 um         (trial 5: 1,308,592 um)

The electrical repair then buffered 70 nets (59 buffers, 5 resized, 2.9 minutes), and the hold
repair on the global route met its 15 ps margin at every endpoint with 1,114 hold buffers in 30
minutes (trial 5: 1,060 buffers, stopped at -41.9 ps). The stage took 41.8 minutes.
