First run of the own sign-off checks
====================================

The sign-off command judges each level alone, so some targets of the block are never
measured by it. We check them with a short script each in ``scripts/signoff/``, run by
``make own-checks`` from ``scripts/signoff/own.mk``. Every check writes its items as
passed or missed, and a miss must stand in ``signoff/pending`` under a key without a
colon. ``own-checks`` ends OPEN when every miss is listed there, and FAIL on a miss that
is not listed or on a row whose item passes. A check that cannot run misses every item
that it judges.

We ran the checks three times while the layout moved on. The first run took the placed
databases of all three levels. The second took the partitions after routing with the top
still placed, and the third the top's first clock tree (``3_cts``) over the same routed
partitions.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Limit
     - Keys
   * - Flat timing
     - ``flat_timing.tcl``
     - Setup and hold slack not negative, in ``func`` and ``shift`` at SS and FF, against
       the top's SDC of the mode
     - ``flat_timing_SIDE_MODE_CORNER``
   * - Insertion delay
     - ``clock_report.tcl``
     - 640 ps from the ``clk`` pin to any flop or SRAM clock pin, at SS and FF
     - ``clock_insertion_CORNER``
   * - Skew
     - ``clock_report.tcl``
     - 60 ps in a partition, 120 ps across the hierarchy, 40 ps between port registers
     - ``clock_skew_LEVEL_CORNER``, ``clock_skew_hierarchy_CORNER``,
       ``clock_skew_port_CORNER``
   * - Clock budget
     - ``clock_report.tcl``
     - Flops and SRAMs each within 20 ps of 300 ps (channel) or 240 ps (scheduler) at SS
     - ``clock_budget_LEVEL_flops``, ``clock_budget_LEVEL_srams``
   * - Hold buffers
     - ``hold_buffers.py``
     - Under 7% of the cell area of each level
     - ``hold_buffers_LEVEL``
   * - SLVT
     - ``slvt_share.py``
     - At most 28% of the cells of each level and of the block with four channels
     - ``slvt_share_LEVEL``, ``slvt_share_total``
   * - IR drop
     - ``ir_split.py``
     - The top's drop plus the worst partition's at most 2.5% on each rail
     - ``ir_split_RAIL``

Parasitics and netlists
-----------------------

The timing checks take the sign-off's extraction where every level has one
(``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef`` with ``layout/final.v``).
Without it they take the flow's, as ``LEVEL_ss.spef`` beside ``final.v``, which the flow
does not write yet. Otherwise ``level_parasitics.tcl`` reads the latest database of each
level and writes its netlist and parasitics into ``build/own/views``. A routed database
(``5_route`` or ``final``) is extracted with the kit's rules, a globally routed one is
estimated from its routes and a placed one from its placement. The kit has one set of
rules, so one file serves both corners. ``OWN_STAGES=2_place`` times the placed
databases whatever else exists, which is how the first run was made.

The flat design reads the three netlists, links ``rac_top`` and reads each partition
copy's parasitics by its path (``read_spef -path u_channel2``). Clocks are propagated
only when every level has a tree. Before that, the clock port of a level drives thousands
of registers itself, so the run uses ideal clocks and says so on every item. A run also
stops when more than 1% of the drivers lack parasitics, or when a register clock pin sees
no clock. The second guard is there because OpenSTA passes no edge through an ICG whose
``SE`` is held at 1, as it is in ``shift`` mode.

We read the targets as follows where the plan leaves room.

- Arrivals are those of the rising edge at each register and SRAM clock pin of ``clk``.
  Clock gates are not sinks. Skew and budgets use the mean of the early and late arrival,
  so the 5% derates cancel, and insertion delay uses the late arrival.
- A budget is met when the mean arrival of the partition's flops, and that of its SRAMs,
  each lie within 20 ps of it. Budgets and the skew inside a partition are measured on the
  partition alone with its own SDC. Insertion delay and the other skews need the flat top.
- A port pair is a partition pin (other than ``clk``, scan and ``test_mode``) with a
  register on both sides, such as ``u_channel0/ret_data[313]`` between the channel's
  ``u_buffer.ret_data[313]`` and the top's ``g_channel[0].u_return_data.q[313]``.
- A hold buffer is an instance named ``holdN``, as timing repair names them, or any
  ``HB`` delay cell. Cells are the standard cells of the level without taps, fill and
  decap, and the SRAMs and partitions are left out.
