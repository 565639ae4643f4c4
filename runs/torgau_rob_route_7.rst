torgau_rob routing trial 7
==========================

The top rebuilt from synthesis on the RTL with the order tracker's register on the partitions'
``read_hold`` (commit 184eda8), with routing trial 6's floorplan, placement hooks, tree and global
route scripts. The reason for the RTL change is trial 5's sign-off timing and trial 6's tree probe:
the paths from a partition's ``read_hold`` through the egress arbiter to the link regfiles' read
address missed setup by up to 583.4 ps. Figures are at SS and FF with typical-only SRAM and
regfile views, so all of them are estimates.

Inputs and threads
------------------

No database of routing trial 6 and none of the partition's routing trial 10 was left on this
machine, so the partition was built again from synthesis with trial 10's settings and thread counts
(eight threads to global routing, ten after). It came out the same as trial 10: global-route
repair ended at -4.466 ps, detailed routing left 28,861 violations after iteration 0, and the routed
wire length is 1,034,214 um, as in trial 10's record.

The top started from the partition's **global-route views** (``STORE_VIEW_STAGE=5_1_grt``, one
corner a session, global-route parasitics), so that it could be placed while the partition was
routed. Their clock-tree path at SS is 407.0 ps (max) from ``core_clk`` to the registers. The
top's sign-off reads the views of the partition's final database. Five threads to placement, six
for the tree, eight for global routing.

Placement
---------

Synthesis, floorplan and global placement took 35 minutes (global placement 27). The hooks
report::

    Parser sideband: 52 registers moved beside their pins at x 8.0 um
    Scan stitch: 16 chains of 460 to 461 flops (spread 0.22%), 17 lockup latches
    Scan stitch: 3.67 um a connection over 7399 connections, 2.82 um between flops
    Pin edge strips: 2 cut back

The chains hold 7,366 flops, with 7,399 connections against trial 6's 7,383: the 16 more are the
``read_hold`` registers.
``scripts/check_floorplan.tcl`` passes on the placed database (73.3% of a 640.5 x 337.8 um core,
64,190 instances, channels 11.982 and 12.0 um, keep-out empty and blocked on every layer).

Clock tree
----------

The stage took 32.9 minutes. The hooks report::

    Signal detours: 70 detour buffers                                 (16 connections)
    Clock detours: 0 leaf buffers moved to their registers, 0 detour buffers
    Partition clock spine: partition pins 307.4 -> 343.2 ps, register median 750.8 -> 748.5 ps, partition insertion 407.0 ps
    Clock tree: macro_clock_tap_1 .. _4 (staging SRAMs): macro pins at 575.6 to 592.8 ps against the target 536.6 ps
    Clock tree: macro_clock_tap_5 .. _8 (link regfiles' wclk): 580.8 to 593.0 ps
    Clock balance: axi_clk median 179.3 -> 757.5 ps with 6 delay cells, core_clk median 749.9 ps

The hold repair inserted 3,491 buffers (trial 6: 3,605) for 3,201 endpoints and met its 15 ps
margin. A probe of the tree's database in a session of its own (``4_cts.odb``, ``func``, slow
corner, placement parasitics) finds worst setup -326.5 ps and TNS -125,409.3 ps (trial 6 at this
stage: -936.4 and -309,468.8 ps):

- **The ``read_hold`` paths are gone**: the new registers ``u_tracker.read_hold_q`` meet setup
  with 562.2 ps or more, and no path from a partition's ``read_hold`` pin is among the failing
  ones.
- The worst paths now start at the egress arbiter's ``grant_slot_q`` and end at the partitions'
  egress request pins (``u_store0/erq_proc[1]`` -326.5 ps, ``u_store2`` alike), then the staging
  clock gates' enables (-316.8 ps) and the dispatcher's ``append_take_q`` (-304.3 ps). The launch
  register's clock arrives at 1,053.1 ps against the register median of 749.9 ps: its leaf buffer
  (``clkbuf_leaf_153``, 24 sinks of the order tracker at x 544 to 555 um in the east band) hangs
  from a level-4 tree buffer at (272.2, 104.5) um, in the channel between the partition columns,
  through two long-wire buffers of the tree builder's wire repair (``wire28241`` at
  (399.0, 165.2) um, ``wire28240`` at (519.5, 104.8) um), 148.4, 158.4 and 120.8 ps. The same
  mechanism made trial 5's hold miss into ``egress_stall_q``. Setup is not repaired after the tree
  at the top.

