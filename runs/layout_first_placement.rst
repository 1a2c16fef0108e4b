First placement of every level
==============================

These runs took the first full netlists of ``rac_channel``, ``rac_sched`` and ``rac_top``
through floorplan, power grid, scan swap, scan stitching and placement, with the top built
on the LEF abstracts of the placed partitions. They fixed the outlines, the partition grid
pitch and the pin layout of the scheduler. Every level passes the floorplan and scan check
(``make layout-check``). Timing is from placement with estimated wires at SS, before any
clock tree or timing repair.

Outline
-------

We size each partition from the standard-cell area of its first placement, which holds the
scan flops, the scan enable tree and the buffers of design repair (tap cells excluded).
That placement was made at the plan's outlines of 175 x 117 um and 135 x 117 um, where the
channel came to 53.6% and the scheduler to 34.7%.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Cell area after synthesis
     - With scan flops
     - Placed
     - Macro area
   * - ``rac_channel``
     - 33,390
     - 5,618 um2
     - 6,574 um2
     - 6,864 um2
     - 7,022 um2 (ten 16.72 x 42 um)
   * - ``rac_sched``
     - 23,313
     - 4,144 um2
     - 4,777 um2
     - 5,035 um2
     - 702 um2 (two 8.36 x 42 um)
   * - ``rac_top``
     - 11,838
     - 1,775 um2
     - 2,076 um2
     - 2,262 um2
     -

The core of a partition is its cell area over the target utilization plus its macros, so
the channel needs 6,864 / 0.58 + 7,022 = 18,857 um2 and the scheduler 5,035 / 0.56 + 702 =
9,693 um2. Both partitions have the same core height h, and each has a core margin of
1.08 um on every side. The strip is the 25 um top region, four channels, the scheduler,
four plain channels of 12 um and a 2.16 um east margin, over a 36 um corridor and a 2.16 um
north margin. Setting its width to six times its height gives

    6 (36 + h + 4.32) = 25 + 4 (18,857 / h + 2.16) + (9,693 / h + 2.16) + 48 + 2.16

so h = 106.8 um, which we round up to 396 rows (106.92 um).

.. list-table::
   :header-rows: 1

   * - Block
     - Core
     - Outline
     - Placed utilization
   * - ``rac_channel``
     - 176.364 x 106.92 um
     - 178.524 x 109.08 um
     - 57.9%, then 59.5%
   * - ``rac_sched``
     - 90.666 x 106.92 um
     - 92.826 x 109.08 um
     - 55.9%, then 56.9%
   * - ``rac_top``
     - 879.93 x 145.26 um
     - 882.09 x 147.42 um (5.98:1)
     - 5.7% of the area outside the partitions

The second figure is from the next synthesis (33,430, 23,833 and 12,073 cells). It lies
within the check's tolerance of 3 points, so the outlines stay until RTL freeze.

The partitions sit at y = 36.1 um. We ask for 11.9 um between them, because placing a
block snaps it to the track grid, and the plain channels come out at 11.8 to 12.0 um.

In the channel the SRAMs form five pairs, slice k of bank 0 (mirrored, pins east) facing
slice k of bank 1 (pins west) across a 5 um alley. With a 1 um keep-out on each side, the
alley keeps 3 um of rows for the hold buffers and the bank multiplexer. Three pairs
(115.3 um) stand on the south edge of the core and two above them after a 4 um gap, both
rows flush with the east edge, so the block is 115.3 x 88 um. The scheduler's two calendar
SRAMs face each other across a 5 um alley at the middle of its north edge.

Pins
----

The channel's client pins are on M5 only. With pins on M3 as well, ``place_macro`` could
not put the mirrored ``u_channel2`` on the top's tracks. A mirrored copy at x = X keeps its
M5 pins on track only if X plus its width is 24 nm modulo 48 nm, and its M3 pins only if
the sum is 18 nm modulo 36 nm, which no X meets.

The scheduler is 92.8 um wide after resizing. Its south edge has about 2,080 pin sites at
two tracks apart on M3 and M5, and the line word, both far returns and the other ports
would take about 2,050 of them. The far returns (``ret0``, ``ret3``) therefore enter the
scheduler's west and east edges from 2% to 38% of the height, coming up from the corridor
through the plain channels, and the near returns use 40% to 98%. The channel's own return
pins use the same 40% to 98% of its east edge, so that ``ret1`` and ``ret2`` cross their
plain channels straight. The line word takes the middle 76% of the scheduler's south edge.

Power grid
----------

A quick static analysis of the placed channel, with Liberty power at SS and an input
activity of 0.2, showed the worst drop in the short rows between the SRAMs. We halved the
partition strap pitch, which costs 12% of M5 and 25% of M6 inside the partitions.

.. list-table::
   :header-rows: 1

   * - Partition straps (pitch)
     - Channel worst drop
     - Channel WNS at placement
   * - M5 5.4 um, M6 5.4 um
     - 1.74%
     - -41.5 ps
   * - M5 2.7 um, M6 5.4 um
     - 1.16%
     - -15.2 ps
   * - M5 2.7 um, M6 2.7 um (kept)
     - 0.60%
     - -26.6 ps

The scheduler reads 0.52% with the kept grid. These figures are estimates. The fakeram
Liberty gives each SRAM about 4 mW at this activity, against the 1.5 mW that sign-off takes,
and sign-off runs at TT with the workload's activity, so the real drop should be lower.
Whether both partitions meet their 0.5% share is not yet known.

