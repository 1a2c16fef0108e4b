Top clock balance and the client window
=======================================

These runs closed the top's clock against its 640 ps limit and found a hold and setup
window for the client inputs that the top and the channels can both meet. They were made
in an experimental build folder, from the working tree that became the commits named
below; every figure is the flow's own, on extracted wires (``5_eco.log`` of each level).

Balancing by delay cells
------------------------

The first routed top (run record "Top clock tree and routing") clocked its latest flop at
647.1 ps at SS. Its delay cells were added in front of the trunk buffer nearest each
partition pin, which other branches shared, so a cell added for one channel moved its
neighbour too, and the rounds did not settle. The balancing now puts each delay cell
between the last trunk or tap buffer of a target and the net that feeds it, one cell per
round, towards the latest partition mean; a target that would reverse its last step is
left where it is. A new stage after detailed routing, ``5_eco``, sets the cells once more
from extracted arrivals (the global routes had left the branches up to 40 ps from what the
routed wires give), routes the changed clock nets, and repairs setup and hold on the new
clock.

The trunk buffer spacing of 130 um stayed: 65 um gave a latest flop of 711 ps and 200 um
677 ps, both with the earlier channel tree.

Client inputs
-------------

The client inputs run from the top's pins straight to the channel pins, with no cell
between them, so the channel closes their hold with its own hold cells. At the top the
launch is the top's mean clock arrival, which the late derate puts about 40 ps later,
while the capture is the channel's flops behind about 280 ps of trunk at SS, which the
early derate puts earlier. The channel alone sees neither. The hold cells (HB1 to HB4) are
about three times slower at SS than at FF, so each ps of hold margin bought at FF costs
about three of setup at SS.

.. list-table::
   :header-rows: 1

   * - Build
     - Channel client inputs (min / max)
     - Top setup at SS
     - Top hold at FF
     - Latest flop (SS)
     - Top hold cells
   * - Earlier outline, first balance by single cells
     - -50 / 290 ps
     - -18.5 ps (client inputs)
     - +12.6 ps
     - 604.5 ps
     - n/a
   * - Derived outline, channel tree in clusters of 20 (seven levels)
     - -50 / 290 ps
     - -21.8 ps (client inputs)
     - +6.9 ps
     - 665 ps (miss)
     - n/a
   * - Channel tree in clusters of 40 (five levels)
     - -40 / 290 ps
     - -27.95 ps (client inputs of ``u_channel3``)
     - +10.6 ps
     - 599.8 ps
     - 8.32%
   * - Client window -30 / 300 ps
     - -30 / 300 ps
     - +15.7 ps
     - +1.75 ps
     - 616.1 ps
     - 6.63%
   * - Same, with the partitions' ECO stage
     - -30 / 300 ps
     - +0.02 ps
     - +9.25 ps
     - 621.2 ps
     - 9.02%

In the third build the channels' client inputs missed setup by 15 to 28 ps at the top
while the channel alone had 7.9 ps, and the top's hold on them had 22 to 34 ps to spare.
``u_channel3``, whose mean arrival came 12 ps before the others, was the worst. Taking 10 ps
off the hold margin (-30 ps) and asking the channel for 10 ps more setup (300 ps) moved
both into range.

In the fourth build the channel alone missed hold by 1.05 ps at FF, on a scan input that
the functional constraints leave free, after detailed routing; its last repair had run on
the global routes. The partitions now have the same ``5_eco`` stage as the top, which
repairs on extracted wires before fill (channel +15.2 ps setup at SS, +10.2 ps hold at
FF; scheduler +3.0 ps and +9.4 ps). Their new views gave the top 0.02 ps of setup and
9.25 ps of hold. The top's hold cells rose to 9.0% of its cell area, against 7%, on the
station-to-station paths of the top; that item stays open.

Balance step
------------

The first whole sign-off of the top found three client inputs of ``u_channel2`` short of
hold at FF by up to 0.73 ps, where the flow had read +7.7 ps. The last balancing step had
taken ``u_channel2``, 12 ps early, and ``u_channel3``, 12 ps late, as more than half a
delay cell off the common time and moved each by one cell. A BUFx2 with its wire takes
about 29 ps at SS on the routed top, not the 23 ps that the step assumed, so both ended
17 ps past the common time on the other side, and ``u_channel2`` late enough to eat the
hold margin of its client inputs. With a step of 29 ps neither moves.

.. list-table::
   :header-rows: 1

   * - Balance step
     - Latest flop (SS)
     - Means within (SS)
     - Setup at SS
     - Hold at FF
   * - 23 ps (commit b0a1172)
     - 612.8 ps
     - 34.6 ps
     - +4.0 ps
     - +7.7 ps (sign-off: -0.73 ps)
   * - 29 ps (commit 4c5bb1f)
     - 606.8 ps
     - 23.7 ps
     - +5.0 ps
     - +12.9 ps
