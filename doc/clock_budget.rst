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
     - 280 ps at SS, each mean at most 20 ps below and 15 ps above (first 300 ps)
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
which keeps the latest flop inside 640 ps. The latest clock pin of release 1.0, an SRAM at
624.0 ps, sat in a channel whose SRAM mean was 282.1 ps. A channel at 300 ps would put that
pin at about 642 ps, so the channel's mean may pass its budget by 15 ps at most (about
637 ps at that edge), while it may fall 20 ps below it. The scheduler keeps 20 ps each way,
because its SRAMs are about 30 ps earlier from the pin.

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
``u_sched`` on M7 to the root buffer in the corridor. The trunk runs 10.8 um above the
corridor's south edge, where M6 is nearly free, and not just below the partitions' pins,
where the channel buses fill M6 and the west trunk was pushed onto M4 and came 22 ps late
(run record "Release 1.1"). From the root, BUFx16f buffers at most 130 um apart run west
and east to a node between each pair of channels and on to a buffer under each channel's
clock pin, which drives a run of about 23 um up on M7 to the pin. Trunk and runs use wide
wires (0.16 um on M6 and M7). The scheduler's pin is close to the root, so its branch runs
out and back to take about the same mix of cell and wire delay as a channel branch. The
top's flops form twelve groups, each branching off the trunk where its partition's pin
buffer does, with a tap and a tree of its own; the run record "Hold closure of the top"
describes them and their offsets. BUFx2 delay cells stand between the last trunk or tap
buffer of a target and its input net: a full cell in RVT (about 29 ps at SS with its
wire), and as the last of a chain a fine cell in LVT (17 ps) or SLVT (10 ps) where a full
one would overshoot. They are set in three rounds on the extracted wires after detailed
routing, with the changed clock nets routed again between the rounds and before the only
hold repair.

What the chip must deliver at ``clk``
-------------------------------------

