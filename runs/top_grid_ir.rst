Power grid of the top over the partitions
=========================================

The top's whole sign-off at commit abedc2b failed ``ir`` with a static drop of 2.96% on VDD
and 3.33% on VSS against the top's share of 2%, and with the channel's own 0.32% and 0.25%
the sum missed the specification's 2.5% on each rail. The same run's ``drc`` found one
V7.M7.EN.1 marker at the grid's north-east corner::

   OPEN  ir           0 of 2 items passed, 1240 s
           fail drop/VDD: 2.9564 % (at most 2), 20.7 mV at u_channel0 (114.81, 90.723)
           fail drop/VSS: 3.3349 % (at most 2), 23.3 mV at u_channel3 (794.526, 90.339)
   OPEN  drc          3 of 5 items passed, 2840 s
           fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (885.65, 146.47) in rac_top

The worst nodes lie at the middle of the channels, where the top meets each channel's 40
M6 pin straps of a net. Each channel draws about 114 mA. The old grid joined those straps
only where its M7 pairs crossed them, every 10.8 um, so a pin strap's middle lay up to
5.4 um of 0.288 um M6 from the nearest M7 of its net. Above M7 the current went sideways
on 1.6 um M8 straps, 10.8 um apart for each net (15% of the layer), to 1.6 um M9 straps
that met each bump pad once or twice. The grid was rebuilt on all three levels.

Grid
----

``flow/grid_top.tcl`` now takes every position from the core, the partitions' pin straps
and the bump sites; ``flow/config/rac_top.tcl`` gives only pitches, widths and spacings.

.. list-table:: Grid before and after
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M1, M2
     - Rails on every row; above the partitions the floorplan's M2 obstructions cut them
     - Rails on every row, the band's too (the obstructions are lifted while the grid is
       built and put back)
   * - M5
     - 0.12 um pairs, 5.4 um pitch
     - The same, whole straps only, and a pair in the 0.49 um of rows east of
       ``u_channel3``
   * - M6
     - 0.288 um pairs, 5.4 um pitch, phase from a partition's ground strap
     - The same pitch, with one pair in the middle of the band of rows above the partitions
   * - M7 outside the partitions
     - 0.544 um pairs, 10.8 um pitch, over the whole core; at the east edge pdngen added
       32 nm straps for the end caps east of ``u_channel3`` (x = 885.584 and 885.648 um),
       whose V7 have no enclosure
     - 0.544 um pairs, 10.8 um pitch, whole straps only, in the corridor, the top region,
       the gaps and the band; a 0.16 um pair in the rows east of ``u_channel3``
   * - M7 over the partitions
     - The same straps as elsewhere
     - 0.544 um pairs 0.072 um apart at 5.4 um pitch over the span of the pin straps, one
       pair astride each partition's centre line, V6 at every crossing with a pin strap of
       the same net (40 a strap); over the scheduler no pair within 2 um of the clock
       pin's wire (the gap runs from 439.1 to 448.8 um, the wire at 443.4 um)
   * - M8
     - 1.6 um, 10.8 um pitch for each net
     - 1.3 um, 5.4 um pitch for each net, right over the pin straps (power over every other
       power strap, ground over the ground strap 2.316 um above), and a pair of 0.32 um in
       the band
   * - M9
     - 1.6 um, 10.8 um pitch for each net
     - 1.9 um, 5.913 um pitch for each net (a fifth of the bump columns' pitch), a quarter
       pitch off each bump column
   * - Bumps
     - 30 x 5 checkerboard, 16 um pads, one or two straps a pad (330 points a net)
     - The same sites, three straps under every pad (675 points a net)

The M8 width is the most that keeps 1 um between straps (M8.S.8) when each strap lies over
a pin strap: power and ground straps of the partitions lie 2.316 and 3.084 um apart. The
M9 straps are 1.056 um apart. The 0.49 um of rows between ``u_channel3``'s halo and the
core's east edge hold only end caps; pdngen joined them with 32 nm M7 straps, and a
narrower pair on M5 and M7 now does it with vias that keep their enclosure.

Drop
----

The sign-off's ``ir`` check needs a routed top. It was run on the routed top of commit
abedc2b with the old grid taken off and the new one built in its place (the signal wires
stay as routed; the check reads the supply nets only), and then in the whole sign-off of
the rebuilt top (run record "Whole sign-off and release").

.. list-table:: Static drop, sign-off ``ir`` check (%, mV)
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - Old grid, routed top of abedc2b (whole sign-off)
     - 2.96, 20.7 at ``u_channel0``
     - 3.33, 23.3 at ``u_channel3``
   * - New grid on the same routed top (``--only ir``)
     - 1.03, 7.23 at ``u_channel3``
     - 1.14, 8.01 at ``u_channel0``

Per partition (mV, VDD / VSS):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``u_channel0``
     - ``u_channel1``
     - ``u_sched``
     - ``u_channel2``
     - ``u_channel3``
   * - Old grid
     - 20.7 / 18.3
     - 14.8 / 12.4
     - 7.2 / 5.8
     - 20.3 / 21.4
     - 19.7 / 23.3
   * - New grid
     - 7.2 / 8.0
     - 4.5 / 5.4
     - 1.8 / 2.2
     - 5.1 / 5.1
     - 7.2 / 7.7

With the channel's 0.32% and 0.25% the new grid's sum is 1.35% on VDD and 1.39% on VSS,
against 2.5%. The run on the grafted top stated the partitions' power
(``power.macro_mw``: 80.0036 and 29.4129 mW, the figures of their own runs), because the
partitions' GDS had been written again after their reports.

Routability
-----------

The new grid takes 8% of the M7 tracks, all over the partitions, and keeps the 2 um gap
around the clock pin's wire over the scheduler. On the final floorplan (port band with its
walls and fence, run record "Top closure: port band, reset release and the clock by
branch") the top's global route ends with no overflow, and detailed routing with no
violation.

Not run
-------

- A split of the drop by layer with a method of our own. The reports give the drop at the
  worst node of each partition, not along the path, and the changes above follow from the
  geometry of the old grid.
- Electromigration: the kit has no current limits.
