context_store routing trial 1
=============================

Partition placement 3 was carried on through resizing, detailed placement, the clock tree with
timing repair after it, and global routing, to judge whether detailed routing could start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - resize
     - 39 slew faults repaired, 63 buffers, 18,766 um2, 50%
   * - detailed placement
     - mean displacement 0.2 um, largest 31.5 um
   * - clock tree and repair
     - setup -309.5 ps before repair, -165.2 ps and TNS -2,257 ps after; hold -167.9 ps
   * - global route
     - stopped by hand at iteration 5 of 30, 16,838 congested gcells, total overflow 47,611

::

    [INFO RSZ-0094] Found 45 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 12035 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Of the overflow, 71% is horizontal over the SRAM columns and 18% vertical in the channels beside
them. The nets in the congested gcells are mostly SRAM read data, then processor response and
request data and SRAM write data. Each processor's 512 read bits go to the one return register in
the middle, and the shared write buffer sends 512 bits to each processor, so about 4,100 data wires
cross the partition from west to east. Over the SRAM stacks only M6 runs horizontally, with 6
tracks a gcell against a demand of 9 to 13. Cell density can't cure wire, which is also why the
placer's routability loop never reaches its target.

The fix is in the partition's RTL first: the return select becomes a chain in processor order from
west to east beside the SRAM tops, feeding one 512-bit bus, and each processor gets its own
write-buffer slots fed from the registered dispatch feedthrough, which already crosses the
partition. That leaves about 1,600 to 2,000 horizontal data wires for the band above the SRAMs.
Placement regions above each SRAM pair and partial blockages at the channel mouths follow.

The clock tree shows two more faults. The write buffer's beat clock gates sit near the root while
their enables come from input ports, which leaves the enables about 100 ps. The gated branches
also differ by about 200 ps and the chains hop between them, so hold repair added about 17,800
BUFx2, far over the 10% hold-buffer limit, and 2,640 scan inputs still fail. The gates belong
beside their sinks, and chains should follow clock branches. Detailed routing was not started.
