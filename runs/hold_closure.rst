Hold closure of the top
=======================

This record describes the ``clk`` tree of the top as the release builds it, why it is
built so, and where the hold cells of every level stand. Figures are from the release
build of commit cb87848 (``make signoff`` on a clean clone): the flow's own on extracted
wires (``build/rac_top/5_eco.log``, lines starting ``after``), the hold cells by class from
``make hold-classes`` on the final DEF of each level, and the sign-off's slack as recorded
in the run record "Whole sign-off and release". The SRAM clock pins rest on the kit's
typical-only SRAM model, so their figures are estimates.

The release build of commit 9aacb2e has the same tree and the same delay cells: its ECO
repairs with other margins (run record "Flat timing at the frame_sync pin"), and its
group arrivals in the flow differ from the tables below by at most 1.9 ps at SS and
1.5 ps at FF (latest flop 619.8 / 346.7 ps, group means within 50.5 / 32.8 ps). Its hold
cells by class are in the section "Hold cells by class", and its sign-off and own-check
figures in the run record "Whole sign-off and release".

Release 1.2
-----------

In release 1.2 the flow extracts routed wires as the sign-off does, and the top's ECO
repairs only the endpoints under its hold margin, with no padding. Its hold cells fell to
407 (26.8 um2, 0.69% of the cell area), against 3,619 in release 1.1. The tree and its
groups are as described below. From ``make hold-classes`` on the release build of release
1.2 (run record "Release 1.2"):

.. list-table::
   :header-rows: 1

   * - Level, largest classes
     - Cells
     - um2
     - Share
   * - ``rac_top``: ``u_channel1`` into its return station
     - 71
     - 4.2
     - 0.11%
   * - ``rac_top``: scan hops inside the return data stations
     - 37
     - 2.5
     - 0.06%
   * - ``rac_top``: all
     - 408
     - 26.8
     - 0.69%
   * - ``rac_sched``: ports into ``u_request``
     - 2,292
     - 183.6
     - 3.33%
   * - ``rac_sched``: all
     - 2,562
     - 201.4
     - 3.66%
   * - ``rac_channel``: ports into ``u_ingress``
     - 664
     - 66.4
     - 0.91%
   * - ``rac_channel``: all
     - 1,059
     - 92.2
     - 1.26%

The class tool counts every delay cell, and finds one at the top that hold repair did not
name. The sections below keep the figures of the builds that they name.

The tree
--------

The ``clk`` pin sits at the middle of the north edge. Its wire runs south on M7 across
``u_sched`` to the root buffer in the corridor, 31.4 um above the die's south edge. From
the root, ``BUFx16f`` buffers at most 130 um apart run west and east along the corridor to
a node between each pair of channels, and from each node to the clock pins of its two
channels. The scheduler's branch goes out and back along the corridor until it is as long
as a channel's, so that it has the same mix of cell and wire delay. These trunk and branch
nets use wide wires (0.16 um on M6 and M7, 0.12 um on M5, 0.072 um apart); the clock pin's
own net keeps the default rule.

The top's flops on ``clk`` form twelve groups. The line station's flops are grouped
by the partition whose span along the strip holds them, the return stations by the channel
whose outputs they take, and every other flop by the partition whose span holds it (the
top region with ``u_channel0``). Each group branches off the trunk where its partition's
pin buffer does, through a ``BUFx12`` at the point of that net's span nearest the group,
so that a station and the partition beside it share the trunk from the root. A run of
``BUFx16f`` goes on to a tap at the group's centre, and the tree builder grows a tree under
each tap. Delay cells (``BUFx2``, 44 in the release) in front of the taps and of the
partitions' pin buffers stand for the rest of a partition's own tree.

The clock is balanced once, in the ECO stage after detailed routing, in three rounds of
delay cells on extracted wires. The common time is the latest partition's mean without
delay cells (560.5 ps at SS in the release, set by ``u_sched``). No partition is left more
than 4 ps before it, and the top's groups sit at these offsets from it:

.. list-table::
   :header-rows: 1

   * - Groups
     - Offset at SS
     - Reason
   * - Return stations
     - -25 ps
     - The hop from a channel's output registers into its return station held about
       30 ps of hold cells per bit at FF, while the hop on to the scheduler had 47 ps of
       hold and over 100 ps of setup to spare.
   * - Other top flops, line station apart
     - -15 ps
     - The client inputs count from the top's mean arrival, and with the port buffer they
       had 5 ps or less of setup at SS.
   * - Line station
     - 0
     - Its outputs keep their hold against the mean of every register in flat timing.

Hold is repaired once, in the same stage, on that clock. Cells that earlier stages added on
estimated clocks stayed when the balance moved and held up to 90 ps more than their paths
needed (run record "Top closure: port band, reset release and the clock by branch").

Arrivals
--------

