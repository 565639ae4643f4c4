torgau_rob IR drop trace (routing trial 7)
==========================================

The top's second whole sign-off run of routing trial 7 (``build/signoff/torgau_rob-record2``, on
``6_final.odb`` of that trial) reads the drop below at 373.9 mW with the four partitions counted,
fed from the 40 ``VDD`` and 45 ``VSS`` bump points of ``signoff/torgau_rob.bumps.toml``. The
top's share of the limit is 1.6%. The regfiles' own M5 straps, added after routing trial 5, left
the figure where it was::

    Net              : VDD
    Worstcase voltage: 5.95e-01 V
    Average IR drop  : 4.37e-02 V
    Percentage drop  : 15.00 %
    Net              : VSS
    Worstcase voltage: 7.84e-02 V
    Average IR drop  : 2.35e-02 V
    Percentage drop  : 11.20 %

The worst ``VDD`` pin is ``macro_clock_tap_6`` at (540.49, 18.09) um, on a row segment between
``u_tracker.g_links[0]`` and ``g_links[1]``. The worst ``VSS`` pin is ``u_tracker.g_links[2]``
itself (the rows beside it, up to x 578 um, read within 1 mV of it). The regfiles take 9.0 mW each
and the staging SRAMs 6.6 mW in the sign-off's power list.

Method
------

The sign-off's voltage file holds only instance pins, and its current file gives each segment's
current without a sign, so neither shows the grid's own nodes. We ran the sign-off's IR script for
each net again in a scratch folder, on its own database, with ``write_pg_spice`` after
``analyze_power_grid``. The voltage file came out identical to the sign-off's. ``write_pg_spice``
writes every resistor and then stops (``Error: map::at``) before the sinks and sources, so we held
each instance node at the sign-off's voltage and each M9 node inside a bump box at the supply, and
solved the rest of the network (Eigen, sparse LDLT). Every segment's voltage step then agrees with
the sign-off's current file within 7 uV (1,740,075 segments on ``VDD``, 1,689,234 on ``VSS``), and
the bumps supply 534.2 mA on each net, which is 373.9 mW at 0.7 V.

Trace
-----

Each row gives the node on the main feed path nearest the point named. ``VDD`` is fed from the
bump at (575.28, 26.07) um, which carries 30.7 mA (mean of the 40: 13.4 mA). ``VSS`` is fed from
the bump at (525.28, 26.07) um, which carries 23.7 mA (mean of the 45: 11.9 mA).

.. list-table:: ``VDD``, bump to ``macro_clock_tap_6``
   :header-rows: 1

   * - Layer
     - Node (um)
     - Voltage (V)
     - Drop
   * - M9 bump point
     - 575.28, 26.07
     - 0.7000
     - 0.00%
   * - M9 at its M8 via
     - 575.28, 34.27
     - 0.6409
     - 8.45%
   * - M8, y 34.68, above the via
     - 576.30, 34.68
     - 0.6386
     - 8.77%
   * - M8, y 34.68, over the gap
     - 533.10, 34.68
     - 0.6101
     - 12.85%
   * - M7 strap at x 533.34
     - 533.34, 18.18
     - 0.6000
     - 14.28%
   * - M6
     - 536.17, 18.18
     - 0.5987
     - 14.47%
   * - M5, the gap's only ``VDD`` strap
     - 536.17, 18.09
     - 0.5987
     - 14.47%
   * - M2 rail below that strap
     - 536.17, 18.09
     - 0.5980
     - 14.57%
   * - M2 and M1 rail at the pin
     - 540.47, 18.09
     - 0.5950
     - 15.00%