At the top, M8 straps (1.6 um, 10.8 um pitch per net) lie over partition M6 straps of the
same net and join them through V6 and V7 at a cut pitch of 0.078 um. M9 straps cross them
at the same pitch. The grid is fed only at six ``VDD`` and ``VSS`` pin pairs on M9, one at
the centre of each square tile of the strip (y = 73.7 um), each pin 10 um long on the
nearest strap of its net. With straps of both nets 5.4 um apart, the two pins of a pair are
5.4 um apart rather than 10. The flow writes their positions to ``build/rac_top/bumps.txt``
for sign-off's power sources.

We also ran the top's drop with each partition as a single load and the sources given by
hand at M9. The loads are 105 mW for a channel and 49 mW for the scheduler, from the same
estimate on the placed partitions.

.. list-table::
   :header-rows: 1

   * - Sources on M9
     - Bumps for each rail
     - VDD drop
     - VSS drop
   * - Six pairs (kept, as the plan states)
     - 6
     - 25.2%
     - 30.7%
   * - Checkerboard at 50 um
     - 17
     - 21.2%
     - 23.5%
   * - Checkerboard at 25 um
     - 88
     - 8.0%
     - 14.8%

A lumped load puts a whole partition's current into one node, so these figures are far too
high in absolute terms. They show that the drop falls steeply with more bumps, and they
suggest that six pairs will not hold the top to 2.0%. The bump sites need to be settled
with the plan before the top's grid is signed off.

Results
-------

These are the figures with the netlists of the next synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Scan chains
     - Scan enable tree
     - WNS
     - TNS
     - Hold, ideal clocks
   * - ``rac_channel``
     - 37,609
     - 8 of 1,404 or 1,405 flops
     - 546 buffers, 3 levels
     - 0.5 ps
     - 0 ps
     - -7.8 ps
   * - ``rac_sched``
     - 26,433
     - 8 of 1,065 flops
     - 546 buffers, 3 levels
     - -3.6 ps
     - -7.6 ps
     - -7.5 ps
   * - ``rac_top``
     - 14,395
     - 2 of 1,887 or 1,888 on ``clk``, 2 of 186 on ``fabric_clk``
     - 272 buffers, 2 levels
     - -289.5 ps
     - -420,277 ps
     - 51.2 ps

Cells placed leave out the tap cells and count the macros and partitions. All levels
together run from the netlists to the top's placement in about 35 s on 8 threads. A
partition's figures move by a few picoseconds from one synthesis to the next.

The channel's tightest paths are ``scan_in[7]`` to the first flop of its chain (0.5 ps)
and ``ret_data`` to its port (7.7 ps). The scheduler misses by 3.6 ps from ``u_xbar.line_data`` to the
line ports. Timing repair after the clock tree should close both. Hold at the input ports
reads about -8 ps with ideal clocks and is left to the hold repair.

The top's WNS comes from ``rst_n``, which the constraints bound by ``set_max_delay 677.9``
so that it reaches only the reset synchronizers. The timed path goes on through about 20
repeaters and an OA222 that synthesis made of the test-mode reset multiplexer, into the
synchronous reset of flops across the whole strip. Case analysis with ``test_mode`` at 0
does not cut it::

    Startpoint: rst_n (input port)
    Endpoint: u_fill_monitor.fill_high[19]$_SDFFE_PP0P_
      42.49  634.58 v _16493_/Y (OA222x2_ASAP7_75t_SL)
     ...
     903.69   data arrival time
     614.23   data required time
    -289.46   slack (VIOLATED)

This needs a change to the reset constraints or to how the multiplexer is synthesized, not
to the placement. The ``clk`` group misses by 29.5 ps from ``scan_in[40]`` to the first
flop of its chain, because the functional mode gives the scan inputs the client budget of
270 ps and the chain's patch lies far from the west edge. In an earlier placement the
synchronized main reset missed by 73 ps instead, from
``u_reset_sync.u_main.rst_out_n`` into ``u_fill_monitor``, because one register drives the
reset of every top flop along the 880 um strip in one cycle. ``fabric_clk`` meets setup by 220.9 ps.
Paths into the partitions are not timed yet, because the top reads only their LEF
abstracts.

The placed netlists of all three levels, with scan flops, chains and repair buffers, were
proved equal to the RTL with ``scan_en`` at 0 and the scan outputs left out (``EQUIVALENT``
on each). A trial global route of the placed designs, outside the flow, left one
overflowing track in each partition and 957 at the top, where 1.6% of the die is over
capacity. The tightest spot is 145% at (371, 144) um, in the 2.3 um strip north of
``u_channel1``, which is the only way east or west above the partitions below M8.

We tried holding the plain channels to 25% density, so that the stations would move into
the corridor. The stations then went far from the buses that they serve and the top got
much worse, so we dropped it.

.. list-table::
   :header-rows: 1

   * - Plain channels
     - Top WNS
     - Global route overflow
   * - Free (kept)
     - -289.5 ps
     - 957 tracks
   * - At most 25% full
     - -2,526.1 ps
     - 15,023 tracks

Not checked
-----------

- No level was routed in detail, and the corridor's congestion map was not studied.
- Sign-off's early check was run on the two placed partitions only. Taps, ``constrained``
  and ``exceptions`` pass on both. ``sdc`` fails because the configurations give no driver,
  load or shift-mode budget for the ports, which is not a layout matter. The top was not
  run, because its configuration does not yet name the partitions' abstracts.
- The partitions have no timing views, so the top's timing leaves out the partitions.
- The scan chains were traced by the project's own check, not shifted in simulation. The
  check prints each chain's length and whether ``scan_out`` is inverted.
- The drop was only estimated, at both levels.