Partition pins, early and late, and the flops behind them through the views (first / mean
/ last), in ps from the ``clk`` pin:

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

Top groups (mean at SS and FF, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - Top flops beside ``u_channel0``, ``u_channel1``, ``u_sched``, ``u_channel2``, ``u_channel3``
     - 554.0, 553.6, 558.8, 560.2, 552.6
     - 296.5, 297.4, 311.4, 299.6, 290.5
   * - Return stations of channels 0 to 3
     - 544.0, 538.3, 531.4, 537.8
     - 296.8, 295.9, 291.7, 297.0
   * - Line station beside ``u_channel1``, ``u_sched``, ``u_channel2``
     - 562.8, 565.8, 568.1
     - 301.5, 316.0, 306.5

The latest flop is at 619.8 ps at SS (``u_channel2``), and all means lie within 50.2 ps
at SS and 32.7 ps at FF. The channels sit 16 to 21 ps after the common time, because each
took one delay cell to keep its client inputs' setup; the line station's west part sits
16 ps before the partitions' mean at FF.

Hold cells by class
-------------------

The hold cells of each level by the path that holds them, from its start to its end
(``make hold-classes``; the share is of the level's cell area):

.. list-table::
   :header-rows: 1

   * - Level
     - All hold cells
     - Largest classes
   * - ``rac_channel``
     - 7,847 cells, 489.5 um2, 6.38%
     - FIFO to FIFO 300.2 um2 (3.92%); client ports to the ingress registers 83.1 um2
       (1.08%); FIFO and mapper both ways 36.4 um2
   * - ``rac_sched``
     - 5,540 cells, 373.0 um2, 6.60%
     - Ports to the request unit 195.9 um2 (3.47%); request unit to itself 104.6 um2
       (1.85%); crossbar to request unit 37.9 um2
   * - ``rac_top``
     - 2,933 cells, 173.7 um2, 4.44% (commit 9aacb2e; 2,953 cells, 4.45% at cb87848)
     - ``u_channel1`` to its return stations 25.2 um2 (0.64%); ``u_channel2`` to its return
       stations 6.8 um2; scan hops inside the return and line stations 10.7 um2

At the top the station-to-station hops and the near channels' return outputs, which took
most of the 10.95% at commit abedc2b, now take under 1%. In the partitions the hold cells
sit on the FIFO's and the request unit's own register-to-register paths and on the ports,
whose windows give the top's clock offsets a margin (the channel's client inputs take
hold from -30 ps).

Release 1.1 candidate
---------------------

On the layouts of commit f3601af (the same as those of 8f8fc1e, which the flow builds
alike), the partitions' hold repair no longer pads endpoints that meet the margin and the
scan chains follow the clock branches, while the top keeps its padding (run records "Scan
chains by clock branch" and "Hold repair without padding"). By class:

.. list-table::
   :header-rows: 1

   * - Level
     - All hold cells
     - Largest classes
   * - ``rac_channel``
     - 1,223 cells, 100.8 um2, 1.38%
     - Client ports to the ingress registers 67.3 um2 (0.92%); scan hops 10.6 um2 in all
   * - ``rac_sched``
     - 2,704 cells, 207.3 um2, 3.77%
     - Ports to the request unit 185.9 um2 (3.38%); scan hops 11.4 um2 in all
   * - ``rac_top``
     - 3,906 cells, 233.1 um2, 5.85%
     - ``u_channel1`` to its return stations 57.2 um2 (1.44%); ``u_channel2`` to its return
       stations 20.9 um2 (0.53%); scan hops 25.6 um2 in all

The channel's FIFO-to-FIFO class, 300.2 um2 in release 1.0, is gone: it was made of scan
hops across clock branches and of padding. The scheduler's ports into the request unit
are what is left of its aim of 3.3%; they come from the return stations' offset and the
ports' minimum delay of zero, and an earlier clock branch for the return data registers
was not tried (Eufaula-RAC design review, row D7). The top's count includes the delay
cells that repair placed as slew buffers, and its padding on the near channels' return
outputs grew with the new channel layouts, so it stands above the 4.44% of release 1.0.

In the release run of commit df7fd16 the partitions' hold cells are the same. The top has
3,619 cells, 216.4 um2 (5.50%), with ``u_channel1`` and ``u_channel2`` to their return
stations at 49.7 um2 (1.26%) and 42.2 um2 (1.07%) and scan hops at 26.4 um2. With the
trunk in its new lane and the fine delay cells, the east channels lost the 20 ps that a
full delay cell had put on them, so their hop into the return stations needs more hold
than in f3601af. Both near return stations are held to their place 25 ps before the common
time, while their paths have over 300 ps of setup at SS. An earlier place for them would
widen the gap to the scheduler's port registers, which already reach 36.9 ps against the
40 ps aim, so it was not tried.
