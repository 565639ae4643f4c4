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