- The IR drop of each rail is read from the items of the sign-off's ``ir`` check. A level
  whose items name no rail counts its worst drop for every rail.

Results
-------

Figures are in ps unless marked. In the second and third runs ``rac_channel`` and
``rac_sched`` were routed, filled and extracted (``final.odb``), and the top was estimated
from its database. A whole ``make own-checks`` took 1 min 43 s with four threads.

.. list-table::
   :header-rows: 1

   * - Item
     - All placed
     - Partitions routed
     - Top clock tree
   * - ``flat_timing_setup_func_ss``, ``_ff``
     - -2,143.3, -1,794.5
     - -2,470.1, -1,914.2
     - -215.5, 52.8
   * - ``flat_timing_setup_shift_ss``, ``_ff``
     - 1,278.7, 1,627.6
     - 952.0, 1,507.9
     - 2,451.1, 3,171.4
   * - ``flat_timing_hold_func_ss``, ``_ff``
     - -7.0, -9.4
     - 30.5, 10.0
     - -38.7, -29.4
   * - ``flat_timing_hold_shift_ss``, ``_ff``
     - -7.0, -9.4
     - 28.7, 10.0
     - -38.7, -29.4
   * - ``clock_insertion_ss``, ``_ff``
     - no tree
     - no tree in ``rac_top``
     - 804.0, 498.7 (640)
   * - ``clock_skew_hierarchy_ss``, ``_ff``
     - no tree
     - no tree in ``rac_top``
     - 73.2, 67.8 (120)
   * - ``clock_skew_port_ss``, ``_ff``
     - no tree
     - no tree in ``rac_top``
     - 57.9, 65.5 (40)
   * - ``clock_budget_rac_channel_flops``, ``_srams``
     - no tree
     - 291.7, 296.7
     - 291.3, 296.5 (300 +/- 20)
   * - ``clock_budget_rac_sched_flops``, ``_srams``
     - no tree
     - 242.6, 234.6
     - 244.2, 234.8 (240 +/- 20)
   * - ``clock_skew_rac_channel_ss``, ``_ff``
     - no tree
     - 36.8, 22.4
     - 33.5, 20.5 (60)
   * - ``clock_skew_rac_sched_ss``, ``_ff``
     - no tree
     - 20.6, 14.7
     - 22.9, 15.2 (60)
   * - ``hold_buffers`` (channel, scheduler, top)
     - 0, 0, 0%
     - 5.50, 5.27, 0%
     - 5.38, 5.31, 5.24%
   * - ``slvt_share`` (channel, scheduler, top, total)
     - 3.2, 6.1, 2.7, 3.6%
     - 4.6, 9.1, 2.7, 5.1%
     - 4.8, 9.1, 8.8, 5.7%
   * - ``ir_split_VDD``, ``_VSS``
     - not run
     - not run
     - not run

The runs before the top's tree timed with ideal clocks. In the second run setup in
``func`` failed at 59 endpoints at SS, in two groups. 32 are the scan inputs of the first
flop of the partitions' chains. The top's ``scan_in`` pins on the west edge drive them
over unbuffered wires (153.7 fF on ``scan_in[31]``), because the top was placed on the
partitions' abstracts, which carry no pin loads, so its repair saw nothing to drive. The
``func`` SDC gives these inputs 100 ps of outside delay, and the scan flop's setup from
``SI`` is timed whatever ``scan_en`` is. The other 27 are long top wires into
``u_channel3``, most of them to its configuration port registers (-352.6 ps at
``c_port[1]``). The channel's own hold repair put delay cells right behind these ports,
against the zero minimum input delay of its SDC, and a 68 fF top wire reaches them with a
slow edge.

.. code-block:: text

   Startpoint: scan_in[25] (input port clocked by clk)
   Endpoint: u_channel3/u_mapper.fetch_before[58]$_DFF_P_
        1  152.23  173.02   81.34  181.34 v scan_in[25] (in)
        1    0.38  249.16 2842.29 3023.63 v u_channel3/hold5537/Y (HB3xp67_ASAP7_75t_R)
                                 -2470.07   slack (VIOLATED)

   Startpoint: g_channel[3].u_data_last.q[9]$_DFF_P_
   Endpoint: u_channel3/c_port[1]$_DFF_P_
        1   67.65   92.47   89.62  206.29 v rebuffer230/Y (BUFx5_ASAP7_75t_R)
        1    0.38   73.67  723.92  930.21 v u_channel3/hold5146/Y (HB4xp67_ASAP7_75t_R)
                                  -352.57   slack (VIOLATED)