Global route
------------

The stray-gate hook moved one gate back beside its load (``Stray gates: _70233_ moved from
(590.0, 18.8) to (619.3, 155.3) um, 1 real loads, 1 buffers removed``). The global route converged
without overflow after three extra iterations (2.7 minutes, after 5.3 minutes of pin access)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1845901        344882           18.68%             0 /  0 /  0
    M3             2358600        523688           22.20%             0 /  0 /  0
    M4             1741645        351350           20.17%             0 /  0 /  0
    M5             1767410        288833           16.34%             0 /  0 /  0
    M6             1372668        165138           12.03%             0 /  0 /  0
    M7             1395930         52953            3.79%             0 /  0 /  0
    Total         10482154       1726844           16.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1117280 um        (trial 6: 1,232,053 um)

The electrical repair buffered 56 nets (54 buffers, 3 resized). The hold repair found 4,645
endpoints under its 15 ps margin and met it everywhere with 3,185 hold buffers in 52 minutes
(trial 6: 1,114 buffers in 30 minutes); the last endpoints were the processor response outputs
(``proc_rsp_data``). The stage took 64.1 minutes at eight threads. ``scripts/cell_shares.tcl`` on
the stage's database::

    cell_shares: 62662 cells, 3794 SLVT (6.1%, limit 35.0%)
    cell_shares: 7422 hold buffers, 756.3 of 8170.2 um2 (9.3%, limit 10.0%)

Hold buffers now take 9.3% of cell area, against 6.2% in trial 5's final database: the share
passes, with 0.7 points left. The partition's global-route views, which this trial reads in place of
routed ones, are the first suspect for the extra hold work; it has not been measured against a
build on the routed views.

A probe of the stage's database (``func``, slow corner, global-route parasitics) finds worst setup
-294.1 ps, TNS -127,995.3 ps and worst hold +15.3 ps (against the flow's own SDC, with ``scan_en``
left free). The ``read_hold_q`` registers meet setup by 388.9 ps or more. The worst paths:

- ``egr_ready`` into the staging clock gates' enables (``u_staging.g_out[7].u_gate.u_icg/ENA``
  -294.1 ps, ``g_out[6]`` -269.3 ps): the input's budget of 610 ps counts from the mean register
  clock of 858.4 ps, and the clock gate is clocked at 549.3 ps, ahead of its own group's tree,
  so the path has 1,111 - 610 - 309 ps less its setup of 91.4 ps;
- the order tracker's ``head_marker`` registers (-265.4 ps and a few dozen more within 10 ps).

Detailed route and final
------------------------

Detailed routing, capped after iteration 1 as in trials 5 and 6, took 87.2 minutes at nine
threads (19.6 GB at the peak) and left **7,329 violations** (31,889 after iteration 0; trial 5:
5,448, trial 6: 4,691), by type end-of-line keep-out 3,571, metal spacing 1,247, shorts 1,129,
end-of-line spacing 874, cut spacing 261, cut shorts 35 and corner spacing 2, with 210 to recheck.
Routed wire length 1,008,155 um. The final stage (twelve threads, 9.9 minutes for its report)
merged the partition's routing trial 10 GDS; its own drop analysis with the flow's default sources
gives 4.89% on VDD.