The block's figures assume a clock at the ``clk`` pin with a slew of about 50 ps at SS
and 25 ps at FF (the timing views' driving cell, a ``BUFx4`` in LVT), and no more than
the 20 ps of setup and 8 ps of hold uncertainty that its constraints carry. The chip's
spine should join the pin from the north, on M7 or above, at the middle of the north
edge (x = 443.4 um). The pin's own wire is about 138 um of M7 down to the root buffer, so
the spine sees about 16 fF. Every figure below counts from the pin, so the chip adds its
own latency to the pin on top.

Release 1.2
-----------

The release run of release 1.2 (run record "Release 1.2") gives these figures. The flow now
extracts routed wires as the sign-off does, so the flow's ``after clock`` lines and the own
clock report on the sign-off's parasitics give the same partition figures. Times are in ps,
first / mean / last, and the SRAM clock pins are estimates.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Flops
     - SRAM clock pins
     - Skew
     - Budget
   * - ``rac_channel``, SS
     - 267.9 / 282.4 / 306.4 (11,237 pins)
     - 273.4 / 283.4 / 287.8 (10 pins)
     - 38.6
     - 280 -20/+15: met (+2.4)
   * - ``rac_channel``, FF
     - 143.8 / 153.9 / 171.7
     - 150.5 / 154.5 / 159.6
     - 27.9
     -
   * - ``rac_sched``, SS
     - 232.3 / 238.8 / 250.6 (8,520 pins)
     - 240.5 / 240.9 / 241.4 (2 pins)
     - 18.3
     - 240 +/- 20: met (-1.2)
   * - ``rac_sched``, FF
     - 123.6 / 129.5 / 138.6
     - 132.3 / 132.6 / 132.9
     - 14.9
     -

Across the hierarchy, the own flat report puts the latest flop at 610.9 ps at SS (363.7 ps
at FF), a ``u_channel0`` FIFO flop, with 49.0 ps of skew at SS and 45.2 ps at FF, and the
port registers within 35.2 ps of their stations at SS and 27.5 ps at FF. The flow, which
reads the partitions through their views, gives 597.9 ps for the latest flop.

The channel's skew of 38.6 ps against 20.3 ps in the tables below comes from the clock
tree of release 1.1 (scan chains by clock branch and the SRAM clock pins on the register
tree), and stays inside the 60 ps of a partition. The tables below are those of the
release builds of commits cb87848 and 9aacb2e.

Measured figures
----------------

Figures are the flow's own on extracted wires after each level's ``5_eco`` stage
(``build/LEVEL/5_eco.log``, lines starting ``after clock``), from the release build of
commit cb87848 (``make signoff`` on a clean clone). The release build of commit 9aacb2e
has the same partitions and the same top tree and delay cells; only its ECO repair
differs, and its group arrivals differ from the tables below by at most 1.9 ps at SS and
1.5 ps at FF. The summary of the top below and the flat report are from 9aacb2e. The SRAM clock pins are estimates,
because the kit's SRAM models have one typical view for every corner. Times are in ps:
first / mean / last.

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

The top on the partitions' views (pins early to late, flops through the views):

.. list-table::
   :header-rows: 1

   * - Partition
     - Pin at SS
     - Flops at SS
     - Pin at FF
     - Flops at FF
   * - ``u_channel0``
     - 298.8 to 340.9
     - 539.2 / 577.1 / 615.0
     - 159.7 to 181.9
     - 295.3 / 318.0 / 340.7
   * - ``u_channel1``
     - 298.8 to 341.1
     - 539.1 / 577.1 / 615.2
     - 159.4 to 181.9
     - 294.9 / 317.8 / 340.6
   * - ``u_sched``
     - 312.0 to 352.4
     - 522.8 / 561.6 / 600.4
     - 178.7 to 202.2
     - 293.9 / 320.6 / 347.3
   * - ``u_channel2``
     - 302.6 to 345.3
     - 543.3 / 581.5 / 619.8
     - 164.3 to 187.4
     - 300.1 / 323.3 / 346.4
   * - ``u_channel3``
     - 299.5 to 341.5
     - 540.0 / 577.9 / 615.8
     - 161.8 to 184.2
     - 297.5 / 320.3 / 343.2

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Latest flop
     - 619.8 ps (``u_channel2``)
     - 346.7 ps
     - 640 ps: met
   * - Skew across the hierarchy
     - 97.7 ps
     - 56.4 ps
     - 120 ps: met
   * - Spread of the group means
     - 50.5 ps
     - 32.8 ps
     -
   * - Delay cells
     - 44
     -
     -

The channels sit 16 to 21 ps after the common time of 560.5 ps: the balance leaves no
partition more than 4 ps before it, so that the client inputs, which count from the top's
mean arrival, keep their setup at SS, and each channel took one delay cell. The top's
groups sit 15 to 25 ps before the common time on purpose, and the line station on it.

The project's flat clock report (``make own-checks``, clock items) judges the same limits
on the flat design with every copy's parasitics as the sign-off extracted them, and the
port pairs against the 40 ps aim (release run of commit 9aacb2e):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Channel flops / SRAM clock pins, mean
     - 273.3 / 282.1 ps
     -
     - 280 +/- 20 ps: met
   * - Scheduler flops / SRAM clock pins, mean
     - 238.1 / 235.3 ps
     -
     - 240 +/- 20 ps: met
   * - Latest clock pin, flat
     - 624.0 ps (an SRAM of ``u_channel2``, estimate)
     - 369.9 ps
     - 640 ps: met
   * - Skew across the hierarchy, flat
     - 59.0 ps
     - 52.4 ps
     - 120 ps: met
   * - Skew in a channel / the scheduler
     - 22.7 / 23.6 ps
     - 16.0 / 23.5 ps
     - 60 ps: met
   * - Port registers against their stations
     - 54.4 ps (515 of 4,105 pins over)
     - 36.6 ps
     - 40 ps aimed at: missed at SS, by the offsets set on purpose

The latest clock pin is an SRAM clock pin, so it rests on the SRAM's typical-only model
and is an estimate, as are the SRAM means above.

Release 1.1 (``make signoff`` of commit df7fd16, run record "Release 1.1") keeps both
partitions' trees and moves the top's trunk into the corridor's free M6 lane, with fine
delay cells in the balance. The top on the partitions' views, in the flow after the ECO:

.. list-table::
   :header-rows: 1

   * - Partition
     - Pin at SS
     - Flops at SS
     - Pin at FF
     - Flops at FF
   * - ``u_channel0``
     - 267.3 to 304.1
     - 515.1 / 558.3 / 601.5
     - 151.3 to 172.8
     - 289.1 / 316.7 / 344.4
   * - ``u_channel1``
     - 268.4 to 305.5
     - 516.5 / 559.9 / 603.2
     - 152.3 to 174.1
     - 290.3 / 318.1 / 346.0
   * - ``u_sched``
     - 309.6 to 354.1
     - 520.2 / 560.8 / 601.4
     - 172.2 to 197.0
     - 289.1 / 313.6 / 338.0
   * - ``u_channel2``
     - 270.0 to 308.7
     - 517.4 / 561.6 / 605.8
     - 153.8 to 176.0
     - 291.4 / 319.4 / 347.5
   * - ``u_channel3``
     - 268.5 to 306.7
     - 516.0 / 559.9 / 603.8
     - 152.5 to 174.2
     - 290.1 / 317.9 / 345.7

The common time is 559.9 ps at SS, set by ``u_channel1``, and every partition lies
within 1.7 ps of it. The top has 51 delay cells. The project's flat clock report on the
sign-off's parasitics reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Channel flops / SRAM clock pins, mean
     - 283.1 / 284.5 ps
     -
     - 280 -20/+15 ps: met
   * - Scheduler flops / SRAM clock pins, mean
     - 238.8 / 243.2 ps
     -
     - 240 +/- 20 ps: met
   * - Latest clock pin, flat (late arrival)
     - 610.3 ps (a flop of ``u_channel2``)
     - 362.3 ps
     - 640 ps: met
   * - Skew across the hierarchy, flat
     - 62.5 ps
     - 52.3 ps
     - 120 ps: met
   * - Skew in a channel / the scheduler
     - 37.0 / 19.6 ps
     - 25.9 / 15.9 ps
     - 60 ps: met
   * - Port registers against their stations
     - 36.9 ps
     - 34.5 ps
     - 40 ps aimed at: met

The channel's last flop sits 23 ps above its mean (306.4 against 283.1 ps at SS), in the
gated FIFO rows, whose clock gates came out in three sizes and two flavours and whose
subtrees spread by about 20 ps each. The bound on the channel's mean therefore does not
by itself keep the latest flop inside 640 ps (Eufaula-RAC design review, row D2); the
30 ps that the trunk lane and the fine cells gained do, and the own clock report judges
the latest flop directly.
