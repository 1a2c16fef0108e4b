Top clock tree and routing
=========================

These runs took ``rac_top`` from placement through clock tree, global and detailed
routing, fill and GDS, on the routed partitions' LEF abstracts, GDS and timing views. The
top reads the SS view of each partition at the slow corner and the FF view at the fast
one. The routed abstracts have the same pins as the placed ones (none of the 708 pins of
the channel or the 2,698 of the scheduler moved), and the floorplan was run again on them.
All stages after placement run with ``make route-rac_top``. Detailed routing of the top
takes about two minutes on 8 threads.

The top was built twice. The first build used the partitions' first routed views. The
partitions were routed again while it was signed off, and the second build, which is the
one in ``build/rac_top``, uses their new views. Its channel clock is about 8 ps longer
and its ports time differently. The partitions' views changed once more while the second
build was routed, and its detailed routing stage read the scheduler's newest view.

Global route
------------

The trial global route of the first placement overflowed in the 2.2 um strip between the
partitions' north edges and the die edge, worst north of ``u_channel1``. The nets there
were the 320-bit return bus of ``u_channel0``. The placer had put its stations high in
the plain channel beside the scheduler, next to the channel's return pins in height, and
the router then ran the bus east from ``u_channel0`` through that strip, which is the
only way over a partition below M8. The floorplan now puts routing obstructions on M2,
M4 and M6 over the strip above every partition, so an east-west top wire can only use
the corridor or a plain channel. Client wires cross the strip north to south on M5 and
are not affected.

With the strip closed, 21 tracks still overflowed, all on the ``clk`` wire over the
scheduler, where M7 had no capacity at all. The grid joined the partitions' M6 straps to
the M8 straps above them with vias along their whole length, because the two run side by
side, and each of these via rows left an M7 bar across the partition. The grid now has
M7 straps (0.544 um, 10.8 um pitch) and joins M6 to M8 only where the straps cross, so
M7 stays open north to south.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflowing tracks
     - Worst spot
   * - First placement, placed abstracts
     - 957
     - 145% at (371, 144) um, north of ``u_channel1``
   * - Strip closed to east-west wires
     - 21
     - ``clk`` over ``u_sched``, no M7 capacity
   * - M7 straps between M6 and M8 (kept)
     - 0
     - corridor under ``u_channel1``

After the clock tree and repair the top routes globally with no overflow, and 2.5% of
the die is above the fill that detailed routing can reach, none of it over 117%.
Detailed routing ends with no violations (642,662 um of wire and 416,442 vias in the
second build).

Clock tree
----------

The ``clk`` pin at the north centre drives a wire straight down over ``u_sched`` on M7 to
the root buffer in the corridor, about 3 um below the partitions' south edge. From the
root the trunk runs west and east to a node midway between each pair of channels, and from
each node to the clock pins of its two channels, with a BUFx16f every 130 um at most.
The scheduler's pin is only 11 um from the root, so its branch first runs 160 um away and
back, which gives it the same mix of cell and wire delay as a channel's branch and keeps
the two in step at both corners. Clock nets route on M5 to M7.

The top's flops are split by the partition whose span holds them, and each group gets a
run of its own to a tap at its centre, from a spine buffer beside the root. The tree
builder grows a tree under each tap. A partition's flops are taken to be clocked at its
pin's arrival plus the mean of the shortest and longest clock tree path in its timing
view (278 ps in a channel and 245 ps in the scheduler at SS in the second build). BUFx2
delay cells in front of partition pins and taps then bring every group's mean arrival to
a common time, once after the tree and again on the global routes. The second build has
14 of them.

Arrivals in the second build after detailed routing and extraction, in ps. A
partition's row gives its pin and the range that its view adds. The partitions' own
figures come from their views, not from flat timing.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pin at SS
     - Flops at SS (first / mean / last)
     - Pin at FF
     - Flops at FF (first / mean / last)
   * - ``u_channel0``
     - 299.2 to 341.3
     - 556.5 / 600.0 / 643.4
     - 184.5 to 211.3
     - 327.3 / 353.4 / 379.5
   * - ``u_channel1``
     - 303.0 to 344.9
     - 560.4 / 603.8 / 647.1
     - 187.5 to 214.0
     - 330.3 / 356.3 / 382.3
   * - ``u_sched``
     - 330.0 to 375.0
     - 555.8 / 596.7 / 637.6
     - 205.4 to 233.9
     - 331.0 / 357.8 / 384.5
   * - ``u_channel2``
     - 290.1 to 329.4
     - 547.5 / 589.6 / 631.7
     - 177.1 to 201.5
     - 320.0 / 344.9 / 369.8
   * - ``u_channel3``
     - 279.9 to 317.9
     - 537.0 / 578.5 / 619.9
     - 168.1 to 191.5
     - 310.8 / 335.2 / 359.6
   * - Top flops west of ``u_channel1`` (3)
     -
     - 605.4 / 607.4 / 608.4
     -
     - 348.9 / 349.8 / 350.3
   * - Top flops by ``u_channel1`` (1,248)
     -
     - 610.2 / 612.8 / 617.9
     -
     - 329.0 / 332.4 / 337.6
   * - Top flops by ``u_sched`` (1,959)
     -
     - 595.7 / 600.5 / 608.0
     -
     - 332.7 / 337.6 / 343.4
   * - Top flops by ``u_channel2`` (581, none further east)
     -
     - 589.8 / 596.7 / 600.9
     -
     - 328.5 / 335.1 / 339.4

