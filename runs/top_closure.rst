Top closure: port band, reset release and the clock by branch
=============================================================

The whole sign-off of the top at commit abedc2b left five classes open: port buffers on
the client ports, setup on the main reset's release, hold at FF on client inputs and at
the line outputs in flat timing, the share of hold cells, and the latest clock pin. These
runs took them one at a time. They were made in experimental build folders on the
partitions of commit b0a1172, from working trees that became the commits named below;
figures are the flow's own on extracted wires (``5_eco.log``, lines starting ``after``)
unless a line says sign-off.

Port band
---------

The top had no rows north of the partitions, so the 1,316 client ports ran straight to
the channels' pins and the sign-off's ``port_buffers`` item failed on each of them. The
partitions now sit 1.62 um further south (corridor 34.38 um instead of 36 um), which
leaves six rows between their halos and the north core edge. The clock stage puts one
buffer in those rows right below each client pin, in one of the six rows by
turn, and fences the rows so that no repair buffer enters them. The buffers are
``BUFx6f`` in SLVT (see below).

The first global route with the band overflowed by 22% of the die. The band had opened
M2 and M4 above the partitions, and nets from a channel's return pins to a station in
another plain channel took it as a short cut (``capacity:3 usage:21`` on every gcell of
the strip), with repair buffers standing along their straight lines in the band. A wall
of M2 and M4 obstruction at each end of every strip, M6 closed over the whole strip, and
the fence brought the overflow to 0 with the buffers' pins still reachable.

An LVT ``BUFx4f`` delays the client inputs by 20 ps at SS and 10 ps at FF. Derived with the
buffer in (an LVT ``BUFx4f`` then), the channel's client-input window would be -25/320 ps
instead of -30/300 ps.
A channel rebuilt with that window came out with a clock tree of seven levels instead of
five, 303.7 ps against its 280 ps budget, and the old window gave back the old channel
exactly, so the window stays and the top's clock takes the difference (see below).

Reset release
-------------

The sign-off's worst path ran from the main reset synchronizer through about 20
repeaters to ``u_cdc.cal_wr_valid``, launched 99 ps after its capture::

   fail setup/func/SS: -0.007903 ns (at least 0), u_reset_sync.u_main.rst_out_n$_DFF_PN0_/QN
        to u_cdc.cal_wr_valid$_SDFF_PP0_/D; 11 of 11110 endpoints miss

The synchronizer's tap was clocked at 624.7 ps and ``u_cdc``'s at 525.8 ps, on branches
that met only at the root, so the 5% derates took almost all of the difference. The RTL
now sends the synchronizer's output through one register beside each group of consumers
(plan, section Resets), and every path from the synchronizer ends at one of those 17
registers. On the routed top those paths have 129 ps of setup to spare.

The flow's ECO stage read the old path 13 ps faster than the sign-off did, and a 450 um
path from ``u_channel3`` to the fill monitor about 20 ps faster. The ECO repair now keeps
25 ps of setup and 10 ps of hold in hand.

Clock by branch
---------------

Every top group used to hang on a spine buffer beside the root, so a hop from a channel
into its station shared only the root with it, and the derates fell on about 560 ps of
clock on each side. Now each group branches off the trunk where its partition's pin buffer
does, through a small buffer at the point of the branch's span nearest the group. The
groups are the top flops beside each partition, the line station's flops beside each
partition, and the return stations of each channel, which branch with their channel.

Hold cells were the other half of the cause. They were added at the clock tree, at global
route and in the ECO, each on a different estimate of the clock, and cells added early
stayed when the balance moved: a return bit carried four cells, 88 ps at FF, for a path
that needed about 34. Hold is now repaired once, in the ECO, on the extracted and balanced
clock, and the clock is balanced there alone, in three rounds of delay cells with the
changed nets routed and extracted between them. The balance at global route went, since
its estimates of the trunk's wide wires were up to 50 ps off once routed.

Three groups are set apart from the common time on purpose, and the balance holds them
there:

