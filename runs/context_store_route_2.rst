context_store routing trial 2
=============================

Partition placement 4, with the return chain and the shared write-data bus, was carried on through
resizing, detailed placement and the clock tree with timing repair, to judge the wiring as routing
trial 1 did. The flow settings and scripts are those of trial 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - resize
     - 18 slew faults repaired, 17 buffers, 18,258 um2, 49%
   * - detailed placement
     - mean displacement 0.3 um, largest 34.0 um
   * - clock tree and repair
     - setup -172.2 ps before repair, -42.3 ps and TNS -4,488.7 ps after (323 endpoints). Hold
       -88.1 ps at 10,856 endpoints, -58.8 ps after 8,126 hold buffers, then the stage stopped
   * - global route
     - run on the detailed placement without a clock tree, stopped by hand at iteration 11 of 30,
       10,467 congested gcells, total overflow 16,931 at iteration 10

::

    [INFO RSZ-0094] Found 532 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 10856 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8126 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The clock tree stage failed in hold repair, so the flow did not reach its own global route. To
judge the wiring anyway, we ran the global router alone on the detailed placement, with the
layer adjustments stored in the database and the flow's iteration settings. That database has
neither clock tree nor hold buffers, so its overflow is not directly comparable with trial 1, which
had both. The split below is read from the router's congestion report, by the centre of each
congested gcell against the SRAM outlines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - synthesized cells
     - 31,701
     - 28,246
   * - setup after the clock tree repair (ps)
     - -165.2, TNS -2,257
     - -42.3, TNS -4,488.7
   * - hold buffers
     - about 17,800, 2,640 scan inputs still failing
     - 8,126 when the buffer limit stopped repair, -58.8 ps left
   * - overflow at iteration 5
     - 47,611 (with tree)
     - 20,807 (without tree)
   * - overflow at iteration 10
     - not reached
     - 16,931
   * - horizontal over the SRAM columns
     - 71%
     - 95%

The wide buses now cross the partition about 1,560 times instead of about 4,100, but they still
cross over the SRAM stacks. The nets named most often in the congested gcells are the return chain
between stages, then buffered nets that end at the write-data select beside the SRAMs, then
processor request and response data. The placer puts each chain stage beside its SRAM's read pins,
which run along the whole height of the stack, so the chain crosses each SRAM column at pin height,
where only M6 runs horizontally. The RTL change removes the demand. Moving what remains into the
band above the stacks is the placement work that trial 1 named: regions above each SRAM pair for
the chain stages and the write-data select, and partial blockages at the channel mouths.

The worst setup endpoint after the tree is the enable of the return register's clock gate, which
comes from ``ret_in_valid`` at 610 ps and meets a gate placed near the clock root. The same pin also
gates all 512 chain inputs. The hold failures are those of trial 1. The gated branches differ in
latency and the chains hop between them, and this time the resizer's buffer limit stopped the
stage. Both are faults of the clock tree and the chain order, not of the buses. Detailed routing
was not started, and the flow's own global route, with its repair, was not run.
