Clock budget
============

This is the hand-off of the ``clk`` tree between the partitions and the top: what each
partition's tree must give, what the top's trunk assumes of it, and what each level met
on its routed, extracted layout. ``fabric_clk`` clocks only the top region and has no
budget across levels. The limits are the specification's, as the Eufaula-RAC plan lists
them (section "Targets"); the budgets are the plan's (section "Clocks").

Budgets and limits
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget or limit
     - Judged on
   * - ``rac_channel`` insertion, flops and SRAM clock pins
     - 280 ps at SS, each mean within 20 ps (first 300 ps)
     - the channel alone, extracted
   * - ``rac_sched`` insertion, flops and SRAM clock pins
     - 240 ps at SS, each mean within 20 ps
     - the scheduler alone, extracted
   * - Skew inside a partition
     - 60 ps
     - each partition alone, SS and FF
   * - Latest flop from the ``clk`` pin
     - 640 ps
     - the top on the partitions' views, and flat
   * - Skew across the hierarchy
     - 120 ps
     - the top on the partitions' views, and flat
   * - Port register against its station
     - 40 ps, aimed at
     - flat, each port pair

The channel's budget was 300 ps while the trunk was planned at about 200 ps. The routed
trunk takes about 285 ps at SS to a channel pin, so the channel's budget is now 280 ps,
which keeps the latest flop inside 640 ps with room for the 20 ps tolerance.

What the top assumes of a partition
------------------------------------

The top reads each partition as its timing view, one view per corner, each written in a
session of its own from constraints without driving cells. A partition's flops are taken
to be clocked at its pin's arrival plus the mean of the view's shortest and longest clock
tree paths. The trunk is balanced to those means, so a partition that is routed again
must keep its mean within the 20 ps tolerance, or the top's delay cells must be set again
(``make route-rac_top`` does that when a view changes). The SRAMs hang on the register
tree, not on a macro tree of their own, so their mean follows the flops'.

Trunk
-----

The ``clk`` pin at the north centre of the die drives a wire straight down over
``u_sched`` on M7 to the root buffer in the corridor. From the root, BUFx16f buffers at
most 130 um apart run west and east to a node between each pair of channels and on to
the channels' clock pins. The scheduler's pin is close to the root, so its branch runs
out and back to take about the same mix of cell and wire delay as a channel branch. The
top's flops hang on one tap for each partition span, each with a tree of its own under
it. BUFx2 delay cells stand between the last trunk or tap buffer of a target and its
input net. They are set in rounds on estimated wires after the tree, again on the global
routes, and once more on the extracted wires after detailed routing, where the changed
clock nets are routed again before the last timing repair.

Measured figures
----------------

All figures are the flow's own, from ``make route route-rac_top`` on extracted wires after
each level's ``5_eco`` stage (``build/LEVEL/5_eco.log``, lines starting ``after clock``),
the partitions at commit b0a1172 and the top at commit abedc2b.
The SRAM clock pins are estimates, because the kit's SRAM models have one typical view
for every corner. Times are in ps: first / mean / last.

Partitions alone:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Flops
     - SRAM clock pins
     - Skew
     - Budget
   * - ``rac_channel``, SS
     - 268.0 / 275.9 / 287.4 (11,237 pins)
     - 280.3 / 283.7 / 288.3 (10 pins)
     - 20.3
     - 280 +/- 20: met (-4.1 and +3.7)
   * - ``rac_channel``, FF
     - 143.5 / 150.0 / 158.8
     - 148.9 / 151.4 / 156.4
     - 15.3
     -
   * - ``rac_sched``, SS
     - 231.2 / 239.9 / 253.7 (8,520 pins)
     - 231.7 / 236.6 / 241.4 (2 pins)
     - 22.4
     - 240 +/- 20: met (-0.1 and -3.4)
   * - ``rac_sched``, FF
     - 121.8 / 129.6 / 144.4
     - 124.7 / 127.3 / 129.9
     - 22.6
     -

The top on the partitions' views. A partition's row gives its pin (early to late) and
its flops through the view:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pin at SS
     - Flops at SS
     - Pin at FF
     - Flops at FF
   * - ``u_channel0``
     - 288.2 to 329.2
     - 529.3 / 566.6 / 604.0
     - 176.1 to 201.8
     - 312.1 / 336.6 / 361.0
   * - ``u_channel1``
     - 293.4 to 334.3
     - 534.4 / 571.8 / 609.2
     - 180.3 to 205.9
     - 316.3 / 340.7 / 365.1
   * - ``u_sched``
     - 320.2 to 364.0
     - 531.0 / 571.6 / 612.1
     - 199.2 to 226.8
     - 314.4 / 343.2 / 371.9
   * - ``u_channel2``
     - 280.9 to 318.6
     - 521.9 / 557.6 / 593.3
     - 170.7 to 194.3
     - 306.6 / 330.0 / 353.4
   * - ``u_channel3``
     - 296.9 to 339.4
     - 537.1 / 575.3 / 613.4
     - 173.6 to 198.4
     - 309.1 / 333.1 / 357.1
   * - Top flops by ``u_channel0``
     -
     - 565.4 / 565.5 / 565.5
     -
     - 328.2 / 328.6 / 328.8
   * - Top flops by ``u_channel1``
     -
     - 552.9 / 558.2 / 562.0
     -
     - 312.2 / 316.4 / 320.0
   * - Top flops by ``u_sched``
     -
     - 551.6 / 560.8 / 570.1
     -
     - 307.0 / 316.4 / 327.6
   * - Top flops by ``u_channel2``
     -
     - 559.2 / 562.8 / 568.1
     -
     - 305.4 / 310.3 / 316.2

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Latest flop
     - 613.4 ps (``u_channel3``)
     - 371.9 ps
     - 640 ps: met
   * - Skew across the hierarchy
     - 91.5 ps
     - 66.5 ps
     - 120 ps: met
   * - Spread of the group means
     - 17.7 ps
     - 32.9 ps
     -
   * - Delay cells
     - 17
     -
     -

The group means lie within 17.7 ps at SS, less than one delay cell (about 29 ps with its
wire on the routed top), which is as close as whole cells can set them. The balance is
set at SS; at FF the trunk's share of each branch is smaller, and the means spread to
32.9 ps.

The project's flat clock report (``make own-checks``, clock items) judges the same limits
on the flat design with every copy's parasitics, and the port pairs against the 40 ps
aim. Its figures and any item that it misses are in the sign-off record of the levels
(run record "Whole sign-off of every level").