.. list-table::
   :header-rows: 1

   * - Group
     - Offset at SS
     - Reason
   * - Return stations of each channel
     - -25 ps
     - The hop from the channel's output registers needed about 30 ps of hold cells on
       every bit at FF, while the hop on to the scheduler had 47 ps of hold and over
       100 ps of setup to spare.
   * - Other top flops
     - -15 ps
     - The client inputs count from the top's mean arrival; with the port buffer they
       missed setup by up to 28 ps at SS, with 20 ps or more of hold at FF.
   * - Line station
     - 0
     - Its outputs keep their hold against the mean of every register in flat timing.

The trunk and the runs use wide wires (0.16 um on M6 and M7, 0.12 um on M5, spaced
0.072 um), which took the partitions' pins about 20 ps earlier. The clock pin's own net
keeps the default rule, since its wide wire broke the deck's rectangles-only rule on M7
where it turns. Stronger trunk buffers (``BUFx24``) made the trunk slower, not faster.

.. list-table:: Builds of the top (flow, after the ECO)
   :header-rows: 1

   * - Build
     - Setup SS (ps)
     - Hold cells
     - Latest flop SS (ps)
     - Means within (ps)
   * - abedc2b (spine, balance at SS on estimates)
     - +5.4
     - 10.95%
     - 613.4
     - 17.7
   * - Band, groups by branch
     - -32.2 (client inputs)
     - 9.85%
     - 638.6
     - 22.3
   * - Same, wide trunk wires
     - -19.7
     - 12.55%
     - 603.5
     - 17.5
   * - Same, hold in the ECO alone
     - -15.7
     - 8.74%
     - 641.8
     - 20.9
   * - Return stations apart, -25 ps
     - -7.8
     - 5.48%
     - 682.3 (return0 late)
     - 57.2
   * - Branch buffer nearest the group, balance in the ECO alone
     - +1.4
     - 4.99%
     - 632.8
     - 42.2
   * - Same, new power grid, ECO setup margin 25 ps set (not read by the stage until
       commit 9aacb2e, run record "Flat timing at the frame_sync pin")
     - +4.7
     - 3.64%
     - 595.1
     - 35.7
   * - Same, every group's run straight to its tap
     - +7.3
     - 4.09%
     - 592.5
     - 36.1
   * - Same, SLVT band buffers, no partition more than 4 ps early
     - +6.7
     - 2.95%
     - 619.8
     - 50.2

The hold-cell shares in this table are the flow's count (cells named by hold repair).
The project's hold-buffer check counts delay cells used as repair buffers too: 5.12% on
the build with the new grid.

The sign-off's ``slack`` check (``--only slack,electrical``) on the build with the new
grid missed setup by 2.3 ps at one client input and hold at FF by 3.9 ps on six scan hops
from the scheduler's group into the group beside ``u_channel1``::

   fail setup/func/SS: -0.002344 ns (at least 0), client3_data[227] to u_channel3/client_data[227]; 1 of 11146 endpoints miss
   fail hold/func/FF: -0.003944 ns (at least 0), u_error_counters.drop_q[10]$_DFF_P_/QN to u_sched_data_first.q[44]$_DFF_P_/SI; 6 of 11126 endpoints miss

At FF the sign-off clocked the ``u_channel1`` group 58 ps after the scheduler's group,
which the flow had within 9 ps: that group reached its tap over a 160 um detour of wide
wire, the scheduler's over delay cells, and wire does not speed up from SS to FF as cells
do. Every group's run now goes straight to its tap, and delay cells alone set the rest.
On that build the same check passed hold (+10.8 ps) and missed setup by 4.2 ps at one
client input of ``u_channel3``, the channel that the balance had left 5.2 ps before the
common time; all its client inputs had 5 ps or less::

   fail setup/func/SS: -0.004205 ns (at least 0), client3_data[227] to u_channel3/client_data[227]; 1 of 11146 endpoints miss

The band buffers on the client ports are now ``BUFx6f`` in SLVT (16 ps at SS against
20 ps for ``BUFx4f`` in LVT; the 1,316 cells keep the top's SLVT share near 20%), and the
ECO's balance leaves no partition more than 4 ps before the common time. The last build
above has the configuration of the release. The ``electrical`` check passes on every
build with the band, ``port_buffers`` included.

The latest clock pin went up with that: every channel took a delay cell to follow the
scheduler, whose natural mean sets the common time, and the channels' latest flops came
to 619.8 ps in the flow. The wide trunk and the balance in the ECO alone had brought
them to 592.5 ps on the build before.