The partition's database was taken back to routing trial 10 before the top's final stage (see the
partition's routing trial 11), and its views were written again from that final database for the
sign-off: the slow view's clock-tree path is 402.3 ps (max), 4.7 ps under the global-route views
that the top was built on.

The project's own scripts on ``6_final.odb``::

    cell_shares: 62662 cells, 3794 SLVT (6.1%, limit 35.0%)
    cell_shares: 7422 hold buffers, 756.3 of 8170.2 um2 (9.3%, limit 10.0%)
    cell_shares: PASS
    scan_report torgau_rob: 16 chains, 460 to 461 flops, spread 0.22%, 3.53 um a connection
      straight-line over 7399, 3.90 um routed over 7399, 17 lockup latches
    scan_report: torgau_rob passes

The routed scan wire is 3.90 um a connection (trial 5: 4.73 um).

Where the router's violations lie, counted from the flow's ``5_route_drc.rpt`` in 40 um squares
and read against the flow's congestion map below: 5,836 of the 7,329 (80%) lie east of x 500 um,
5,283 of them between the partitions' east edge and the staging SRAMs' pins (x 500 to 620 um,
y 80 to 200 um); 1,151 lie along the 12 um channel between the partition rows (x 220 to 500 um,
y 155 to 180 um), most where it meets the channel between the columns and where it opens into the
east band; and 150 in the west band beside the parser pins (x under 24 um). The cell area of the east band's busiest squares
(a probe of ``6_final.odb`` summing the masters' areas, fill and tap cells apart) is 36 to 50% of
the square, so the cause is wiring, not cell density: the partitions' dispatch and return buses
of the west column pass through the row channel into the same part of the east band that the
egress logic, the order tracker and the staging SRAMs' west-facing pins use. 1,148 of the markers
involve VDD or VSS. The congestion map shows the channel red over most of its length at global
route, which reported no overflow in any layer.

.. figure:: images/torgau_rob_route_7_congestion.png

   The flow's routing congestion map of routing trial 7's final database with the router's 7,329
   markers (white), written by the flow's final report and scaled down.

.. figure:: images/torgau_rob_route_7_ir.png

   The flow's own static IR map of the same database (its default sources on the top straps, its
   estimate 33.4 mV at most), scaled down; the sign-off's figure from the 40 bumps is 15.0% on
   VDD with the partitions' power counted (13.6% at the top's own power), at the link regfiles
   along the south edge, as here.

.. figure:: images/torgau_rob_route_7_final.png

   torgau_rob routing trial 7, final database, cells and macros without wires.

Sign-off
--------

The checks were first run in parts on the final database, with the partition's routing trial 10
views and GDS, since no whole run of the top had fitted in this machine's memory before (LVS) and
DRC is most of a top's run; a whole run followed (below):

- ``signoff run signoff/torgau_rob.toml -j 8 --only design,size,equiv,rtl,structure,crossings,
  placement,macros,grid,routing,power,ir,corners,parasitics,slack,electrical,levels,goals,gatesim,
  faults,record``: SIGNOFF FAIL, 13 passed (size, placement, design, structure, grid, crossings,
  equiv, gatesim, rtl, macros, power, parasitics, corners), faults not applicable;
- ``signoff run signoff/torgau_rob.toml -j 4 --only clocks,sdc,constrained,exceptions``: the
  timing audits, below.

- ``signoff run signoff/torgau_rob.toml -j 2 --only lvs``, held by a memory cgroup to 24 GB: it
  ended in 26.9 minutes at 12.7 GB at the peak (trial 5's runs grew past 40 GB, and to about 80 GB
  under a 22 GB limit, without a verdict). Its items: 517 shorts (``VDD to VSS to _00109_ to
  _00296_``, ``egr_data[211] to net24839`` and 515 more), no open over 78,320 nets, every one of the
  10,004 ports labelled, GDS wires, cells, wells and device layers as the database. It notes
  ``traced to their pins, and not checked inside: context_store``, which trial 5's runs never
  reported. Why LVS now ends within the machine's memory has not been found;
- ``signoff run signoff/torgau_rob.toml -j 6 --only drc``, started after the LVS run: it cuts 442
  windows for the top and had checked 126 of them after 50 minutes, when this record was written;
  it has no verdict here.