.. list-table:: ``VSS``, bump to ``u_tracker.g_links[2]``
   :header-rows: 1

   * - Layer
     - Node (um)
     - Voltage (V)
     - Drop
   * - M9 bump point
     - 525.28, 26.07
     - 0.0000
     - 0.00%
   * - M9 at its M8 via
     - 525.28, 30.27
     - 0.0250
     - 3.57%
   * - M8, y 31.08, west of the regfiles
     - 543.31, 31.08
     - 0.0600
     - 8.57%
   * - M8, y 31.08, over ``g_links[2]``
     - 564.45, 31.08
     - 0.0695
     - 9.92%
   * - M7 strap at x 564.68
     - 564.68, 33.99
     - 0.0694
     - 9.92%
   * - M6 and M5 (regfile strap)
     - 565.04, 33.99
     - 0.0743
     - 10.62%
   * - M4 supply pin of the regfile
     - 565.02, 34.18
     - 0.0784
     - 11.20%

The M8 and M7 nodes above the regfiles are already at 0.5995 to 0.6020 V on ``VDD`` and 0.0747 V
on ``VSS`` (14.0% and 10.7%). Below the M7 node over the worst pin the path adds 5 mV on ``VDD``
and 9 mV on ``VSS``.

Feeds below M6
--------------

Counted from the database's special wires. Each row segment is 7.8 um long in a 10 um gap, and
each supply has one M2 to M5 stack for every M5 strap that crosses the segment. The other core
strap of the 5.4 um pitch falls inside the neighbouring regfile's halo and stops at y 35.9 um.

.. list-table::
   :header-rows: 1

   * - Where
     - Row segments a supply
     - M5 straps (stacks) a segment, ``VDD`` / ``VSS``
   * - between ``g_links[0]`` and ``[1]``
     - 62
     - 1 (x 536.17) / 1 (x 535.98)
   * - between ``g_links[1]`` and ``[2]``
     - 62
     - 2 / 2
   * - between ``g_links[2]`` and ``[3]``
     - 62
     - 1 (x 573.97) / 1 (x 573.78)
   * - east of ``g_links[3]``
     - 62
     - 10 / 10

Each regfile has, on each supply, 44 M4 pins, 5 M5 straps of its own grid, 220 M4 to M5 vias and
35 M5 to M6 vias. The single stack costs the worst row 3.7 mV (0.5%) from the strap to the pin.

Cause
-----

The drop builds up in M9 and M8. At 0.401 ohm a square in the sign-off, a 1.6 um M9 strap is
0.2 ohm every 0.8 um, and M8 pairs at 25 um pitch leave the bump rows (y 26.07 um) between
straps at y 9.68 and 34.68 um (``VDD``) and 6.08 and 31.08 um (``VSS``). The east bump on
``VDD`` carries 2.3 times the mean current through 8.2 um of M9 to its via, which is 59 mV
(8.5%) before any current leaves M9. M8 then spreads it 35 to 40 um west to the regfiles, another
31 to 43 mV. Neither the regfiles' straps nor the rails are the cause.

The sign-off's network (``write_pg_spice``) models an M9 strap between two M8 via arrays as a
chain of nodes that joins only the via array at its north end, with one resistor for the whole
strap between the two arrays (5.92 ohm for 23.6 um). A bump therefore reaches M8 through the via
north of it, and the one south of it only through that via. M8 straps placed just south of a
bump row serve nothing in the sign-off, as the second test below shows on ``VSS``.

Fix and test
------------

M8 pairs now lie at 10 um pitch with offset 4.99 um, so that a ``VSS`` strap is centred on every
bump row and the ``VDD`` strap of the pair is 3.6 um north of it (``torgau_rob_pdn.tcl``). M9,
M7 and below are unchanged, so the bump points stay as they are.

We tested each change on the sign-off's own database and inputs. A scratch OpenROAD session
(``-threads 1`` or ``2``) read the sign-off's ``layout/final.odb``, deleted the ``VDD`` and
``VSS`` special wires and pins, built the grid again from a copy of ``torgau_rob_pdn.tcl``
(without the row repair, which the routed rows no longer need) and ran ``analyze_power_grid``
with the sign-off's layer resistances, instance powers and 1.6 um bump boxes, the boxes placed as
``scripts/bump_sources.tcl`` places them. On the unchanged script it rebuilt 87,391 ``VDD`` and
87,367 ``VSS`` shapes, as in the database, and read 15.00% and 11.20% with the same worst pin at
the same voltage.