.. list-table::
   :header-rows: 1

   * - Build
     - Latest flop at SS
     - Skew at SS
     - Latest flop at FF
     - Skew at FF
   * - First
     - 633.7 ps
     - 106.4 ps
     - 380.4 ps
     - 73.7 ps
   * - Second
     - 647.1 ps
     - 110.1 ps
     - 384.5 ps
     - 73.6 ps

The second build misses the 640 ps limit by 7.1 ps at SS, through ``u_channel1``, whose
own tree grew by 8 ps. The skew across the hierarchy stays within 120 ps. The groups'
means lie within 34.4 ps of each other at SS and 25.4 ps at FF. They drift apart
because the top's groups carry more cell delay than the partitions' wire-heavy trees and
change more from corner to corner. The sign-off run measured the top's own registers at
a mean of 577.7 ps at SS, with 33.3 ps of skew among them and 20.0 ps among those on port
paths.

Bumps
-----

The plan's six bump pairs are far too few for the top's 2.0% share of the drop. The
first placement put about 470 mW on the 0.13 mm2 strip (3.6 W/mm2, at SS with an
activity of 0.2 everywhere, which is high). On ASAP7 an M9 mesh fed from 16 um pads with
each rail's bumps 50 um apart has been seen to drop 1.3% at 1.6 W/mm2. The drop grows
with the power density and the square of the bump spacing, so 2.0% at 3.6 W/mm2 needs
each rail's bumps no more than 50 x sqrt((2.0 / 1.3) x (1.6 / 3.6)) = 41 um apart.

The bumps stand in a checkerboard of 30 columns and 5 rows over the whole die, at
x = 29.403 (i + 0.5) um and y = 29.484 (j + 0.5) um, with ``VDD`` where i + j is even.
Each rail then has 75 bumps, 41.6 um apart on the diagonal. Each 16 um pad is a pin on
every M9 strap of its net beneath it (one or two), cut to the strap's length. The grid
stage writes the sites to ``build/rac_top/bumps.txt`` and the sign-off's power sources,
three points on each of those straps, to ``build/rac_top/bumps.toml``.

Results
-------

The sign-off run (``--only slack,clocks,electrical``) read the first build's layout with
the partitions' new views. Clocks passed all 16 items. Slack and electrical failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, ``func`` at SS
     - -90.0 ps, 20 endpoints, all ``scan_in`` to a far partition
   * - Hold, ``func`` and ``shift``
     - -22.5 ps at SS, -36.5 ps at TT, -43.4 ps at FF (1,300 endpoints), all client inputs
   * - Slew
     - 93 pins over at SS, worst on the scan enable (0.699 ns against 0.32 ns)
   * - Port buffers
     - 1,320 ports, the 1,316 client ports, ``ahb_hsize[0]``, ``ahb_hsize[2]`` and two that the
       report does not name

Every setup miss is a ``scan_in`` input that reaches a far partition's first scan flop
in the functional mode, where the constraints give it 100 ps of outside delay and one
cycle to cross up to 800 um of corridor::

    Startpoint: scan_in[26] (input port clocked by clk)
    Endpoint: u_channel3 (rising edge-triggered flip-flop clocked by clk)

Every hold miss is a client input at its channel's pin. These nets run straight from the
die edge to the channel pin across the strip where no cell can stand, so the flow holds
them as they are, with no port or hold buffer. They miss because the port budget counts
from the top's own registers, whose clock comes earlier than the channel's port
registers once the top's cell delays speed up at FF. The fix belongs in the channel, as
about 50 ps more hold margin on its client inputs. For the same reason the port buffer
rule cannot be met on the client ports without rows above the partitions.

The second build keeps its eight port buffers out of timing repair, which had removed
three of them in the first, and lets the scan enable wires take repeaters. It has no
slew violations in the flow's own check. It was not signed off. Its timing after extraction with the kit's
rules is worse than the first build's, because the stations sit where the placer left
them and the new views leave less time on the far paths:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
     - Hold buffers
   * - First
     - -81.8 ps
     - -744.5 ps
     - -35.8 ps
     - 3,898, 6.6% of cell area
   * - Second
     - -290.4 ps
     - -8,365.3 ps
     - -23.7 ps
     - 4,700, 8.3% of cell area

Apart from ``scan_in``, the second build misses setup on the far channels' return
stations (-136.5 ps into ``u_sched``, -133.4 ps out of ``u_channel0``) and on the last
configuration station of ``u_channel3`` (-178.9 ps). Three ways of placing the stations
were tried and dropped. Placement regions in the corridor, kept through the scan swap in
a trial copy of it, left the top 1,177 ps short at placement. Moving only the last
stations to their partition pins lengthened the hop from the first stations, and moving
all 1,625 station flops to even shares of their chains overflowed the corridor beside
the scheduler (up to 280%).

Not checked
-----------

- The static drop at the bumps, DRC and LVS. The sign-off run covered slack, clocks and
  electrical only.
- The second build at sign-off.
- The merged GDS against the layout. The partitions' GDS reach about 2.9 um past their
  outlines on both sides, and the top's own cells 0.6 um past the die's west edge.
- Skew between the partitions' port registers and the stations beside them. The table
  gives each partition's range from its view, and only flat timing shows single flops.
- The 40 ps aim at the port registers, for the same reason.