The timing audits (``--only clocks,sdc,constrained,exceptions -j 4``) run one single-threaded
session a mode: ``func`` and ``shift`` at SS took 99 minutes each, and ``capture`` and ``bist``
were still running when this record was written, so clocks, sdc, constrained and exceptions have
no verdict for trial 7.

Bench, coverage and mutants ran on the same RTL apart from these (coverage 99.8% of lines and
branches, 29 of 30 and 20 of 20 mutants). Worst paths by mode::

    setup/func/SS     -235.9 ps  egr_ready to u_staging.g_out[7].u_gate.u_icg/ENA, 1362 of 24121 endpoints
    setup/func/TT      -72.7 ps  the same path, 5 endpoints; func/FF meets (+15.0 ps)
    setup/shift/SS    -238.0 ps  core_rst_n to u_tracker.done_map[140]/D, 574 endpoints
    output_setup/shift/SS  -356.6 ps  core_rst_n to egr_valid, 6 endpoints (capture the same)
    output_setup/shift/FF  -125.5 ps  axi_rst_n to s_axi_awready, 6 endpoints
    output_setup/func/SS    -72.2 ps  u_store3/scan_out[8] to scan_out[56], 4 endpoints
    hold/*/FF          -84.9 ps  u_staging.grant_sideband[3][24] to u_tracker.head[289]/SI, 69 to 70 endpoints
    hold/*/TT          -72.2 ps  the same path, 31 endpoints; at SS -53.4 ps, 26 endpoints

A probe of ``6_final.odb`` at FF in ``func`` with the flow's final SPEF gives the same worst
hold path, -84.9 ps: the scan connection from ``u_staging.grant_sideband[3][24]`` (QN) to
``u_tracker.head[289]`` (SI) has no hold buffer, and the capturing register is clocked 166.9 ps
after the launching one (616.7 against 449.8 ps). Both hang from the register tree's level-4
buffers through long-wire buffers that the tree builder's wire repair added after balancing:
the capture side's ``clkbuf_4_14__f`` drives ``wire28234`` and ``wire28233`` (86.7 and 76.4 ps)
before its leaf buffer, the launch side's ``clkbuf_4_0__f`` drives ``max_length28255``,
``wire28254`` and ``wire28253`` (12.4, 60.6 and 39.7 ps). The mechanism is the one behind the
late ``grant_slot_q`` clock after the tree (above) and trial 5's hold miss into
``egress_stall_q``. The flow's hold repair at global route had met its 15 ps margin everywhere,
and why it did not see this path has not been found.

Against trial 5's sign-off timing: the worst `func` setup went from -591.3 to -235.9 ps and the
failing endpoints from 1,989 to 1,362; the raw reset in `shift` and `capture` from -1,094.8 to
-356.6 ps; hold at FF from -63.7 to -84.9 ps, now on a scan path from the staging sideband
registers into the order tracker.

Electrical: slew over the limit on 229 pins at SS, 39 at TT and 32 at FF, worst 1.499 ns on
``_38346_/Y``; 15 ports meet logic with no buffer between (``scan_out[64]``, ``scan_out[66]`` to
``[69]`` and 10 more), which trial 5's run did not report. IR: 13.6% on VDD (95.0 mV at
``u_tracker.g_links[1].u_regfile.u_mem``) and 10.7% on VSS, at 95.1 mW from the 40 bumps
(trial 5: 14.8% and 11.4% at 96.7 mW). Routing: 1,045 shorts and rule markers in 31 items, the
most Lef58EolKeepOut on M2 (2,250), Metal_Spacing on M3 (879) and Short on M2 (623). Levels: the
partition's GDS was judged by no run in this build. Goals: not judged, since the bench was left
out of that run. Record: the top has none.