The top's clock-tree stage also repaired its long nets with buffers, and the worst setup
fell to -215.5 ps, still at the chain heads. The same run gives the first figures across
the hierarchy. The whole block is clocked late, with the channels' flops at about 735 ps
mean and the latest at 804.0 ps against the 640 ps limit, where the budgets aim at about
500 ps. The levels lie within 73.2 ps of each other, but 1,835 of the 4,105 port pairs are
over the 40 ps aimed at. Hold now fails at the channels' client port registers. The client
inputs count from the top's mean arrival, the ingress flops are clocked about 40 ps after
it, and the 5% derates on a tree of about 750 ps add another 75 ps.

.. code-block:: text

                        674.67  674.67   clock network delay (propagated)
                          0.00  674.67 v input external delay
        1   10.33   36.77   11.16  685.83 v client2_data[297] (in)
        1    0.49   25.03   82.56  768.40 v u_channel2/hold9225/Y (HB3xp67_ASAP7_75t_R)
                        790.76  790.76   clock network delay (propagated)
                                 -38.68   slack (VIOLATED)

The fixes lie in the layout and the constraints, and the misses stand in
``signoff/pending``. The top's long nets want repeaters, or the partitions' timing views
during its placement. The trunk wants about 230 ps less delay to bring the partitions to
the planned 500 ps, and the client inputs need their clock reference or the channels'
hold margin looked at again.

The partitions' clock figures equal those that the flow printed after its own extraction
(channel flops 275.1 / 291.7 / 311.9 ps, scheduler 232.7 / 242.6 / 253.3 ps), and on the
scheduler's clock-tree database they equal the flow's figures of that stage. An earlier
channel route put the flops at 278.2 ps, 1.8 ps under the budget's window, and the
check listed it until the next route. The hold buffer counts run above the flow's own
(6,782 against 6,631 in the channel), because we also count delay cells that repair put
in without the hold name.

Bad inputs
----------

``make own-checks-fails`` runs each check on an input made to fail it, and fails itself
unless the named item misses with a figure. It takes about 20 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What the check reported
   * - Flat timing
     - The channel's parasitics with every capacitance times 200, read for
       ``u_channel2`` alone, in ``shift`` at SS
     - -193,813.8 ps, 12,926 endpoints below 0, all in ``u_channel2`` or in top
       registers that it feeds
   * - Clock budget
     - The scheduler against a budget of 150 ps
     - Flops at 244.2 ps and SRAMs at 234.8 ps, both outside 150 +/- 20
   * - Hold buffers
     - The routed channel with every eighth instance renamed ``holdN``
     - 17.18% of the cell area
   * - SLVT
     - The routed channel with every second RVT cell swapped for its SLVT twin
     - 49.3% of the cells
   * - IR drop
     - Sign-off reports in which the scheduler drops 0.7% on VDD
     - 2.60% on VDD (1.90 + 0.70) missed, and 2.10% on VSS passed

What went unchecked
-------------------

The top was being rebuilt while we ran, so the third run is a snapshot of its first clock
tree, timed from placement estimates, and the top's own flops and wires will move with its
routing. A run a few minutes later read a newer tree (701.4 ps of insertion delay at SS)
beside a global-route database whose hold buffers took 12.18% of the top's cell area, over
the 7% limit. The checks read each level's newest file, so a stage that is being written
while they run can pair files of two iterations. No level has a sign-off report with an IR
figure, so ``ir_split.py`` has only seen the made-up reports above, whose items follow our
guess at the sign-off's layout. Our own extraction uses one set of rules for both corners,
while the sign-off extracts each corner. The netlist written from a database renames the
nets behind the ``scan_out`` ports, so those few nets keep no parasitics. The checks ran
in the router's timer with four threads. We did not try them in a plain OpenSTA, where an
ICG whose ``SE`` is held at 1 passes no edge, so the guard would stop the ``shift`` runs
until a run-time copy of the Liberty frees the ICG's clock arc.