.. list-table:: Rebuilt grid, routing trial 7's database and power
   :header-rows: 1

   * - M8 (and M9)
     - ``VDD`` worst
     - ``VDD`` average
     - ``VSS`` worst
     - ``VSS`` average
   * - 25 um pitch, offset 5.0 (trial 7)
     - 15.00%
     - 43.7 mV
     - 11.20%
     - 23.5 mV
   * - 25 um, offset 23.19 (pairs beside alternate bump rows, ``VSS`` south)
     - 9.93%
     - 19.0 mV
     - 26.05%
     - 84.0 mV
   * - 12.5 um, offset 10.69 (``VSS`` 1.8 um south, ``VDD`` 1.8 um north)
     - 7.68%
     - 14.9 mV
     - 14.29%
     - 39.6 mV
   * - 12.5 um, offset 12.49 (``VSS`` under, ``VDD`` 3.6 um north)
     - 9.33%
     - 22.0 mV
     - 7.19%
     - 10.3 mV
   * - **10 um, offset 4.99 (``VSS`` under, ``VDD`` 3.6 um north), in the script**
     - **8.56%**
     - 21.3 mV
     - **6.32%**
     - 9.5 mV
   * - 12.5 um under, and three M9 straps 7.2 um apart under each bump column
     - 6.11%
     - 9.7 mV
     - 5.63%
     - 5.2 mV
   * - 10 um under, and three M9 straps under each bump column
     - 5.44%
     - 9.1 mV
     - 5.13%
     - 4.7 mV

With the fix the worst pins stay where they were (``macro_clock_tap_6`` at 0.6401 V,
``g_links[2]`` at 0.0442 V). We solved the fixed grid's network as above, and the drop along the
same paths splits as follows (mV).

.. list-table::
   :header-rows: 1

   * - Part of the path
     - ``VDD`` trial 7
     - ``VDD`` fixed
     - ``VSS`` trial 7
     - ``VSS`` fixed
   * - M9, bump to M8 above its via
     - 61.4
     - 25.4
     - 26.8
     - 0.5
   * - M8, to the strap over the worst pin
     - 28.5
     - 28.3
     - 42.7
     - 38.0
   * - M7 down to the pin
     - 15.1
     - 6.2
     - 8.9
     - 5.7
   * - Total
     - 105.0
     - 59.9
     - 78.4
     - 44.2

The ``VDD`` bump still pushes 22 mV through the 2.6 um of M9 to the via north of it. M8's spread
from the bump columns to the east band is now the largest part on both rails.

Limits
------

- The figures are estimates. The grid was built on the routed database, not at the floorplan
  stage, and signal wiring was not routed again. M8 carries no signals, and the unchanged script
  rebuilt the same shapes, but no DRC, LVS or sign-off run was made on the new grid.
- The instance powers are the sign-off's for trial 7, with typical-only SRAM and regfile models
  and 4 mW a macro added, so they are estimates too.
- The three-strap M9 cases also change the bump model, since ``bump_sources.tcl`` places a point
  on every M9 strap (120 ``VDD`` and 135 ``VSS`` points over a 16 um pad). pdngen laid only three
  of the five straps that were asked for at 3.6 um apart, without a message.
- The scratch scripts of the trace and the test are not kept in the repository.

Next trial
----------

The fix leaves the rails at 5.3 and 4.0 times the top's 1.6% share. The next trial should
build the floorplan and grid with this script, run ``make bumps`` and the sign-off's IR check, and
then widen the M9 feed under each bump column (three straps over the pad, as in the last rows)
and consider M8 at its 2.0 um maximum width. The bump plan gives each rail a bump every
100 x 50 um, so each bump feeds 5,000 um2 (about 8.5 mW at the block's 1.7 W/mm2), and the east
band's bumps carry up to 2.3 times the mean. No grid change tried here reaches 1.6% with that plan
and point sources.