The project's own checks on both final netlists (top routing trial 7, partition routing trial
10)::

    scan shift: PASS, 80 chains, 1070 cycles, 44526 bits compared
    xcheck: PASS
    bist: PASS, 40 of 40 macros pass from the TAP and from AXI
    gds_db_compare: torgau_rob: 263131 instances and 10004 ports in the database; 0 instances
      missing from the GDS, 0 extra, 0 ports without a label
    flat_timing (make flat-timing), worst setup and hold in ps:
      func    slow  setup -233.1  hold -53.4    fast  setup  +87.8  hold -84.9
      shift   slow  setup -356.6  hold -53.4    fast  setup -125.5  hold -84.9
      capture slow  setup -356.6  hold -53.4    fast  setup -125.5  hold -84.9
      bist    slow  setup -233.1  hold -53.4    fast  setup  +87.8  hold -84.9

Whole sign-off run
------------------

``signoff run signoff/torgau_rob.toml -j 10 --record`` on the same final database and the
partition's routing trial 10 views and GDS (the partition's own recorded run beside it at five
jobs) took 112 minutes (6,739 s); the machine's memory in use, read now and then while both runs went
side by side, reached about 35 GB of 47 GB. It ended in SIGNOFF
FAIL with 17 checks passing; every failed check (sdc, constrained, exceptions, goals, record)
failed only on its pending row, since nothing failed under it any more. Those rows were removed.
The checks and their times::

    PASS  lock, size, placement, design, structure, grid, equiv, bench (12 runs), coverage,
          gatesim, mutants, macros, rtl, parasitics, power, corners, crossings      (up to 1,432 s)
    PASS  sdc 44 of 45, constrained 33 of 34, exceptions 3 of 4, goals 1 of 2: each fails only
          on its stale pending row                                                   (6,233 to 6,278 s)
    OPEN  electrical   slew 229 pins at SS, worst 1.499 ns; 15 ports without a buffer       1,000 s
    OPEN  slack        58 of 84 items pass; worst paths as in the main part above           1,005 s
    OPEN  ir           13.571% on VDD, 10.734% on VSS, at 95.11 mW                          1,417 s
    OPEN  lvs          517 shorts, no open                                                  2,203 s
    OPEN  routing      4 of 35 items pass; 1,045 shorts                                     4,086 s
    OPEN  clocks       34 of 44 items pass                                                  6,235 s
    OPEN  drc          3 of 15 items pass; 12 rules break in 442 of 2,210 windows           6,739 s
    OPEN  levels       context_store: no run of its own has judged this GDS
    FAIL  record       23 figures written to runs/signoff.csv, not compared
    N/A   frozen, antenna, rebuilt, faults

The timing audits ran at last, one single-threaded session a mode side by side (about 100
minutes): the constraints (sdc, constrained, exceptions) pass in every mode, with the note that
the raw resets ``axi_rst_n``, ``core_rst_n`` and ``trst_n`` are timed by ``set_max_delay``
alone. The clocks check fails on two items::

    port_skew/func/SS/core_clk  237.7 ps (at most 55.6), u_dispatcher.idle at 474.2 ps against
                                the mean of 711.9 ps; 424 of 1,173 port registers over
                                (202.9 ps at TT, 100 over; 184.3 ps at FF, 5 over); bist the same
    slew/func/TT                116.9 ps (at most 60) on u_dispatcher.dsp_data[484]; 15 of 7,463
                                register clock pins over; shift, capture and bist the same

A probe of ``6_final.odb`` at SS in ``func``, with the flow's own final SPEF in place of the
sign-off's extraction (its mean comes out at 749.0 ps against the sign-off's 711.9 ps), read the
clock arrival at each of the 1,182 ``core_clk`` port registers that the audit lists outside the
partitions. They fall into two groups about 100 ps apart, each balanced in itself by the tree:
the dispatcher's 512 ``dsp_data`` output registers in the west band (638.0 to 722.1 ps, median
701.7) and the staging's 520 egress output registers in the east band (574.8 to 847.0 ps, median
802.3), with a few early outliers in the channel between the partition columns, the dispatcher's
``idle`` and ``append_take_q`` at x 264 um (505 ps) and ``take_q`` (577 ps). The tree builder
balances registers, not port registers against each other; the two bands need one latency
target for their port registers. Of the 15 slow clock pins, the worst (``u_dispatcher.dsp_data[484]``, at x 18.7 um in the west
band) hangs on ``clknet_leaf_32_core_clk_regs``: a BUFx24 leaf buffer at (152.2, 165.8) um in the
channel between the partition rows drives 8 sinks spread from x 18.7 to 213.7 um along it, so
the leaf wire runs up to 134 um west and 62 um east of the buffer; the other 14 pins were not
traced.

