Client inputs and the flat timing of the hand-off
=================================================

Release 1.1 (commit df7fd16) left two targets at the client inputs of the channels: flat
setup at SS of at least +20 ps (+3.9 ps in the own flat check) and flat hold at FF of at
least +10 ps in the hand-off views (-3.5 ps at ``u_channel2`` ``valid_port[1]`` in OpenSTA),
and one in the scheduler: hold cells under 3.3% of its area (3.77%), whose largest class is
its ports into the request unit (review row D7). This record gives what we found about the
hand-off's flat timing, and the attempts on the clock of the port registers of both
partitions. Figures marked "flow" are the layout tool's timing on the flow's own
extraction; "hand-off" is OpenSTA on the views of the release run.

The hand-off's flat timing at the partitions' edges
---------------------------------------------------

The own flat check (the layout tool's timer) and ``make flat-timing`` (OpenSTA) read the same
netlists and SPEF, and on the layouts of df7fd16 they differed by 21.7 ps at
``u_channel2`` ``valid_port[1]`` at FF (review row H2). Reading the two full path reports
side by side, the gap is not mostly in the reference register. It lies in the nets that
cross a partition's edge:

.. list-table::
   :header-rows: 1

   * - Net
     - Top side / partition side (SPEF)
     - OpenSTA, level SPEF only
     - Layout tool
     - OpenSTA, stitched
   * - ``client_buffer_983`` to ``u_channel2`` ``client_valid[1]``, FF
     - 0.14 / 22.7 fF (release run's FF SPEF)
     - 0.46 fF, ``hold6324`` 29.2 ps (flow extraction); slack -3.5 ps on the release views
     - 21.9 fF, ``hold6324`` 51.9 ps (flow extraction)
     - 23.3 fF, ``hold6324`` 58.6 ps, slack +23.5 ps (release views)
   * - ``u_channel1`` ``ret_data[0]`` to ``hold22656``, SS, flow extraction
     - 1.28 / 0.55 fF
     - 0.30 fF, 32.5 ps
     - 2.13 fF, 36.6 ps
     - 2.13 fF, 36.6 ps

OpenSTA keeps one parasitic network for such a net, the one of the SPEF read last, and
finds in it neither the driver nor the loads of the other side, so it times the net with
the pins' capacitance alone. Every client input, station port and partition clock pin is
such a net. At ``valid_port[1]`` this made the data path 40 ps faster and the capture clock
18 ps earlier than in the layout tool, and moved OpenSTA's mean clock arrival, so that its
``at_mean_arrival`` picked another register (``u_channel0``
``u_sigma_delta.next_quotient[159]`` against ``u_channel2`` ``u_fifo.g_row[3].data[193]``,
14 ps apart). The layout tool joins the two sides itself. With the stitched file, OpenSTA's reference
for this path is ``u_sched`` ``u_request.g_buffer[12].word[6]``, and the slack at
``valid_port[1]`` is +23.5 ps.

``scripts/handoff/stitch_spef.py`` now joins the two sides of each net that crosses an
edge: the top's network and, for each partition pin that it touches, the network of that
partition's port, with pin and port made one inner node. Coupling capacitance is kept to
ground at its own node, as the flat timing treats it. ``make flat-timing`` reads the file
after the level SPEF. On the release views it stitches 5,519 nets at 5,511 partition pins.
With it, OpenSTA gives the same capacitance and delay as the layout tool on the probe net
above. The flat timing of the hand-off of the release run, on the same views, run again
with the scripts of commit df47901 (2026-12-23, 07:20 to 08:25 UTC; the shift runs with
the flat timing script before it noted the client inputs):

.. code-block:: text

   mode   corner  setup ps  hold ps   before (level SPEF only)
   func   ss           4.8     17.1   6.1 / 17.1
   func   ff         134.2      8.2   152.9 / -3.5 (5 endpoints)
   shift  ss        1835.2     17.1   1813.5 / 16.7
   shift  ff       2940.3      8.2   2924.9 / -4.2 (5 endpoints)

At the client inputs (``note flat_timing_client_*`` lines of the flat timing):

.. code-block:: text

   flat_timing_client_setup_func_ss  4.8 ps at u_channel0/u_ingress.lane_data[181]$_DFF_P_/D
   flat_timing_client_hold_func_ss  50.4 ps at u_channel2/u_ingress.valid_port[4]$_DFF_P_/D
   flat_timing_client_setup_func_ff  203.7 ps at u_channel0/u_ingress.lane_data[181]$_DFF_P_/D
   flat_timing_client_hold_func_ff  16.2 ps at u_channel2/u_ingress.lane_data[85]$_DFF_P_/D

Flat hold at FF at the client inputs is +16.2 ps at ``u_channel2`` ``lane_data[85]``, above
the +10 ps of the target; the five misses of the release record were the reading, not the
layout. Setup at SS at the client inputs is +4.8 ps at ``u_channel0`` ``lane_data[181]``,
short of +20 ps. ``make handoff-fails`` gained a case in which the stitching is given the
scheduler's SPEF as the top's and must stop.

The port registers of the channel on an earlier clock branch
------------------------------------------------------------

The client port registers (``u_ingress.lane_data`` and ``valid_port``, 325 a channel)
share their leaves with the packer and came about 4 ps after the channel's mean at SS,
while their window takes hold from 30 ps before the mean. Their hold cells are ``HB`` cells
about three times slower at SS than at FF, and the tree's buffers about 1.75 times, so a
register clocked earlier gives back more setup at SS than its earlier clock takes.
``flow/early_branch.tcl`` moves named registers, after the tree is built, from their leaf
to a new buffer at their centre that hangs one or two levels higher in the tree, with the
level and buffer chosen for each group by its arrival at SS on the placement's wire
estimate. Scan stitching puts the same registers on one branch. Each attempt is the whole
channel flow and the top on it in a build folder of its own, judged in the
flow and the own checks on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Attempt (configuration)
     - Channel skew (SS, at most 60)
     - Client inputs, flat (flow): setup SS / hold FF
     - Top
     - Result
   * - df7fd16
     - 34.9 ps
     - +8.7 / +23.1 ps
     - setup +10.0 ps, hold cells 5.50%, port skew 30.7 ps
     - release
   * - 1: one or two levels up, closest to 30 ps before the mean
     - 66.0 ps (groups up to 41 ps early)
     - not run at the top; in the channel the client inputs' setup rose from +28.9 to
       +62.1 ps at SS, their hold cells fell from 67.3 to 58.0 um2
     - not run
     - over the skew limit
   * - 2: one feed buffer per level-3 net, 22 ps before the mean
     - 46.2 ps at the tree
     - groups on a feed of nine came 7 to 22 ps early only
     - not run
     - the feed nets span the channel, stopped after the tree
   * - 3: two levels up, 20 ps before, no group more than 6 ps before its target
     - 66.7 ps
     - not run
     - not run
     - over the skew limit: the leaves that lost registers came earlier
   * - 4: as 3, one or two levels up
     - 55.1 ps
     - not run
     - not run
     - five groups stayed one level up, 10 ps early only
   * - 5: as 4, 26 ps before, each lightened leaf sized back to its time
     - 56.6 ps
     - +42.7 / +17.8 ps
     - setup -11.5 ps at ``client2_credit_init``, hold cells 7.17% (over 7%), port skew
       51.2 ps
     - the top misses setup and hold cells
   * - 6: as 5, no leaf later than before
     - 56.1 ps
     - +40.8 / +15.4 ps
     - setup -4.5 ps at ``client1_credit_init``, hold cells 5.09%, port skew 46.8 ps (aim
       40), flat hold at FF +1.8 ps elsewhere
     - not adopted

The earlier branch meets both client targets in the flow (+40.8 ps of setup at SS and
+15.4 ps of hold at FF). It was not adopted: the channel's new placement (the scan order
changes it) and the lightened leaves move the credit outputs and the return registers, so
that the top misses setup at the client credit outputs by 4.5 ps, the port registers lie
46.8 ps from their stations against the 40 ps aim, and the skew inside the channel uses
56 of its 60 ps. The top's balance and offsets were tuned on the old channel and would
need another round, and a release run on top of that did not fit in the time left.
The channel's own sign-off on the layout of attempt 6 (``signoff run`` with placement,
routing, power and slack only) passed those four, with setup +1.6 ps at SS (+13.8 ps on
df7fd16), hold +8.1 ps at FF and ``power_mw`` 80.12 mW against 79.95 mW: the 17 new clock
buffers and their wires cost more than the hold cells they save, so the channel would also
lose its power target. The configuration of attempt 6 is, in the channel's settings::

   set early_branch_cells {u_ingress.lane_data* u_ingress.valid_port*}
   set early_branch_offset 26.0
   set early_branch_levels {1 2}
   set early_branch_spread 5.0
   set early_branch_buffers {BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R
     BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R
     BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

The scheduler's return data on an earlier branch (review row D7)
----------------------------------------------------------------

The scheduler's 1,280 ``u_request.return_data`` registers lie all over the partition, in
82 leaves shared with the crossbar, and came about 5 ps after the mean at SS. Their next
hop, into the return buffer's gated words, has 10.4 ps of hold at FF at the least. The same
script, three ways:

.. list-table::
   :header-rows: 1

   * - Attempt (configuration)
     - Hold cells (own check)
     - Scheduler skew (SS)
     - Setup at SS (flow)
     - Result
   * - df7fd16
     - 3.77% (ports into the request unit 185.9 um2)
     - 20.3 ps
     - +1.5 ps
     - release
   * - 1: one or two levels up, closest to 15 ps before the mean
     - 3.23% (138.9 um2)
     - 89.3 ps, latest flop 296.6 ps against 254.1 ps
     - -0.8 ps
     - the groups on level-3 nets load those nets with long wires, and every flop under
       them comes later
   * - 2: one feed buffer per level-3 net
     - not run past the tree
     - 64.9 ps at the tree; groups on a feed of 27 came 48 ps after their target
     - not run
     - stopped after the tree
   * - 3: one level up only, 12 ps before the mean
     - 3.56% (175.7 um2)
     - 44.7 ps
     - +0.65 ps
     - 0.21 points fewer, short of 3.3%; 82 new clock buffers; not adopted

One level up, a leaf's registers gain at most about 10 ps, since their new buffer is as
slow as the leaf it replaces when it drives 30 or more registers; two levels up, the nets
it hangs on span a quarter of the partition. A tree built with these registers as a
cluster of their own, rather than a change after the tree, is what is left to try.

The top's near return stations earlier
--------------------------------------

The top's hold cells (5.50% against 4.44%) sit mostly on the hops from ``u_channel1`` and
``u_channel2`` into their return stations (49.7 and 42.2 um2), which the balance holds
25 ps before the common time while those paths have over 300 ps of setup at SS. With only
those two stations at 35 ps before the common time, on the layouts of df7fd16 (partitions
rebuilt byte for byte at commit f856bfe):

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - df7fd16 (-25 ps)
     - Stations 1 and 2 at -35 ps
   * - Top hold cells (own check)
     - 5.50%
     - 4.62%
   * - Port registers against their stations (SS, aim 40 ps)
     - 30.7 ps
     - 46.8 ps at ``u_sched`` ``ret2_data[168]``, 300 of 4,105 pins over
   * - Top setup / hold in the ECO (SS / FF)
     - +10.0 / +11.5 ps
     - +9.3 / +11.9 ps
   * - Flat setup at SS / hold at FF (own check)
     - +8.7 / +6.0 ps
     - +6.8 / +7.7 ps

The hold cells fall by 0.88 points, still above 4.44%, and the stations move away from the
scheduler's return registers, which they feed, so the port skew passes its aim by 7 ps.
Not adopted. Moving the scheduler's return registers earlier with them is the D7 work
above, which did not close.

Power
-----

The channel's logic power in the sustained workload (sign-off's ``instances.tsv`` of the
release run, 64.95 mW without the SRAMs' ``macro_mw``) is 41.1 mW in the SRAMs' own
Liberty power, 13.3 mW in flops, almost all of it clock pin power, 5.1 mW in the clock
tree's 491 buffers, 5.2 mW in logic and 0.2 mW in hold cells, with leakage at the typical
corner under 1.4 mW. The leakage recovery of release 1.1 saved 0.09 mW in the scheduler
and 1.0 mW at the top. The channel's early branch adds 0.17 mW; the scheduler's adds 82
clock buffers for 210 fewer hold cells, and its power was not measured. Two more attempts
went at the clock tree itself, with larger clusters of sinks and so fewer tree buffers,
each on the layouts of df7fd16 with the other partitions as they were (flow at four
threads, then the level's sign-off with placement, routing, power and slack only):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree buffers
     - ``power_mw``
     - Sign-off setup SS / hold FF
     - Tree (flow, SS)
     - Top on it
   * - Channel, clusters of 60 sinks (40 in the release)
     - 385 (491)
     - 79.81 mW (79.95)
     - +8.6 / +8.2 ps
     - mean 282.9 ps, skew 23.8 ps (34.9), latest flop 294.3 ps (306.8)
     - setup -7.8 ps at ``client0_credit_init`` in the ECO (the channel pins 12 ps later
       and the credit output's arc 15 ps longer), hold cells 4.61%, port skew 36.7 ps,
       client inputs flat +21.5 / +15.8 ps
   * - Scheduler, clusters of 40 sinks (the tree builder's default in the release)
     - 489 (495)
     - 29.42 mW (29.45)
     - -0.4 / +9.2 ps: ``slack`` fails
     - mean 241.2 ps, skew 23.0 ps (20.3)
     - not run

The channel's larger clusters save 0.15 mW a copy, 0.59 mW for the four, which alone would
leave the top at about 373.1 mW against 372.7 mW, and the top misses setup at the client
credit outputs on them. The scheduler's save 0.04 mW, still 0.02 mW above its target, and
miss setup. Neither was kept. The channel's larger clusters also shorten its tree and put
the client inputs at +21.5 ps of flat setup, so they, with the top's balance tuned again
for the credit outputs, are the next step for power, the latest flop and the client
inputs together.

What was not run
----------------

No sign-off command run was made on the layouts of the scheduler's early-branch attempts or
of the top of any attempt. The channel of attempt 6, the channel with clusters of 60 and the
scheduler with clusters of 40 ran placement, routing, power and slack only.
The release stays commit df7fd16; this record changes the flat timing of its hand-off, not
its layouts. ``.ci/run`` on a clean clone of commit 5e9b9da, with an empty HOME and
``CI=true``, passed every step from 08:22 to 08:45 UTC, and its routed DEFs of all three
levels are byte for byte those of the release build, so the flow code of commit f856bfe
leaves the layouts as they were. ``make handoff-fails`` on the release build with the
scripts of commit df47901 passed, the new stitching case included.
