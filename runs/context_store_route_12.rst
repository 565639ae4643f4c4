context_store routing trial 12
==============================

Floorplan variants of the partition judged at global route with the platform's layer adjustment
of 0.25, against routing trial 10's floorplan under the same adjustment. Trial 10 global-routed
without overflow only because its adjustment was 0.10, and detailed routing, capped after
iteration 2, then left 6,596 violations beside the SRAM stacks. No variant was routed in detail,
and none replaces trial 10's floorplan yet. Figures are at SS with typical-only SRAM views, so
they are estimates, and the constraints of all variants were those of the working tree at the
time, with the test-mode reset change under way.

Variants
--------

All variants are built by ``flow/context_store_band/config.mk``, which takes the partition's
settings and replaces the macro placement, the pin placement and the global-route hook
(``flow/context_store_band/``)::

    make -f /opt/orfs/flow/Makefile -C /opt/orfs/flow DESIGN_CONFIG=$PWD/flow/context_store_band/config.mk \
      WORK_HOME=WORK NUM_CORES=N DONT_USE_CELLS="..." place cts

with the early and late cell lists of ``flow/flow.mk`` and the variant's settings in the
environment. Every variant has the same structure:

* Each SRAM pair stands in one column, B mirrored (MX) below and A in R0 above, so that both
  read-data windows face the band between them, where the processor's return-chain stage is fenced.
* The columns have equal channels of 22.97 um on their pin sides and a 12 um strip along the core's
  east edge, where trial 10's last column stood against the edge.
* The 1,047 dispatch and return pins of each side spread over 1,845 M4 tracks, from the inner edge
  down to 60 um above the processor edge (trial 10: the top 51.66 um, every track). In the
  mirrored north row the keep-out covers the east edge of ``u_store1`` up to 54.7 um in the
  partition's frame.
* Global routing keeps 0.25 of every layer back.

.. list-table::
   :header-rows: 1

   * - Variant
     - Rows under the columns
     - Band
     - Rows cut beside the pin windows
     - Placed WNS (ps)
     - Overflow after 5 congestion iterations
     - Wire length (um)
   * - trial 10 (B in R0 under A, band above)
     - 30
     - above the columns
     - no
     - -65.0
     - 1,024 (M3 377, M5 276, M4 203, M6 163, M2 5)
     - 1,241,442
   * - ``highband``
     - 90
     - 52 rows (14.04 um)
     - no
     - -99.1
     - 2,602 (M5 828, M6 703, M3 498, M4 414, M2 159)
     - 1,117,451
   * - ``lowband``
     - 30
     - 52 rows
     - 3.24 um
     - -64.3
     - 1,640
     -
   * - ``band30``
     - 30
     - 111 rows (29.97 um)
     - 3.24 um
     - global placement diverged (GPL-0305)
     -
     -

The overflow of trial 10 and ``highband`` is from a global route of the clock-tree database with
``-congestion_iterations 5 -allow_congestion``. The figure of ``lowband`` is the congestion report
of the flow's own global route after its fifth iteration (``congestion-5.rpt``). After its 25th iteration the
same report counted 1,113, and the route went on into a second round of iterations. It was stopped
after about three and a half hours without a final figure.

Where the overflow lies
-----------------------

Counted in 20 x 15 um windows from the congestion reports, the overflow of both band variants lies
in the band and just below it (y 45 to 75 um) in the west half, x 20 to 140 um. ``highband`` had
361 in the window at x 60, y 60 um alone, and ``lowband`` 148 at the west edge beside its band,
where the return pins enter. The band of 14.04 um holds about 290 M4 and 220 M6 tracks, and with
a quarter held back they are fewer than the 512 wires of the return chain, before the read data
of both SRAMs turn into it. Trial 10's overflow lies in processor 1's channel (x 60 to 100 um,
y 30 to 75 um), where its SRAM B's read data climb to the band above the column.

A band of 30 um (``band30``) would give the chain its tracks, but it leaves 16.8 um above the
columns for the dispatch feedthrough and the write buffer, and global placement inflated the cells
for routability by 73.08% and for timing by 20.87% and then diverged::

    [INFO GPL-1012] Total routability artificial inflation: 4208.28 (+73.08%)
    [INFO GPL-1013] Total timing-driven delta area: 1201.70 (+20.87%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The routability inflation of the other placements was 69.48% for trial 10, 44.94% for
``highband`` and 34.21% for ``lowband``.

Two tool faults
---------------

* Placement blockages beside the pin windows stopped global placement in both first variants::

    [INFO GPL-0017] Fixed instances area:          668.814 um^2
    [INFO GPL-0019] Utilization:                   -74.608 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

  The placer counted the blockages, as 752 dummy instances, inside every fenced region of the
  return stages, none of which they touch. The rows beside the windows are cut instead, which the
  placer reads correctly (``Pin escape: 16 strips, 752 row segments cut``).
* A region adjustment of 0.5 over the pin windows, on top of the layer adjustment, underflowed
  the router's capacities (``[WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65531``),
  and the resource table then gave M2 24,169,665 tracks, -2,785% of reduction. That route was
  stopped, and the region adjustment is not used.

Not done
--------

* No variant global-routed without overflow at 0.25, so none was routed in detail, and the
  partition's flow keeps trial 10's floorplan, its adjustment of 0.10 and the cap after
  iteration 2. The partition is not signed off.
* ``lowband`` without the cut rows reached global route, but its route was stopped by mistake
  together with another run, and its overflow is not known.
* The floorplan check as committed holds trial 10's arrangement of the SRAMs. ``lowband`` passed it
  with the rule for the band arrangement (R0 above MX, at most 16 um apart, bus pins at least 60 um
  above the processor edge), which is not committed, and its early sign-off run passed (lock,
  placement, exceptions, constrained, sdc).