DRC: 982 markers in 12 rules (M4.S.2 364, M4.S.1 258, M4.AUX.3 214, V4.S.1-2-3 63, M5.S.2 46,
V5.S.1-2-3 14, V3.S.2 9, V3.W.1 5, M6.S.2 4, M6.S.1 2, V3.S.1 2, M2.S.6 1), 496 of them east of
x 500 um and 127 along the channel between the partition rows, where the router's violations lie
(above). The deck checks a sample of 442 of the die's 2,210 windows; 196,089 markers in 18 rules
that stock blocks break too are not judged.

Levels: the partition's own recorded run, on the same GDS, had ended in SIGNOFF FAIL (its stale
record row) by the time the top's levels check ran, and the check asks for a run that says PASS;
the item stays open while the partition is open.

Coverage 99.8% of lines and branches (1,072 of 1,074 lines, 498 of 499 branches; not covered:
``rtl/top/bist_controller.sv`` lines 109 and 110), mutants 29 of 30 and control 20 of 20, all 12
bench runs pass, 449.7 headers/us.

The recorded figures (``runs/signoff.csv``): setup_slack_ns -0.357 (the raw reset to
``egr_valid`` in ``shift``), hold_slack_ns -0.085, power 95.11 mW (the top alone, see below), wire length 1,008,160 um, cell
area 8,218.9 um2 (macros aside), 41,783 cells at synthesis, 116,254 timed endpoints, 8 exceptions.

Second whole sign-off run
-------------------------

After the stale pending rows were removed, ``signoff run signoff/torgau_rob.toml -j 9`` into a
folder of its own (``build/signoff/torgau_rob-check``, 3 hours 5 minutes, since the partition's
check run and the CI run shared the machine and the audits of the four modes ran partly one after
another) compared with the record::

    SIGNOFF FAIL torgau_rob (not signed off): 21 passed; failed: record; open: routing, ir, drc,
      lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults
    PASS  sdc 44 of 44, constrained 33 of 33, exceptions 3 of 3, goals 1 of 1
    FAIL  record       24 of 25 items passed: power_mw 373.94, recorded as 95.109
    OPEN  ir           15.005% on VDD, 105 mV at macro_clock_tap_6 (540.5, 18.1 um);
                       11.199% on VSS, 78.4 mV at u_tracker.g_links[2].u_regfile.u_mem
    OPEN  levels       context_store: build/signoff/context_store/report.json says FAIL

Every other item gave the first run's figures. The difference is the partitions' power: this run
found the partition's own run in ``build/signoff/context_store`` and counted each of the four
copies with its 69.71 mW (95.11 + 4 x 69.71 = 373.95 mW), and the drop grew with it to 15.0% on
VDD. In the recorded run the partition's recorded run, started a minute later beside it, had
emptied that folder, so the top's power and IR figures were its own alone (95.11 mW, 13.6%) and
the level check found no report of the partition at all. The record's power figure is therefore
short of the design's, and a pending row says so. Sign-off runs of the two levels do not run
side by side from here on. The partition's report read here is its recorded run's, which says
FAIL on the then stale record row; its later run into a folder of its own says OPEN.

Third whole sign-off run, recorded again
----------------------------------------

``signoff run signoff/torgau_rob.toml -j 14 --record`` into ``build/signoff/torgau_rob-record2``,
alone on the machine with the partition's report in place, gave::

    SIGNOFF OPEN torgau_rob (not signed off): 21 passed; open: routing, ir, drc, lvs, slack,
      clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

with IR 15.005% on VDD and 11.199% on VSS, and wrote the record again: ``power_mw`` is now
373.943 (the top with its four partitions); every other figure is as before. The pending row for
the record was removed.
