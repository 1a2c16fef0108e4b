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

All figures are the flow's own, from ``make route route-rac_top`` at commit b0a1172, on extracted wires after
each level's ``5_eco`` stage (``build/LEVEL/5_eco.log``, lines starting ``after clock``).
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
     - 275.6 to 314.9
     - 516.6 / 553.1 / 589.6
     - 166.9 to 191.3
     - 302.8 / 326.6 / 350.5
   * - ``u_channel1``
     - 278.6 to 317.5
     - 519.5 / 555.9 / 592.3
     - 169.1 to 193.3
     - 305.0 / 328.7 / 352.4
   * - ``u_sched``
     - 307.1 to 349.0
     - 517.8 / 557.4 / 596.9
     - 187.7 to 214.2
     - 302.9 / 331.0 / 359.1
   * - ``u_channel2``
     - 295.8 to 338.5
     - 536.3 / 574.5 / 612.8
     - 174.7 to 199.6
     - 310.4 / 334.5 / 358.5
   * - ``u_channel3``
     - 264.5 to 300.5
     - 505.1 / 539.9 / 574.8
     - 158.0 to 180.2
     - 293.6 / 316.3 / 339.1
   * - Top flops by ``u_channel0``
     -
     - 551.6 / 552.1 / 553.0
     -
     - 318.3 / 318.6 / 319.0
   * - Top flops by ``u_channel1``
     -
     - 547.6 / 552.6 / 555.1
     -
     - 306.7 / 310.8 / 313.9
   * - Top flops by ``u_sched``
     -
     - 547.7 / 556.1 / 565.1
     -
     - 303.0 / 312.1 / 323.1
   * - Top flops by ``u_channel2``
     -
     - 559.9 / 564.5 / 570.6
     -
     - 303.6 / 309.9 / 316.9

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Latest flop
     - 612.8 ps (``u_channel2``)
     - 359.1 ps
     - 640 ps: met
   * - Skew across the hierarchy
     - 107.7 ps
     - 65.5 ps
     - 120 ps: met
   * - Spread of the group means
     - 34.6 ps
     - 24.5 ps
     -
   * - Delay cells
     - 17
     -
     -

The means are 34.6 ps apart at SS because the last balancing step, on extracted wires,
takes whole delay cells of about 23 ps, and ``u_channel2`` and ``u_channel3`` lie about
17 ps on either side of the common time. The spread at global route was 23.4 ps.

The project's flat clock report (``make own-checks``, clock items) judges the same limits
on the flat design with every copy's parasitics, and the port pairs against the 40 ps
aim. Its figures and any item that it misses are in the sign-off record of the levels
(run record "Whole sign-off of every level").
