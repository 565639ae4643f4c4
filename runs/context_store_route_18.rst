context_store routing trial 18
==============================

The partition's GDS as commit 2bb6b7a builds it was found to break M1.S.1, M2.S.1, M3.S.1 and
M6.S.2 at places that its sign-off run does not show. The run's DRC reads 77 of the die's 384
windows, and the flow's deck drops every M1 to M3 spacing marker that touches an edge of 36 nm or
shorter. Such markers stand where the router left violations, and that flow caps detailed routing
after iteration 2 (6,828 left in trial 15). This trial rebuilt the partition from synthesis at 8
threads with the scripts of commit e49ebae and let detailed routing run to iteration 10.

The flow repeats trial 15 up to global routing, with the same worst slack there::

    [INFO FLW-0009] Clock core_clk slack -27.286

Detailed routing
----------------

The router clears the SRAM pin columns from iteration 3 on, in a few minutes an iteration. The
stage took 81 minutes, with a peak of 25.6 GB::

    [INFO DRT-0199]   Number of violations = 29208.
    [INFO DRT-0199]   Number of violations = 8069.
    [INFO DRT-0199]   Number of violations = 6828.
    [INFO DRT-0199]   Number of violations = 625.
    [INFO DRT-0199]   Number of violations = 164.
    [INFO DRT-0199]   Number of violations = 137.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 9.

The nine left are three shorts and two spacing markers on M3, one spacing marker and three
end-of-line keep-outs on M2. Seven lie on ``g_proc[0]``'s read data beside its SRAM pair (22.5 to
23.3 um, 98.3 to 100.6 um), and two on supply straps at (120.42, 105.03) and (201.23, 84.78) um.

A global route at a layer adjustment of 0.18 instead of 0.10 overflowed 24 times (21 on M5) and
was not routed further.

Layout checks
-------------

``signoff run signoff/context_store.toml --only drc,routing,lvs`` and a second ``--only drc`` run
with ``--seed 2``, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Check
     - Trial 15
     - Trial 18
   * - Router violations, sign-off reading
     - 6,348, 1,061 shorts
     - 9, 3 shorts
   * - Flow deck, windows read
     - 7 rules, 198 markers
     - none beyond the stock rules, in both draws of 77 windows
   * - Metal spacing deck, whole die
     - not run
     - M2.S.1 1, M3.S.1 4 markers, at the router's spacing violations
   * - LVS
     - 432 shorts
     - 3 shorts, the router's

The metal spacing deck (``signoff/decks/metal_spacing.drc``) marks every M1 to M3 gap under 18 nm
over the whole GDS, and took 1 minute 42 seconds. It finds no marker on M1 in this layout, and
every marker it finds is one of the router's.

Not run: timing, power and the other sign-off checks, since routing trial 19 routes the same
database to the router's end.
