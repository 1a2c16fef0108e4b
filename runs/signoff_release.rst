Whole sign-off and release
==========================

Release run: commit 9aacb2e
---------------------------

``make signoff SIGNOFF_JOBS=14`` ran once, as one command, on a clean clone of commit
9aacb2e with an empty ``build/`` (02:48 to 04:45 UTC, 117 minutes). It built every level
from the RTL to GDS and timing views, ran the sign-off command on ``rac_channel``,
``rac_sched`` and ``rac_top`` in turn, and then the floorplan and scan check, the scan
shift and four-state simulations, the project's own checks and their runs on broken
inputs. It ended with exit status 0. ``signoff run signoff/LEVEL.toml --release`` then
ran at each level on the same build (section "Release bars"), and ``make handoff`` and
``make flat-timing`` on the same build (section "Hand-off"). Figures that touch the SRAMs
(their timing, power and IR drop) rest on the kit's typical-only SRAM models and are
estimates.

Verdicts of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``rac_channel``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``rac_sched``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``rac_top``
     - SIGNOFF PASS
     - 31 passed; not applicable: frozen, antenna, faults

Excerpts of the top's run (``build/signoff_rac_top.log``)::

   PASS  electrical   13 of 13 items passed, 890 s
   PASS  slack        42 of 42 items passed, 892 s
   PASS  ir           2 of 2 items passed, 2085 s
   PASS  drc          3 of 3 items passed, 2540 s
           note: the deck ran on 267 of the die's 1335 windows; --seed draws others
           note: 325993 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=3911.5 wire_length_um=6.4005e+05 power_mw=373.99
            period_ns=0.6779 setup_slack_ns=0.006387 hold_slack_ns=0.010456 ...
   SIGNOFF PASS rac_top: 31 passed; not applicable: frozen, antenna, faults

Worst slacks from the three reports (``report.json``, item ``slack``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func FF
   * - ``rac_channel``
     - +12.2 ps, ``req_valid`` to ``req_valid_port``
     - +10.0 ps, scan hop in ``u_buffer.ret_data``
   * - ``rac_sched``
     - +4.2 ps, ``ret0_data[314]`` to ``u_request.return_data[314]``
     - +9.5 ps, scan hop into ``u_request.return_data[335]``
   * - ``rac_top``
     - +6.4 ps, ``u_channel0/ret_data[268]`` to its return station
     - +10.5 ps, scan hop inside the line station

IR drop: channel 0.32% / 0.25%, scheduler 0.20% / 0.19%, top 1.07% / 1.08% (VDD / VSS).
Coverage, lines / branches: 99.4 / 99.4%, 100 / 97.6%, 98.8 / 97.7%. Mutants, all /
control: 30/30 and 20/20, 29/30 and 19/20, 30/30 and 19/20.

Own checks of the same run (``make own-checks`` on the sign-off's parasitics)::

   PASS  clock_budget_rac_channel_flops  mean 273.3 ps against 280 +/- 20 ps
   PASS  clock_budget_rac_sched_flops  mean 238.1 ps against 240 +/- 20 ps
   PASS  clock_insertion_ss  624.0 ps (at most 640) at u_channel2/u_buffer.g_bank[1].g_slice[4].u_sram.u_macro, late arrival
   PASS  clock_skew_hierarchy_ss  59.0 ps (at most 120) over 57319 pins
   open  clock_skew_port_ss  54.4 ps (aim 40) at u_channel2/ret_data[155], 515 of 4105 pins over
   PASS  flat_timing_hold_func_ff  6.3 ps
   PASS  flat_timing_setup_func_ss  0.0 ps
   PASS  flat_timing_setup_shift_ss  2020.1 ps
   PASS  hold_buffers_rac_top  4.44% (under 7), 2933 buffers of 173.7 um2 in 3911.5 um2
   PASS  ir_split_VDD  1.38% (at most 2.5) = rac_top 1.07 + rac_channel 0.32
   PASS  ir_split_VSS  1.32% (at most 2.5) = rac_top 1.08 + rac_channel 0.25
   PASS  slvt_share_total  7.7% (at most 28), 18974 of 245543 cells
   OWN CHECKS OPEN: 1 misses, each in signoff/pending

The other own items (skews at FF and in each partition, budgets of the SRAM clock pins,
hold cells and SLVT share of each level) passed as well; the full list is in
``build/own``. The one miss is the port skew at SS, listed with its reason. The
floorplan and scan check, the scan shift (8, 8 and 44 chains of 1,469, 1,129 and 1,961
bits) and the four-state simulation (13 outputs known from cycle 6) passed, and
``own-checks-fails`` saw each own check reject its broken input.

Flat setup at SS passes with no margin left. Its worst path (``build/own/flat_timing/
func_ss/paths.txt``)::

   Startpoint: client3_data[227] (input port clocked by clk)
   Endpoint: u_channel3/u_ingress.lane_data[227]$_DFF_P_
                           603.36  603.36   clock network delay (propagated)
                           270.00  873.36 v input external delay
        1    1.08    7.81   16.65  892.21 v client_buffer_1132/Y (BUFx6f_ASAP7_75t_SL)
        1    0.78   35.13  104.97  997.18 v u_channel3/hold6548/Y (HB4xp67_ASAP7_75t_R)
        1    0.61   32.12  110.10 1107.28 v u_channel3/hold6549/Y (HB4xp67_ASAP7_75t_R)
        1    0.66   17.49   39.32 1146.61 v u_channel3/hold10618/Y (HB1xp67_ASAP7_75t_R)
                                  1146.67   data arrival time
                           519.20 1197.10   clock network delay (propagated)
                                     0.01   slack (MET)

Two ``HB4xp67`` cells of the channel's own hold repair take 215 ps of this path at SS in
every copy. That is a weakness of the channel's layout, not changed in this release. The
worst flat hold at FF is a line output (``line_data[353]``, +6.3 ps).

Release bars
------------

``signoff run signoff/LEVEL.toml --release -j 14 --out build/release/LEVEL`` ran at each
level in turn on the same build (04:53 to 06:19 UTC). With the release bars an open item
fails; none did. Each ``report.json`` has ``"verdict": "PASS"`` and ``"release": true``,
and no check was left out::

   SIGNOFF PASS rac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_top: 31 passed; not applicable: frozen, antenna, faults

The figures of the three release runs equal those of the ``make signoff`` run above
(top: setup +6.4 ps, hold +10.5 ps, 3,911.5 um2 of cells, 374.0 mW). Release 1.0 is
commit 9aacb2e, tagged ``v1.0``.

Hand-off
--------

``make handoff`` (04:53 to 05:15 UTC) built every view of the three levels into
``build/handoff`` and read each back in another program: 22 lines of
``build/handoff/readback.txt``, all ``pass`` (Liberty and LEF in OpenROAD, GDS in
KLayout, netlists, SPEF and SDC in OpenSTA). ``make flat-timing`` on those views
(OpenSTA, the layout tool's extraction; ``build/flat-timing/summary.txt``)::

   mode   corner  setup ps  failing   hold ps  failing  parasitics
   func   ss           8.2        0      22.5        0  28 of 251376 drivers unannotated
   func   ff         149.3        0       3.4        0  28 of 251376 drivers unannotated
   shift  ss        2027.3        0      23.7        0  28 of 251376 drivers unannotated
   shift  ff        3000.8        0       3.7        0  28 of 251376 drivers unannotated

   func_ss: setup pass, hold pass
     setup      8.16 ps  u_channel0/u_ingress.lane_data[227]$_DFF_P_/D  (group clk)
   func_ff: setup pass, hold pass
     hold       3.38 ps  u_channel2/u_ingress.valid_port[4]$_DFF_P_/D  (group clk)

The hand-off's flat run and the own check differ at the worst setup endpoint (+8.2 ps
against +0.01 ps at the same client input): the own check reads the sign-off's
parasitics, the hand-off run the layout tool's.

What was not run
----------------

- A ``make signoff`` on the commit that records this release (tag ``v1.0``): it differs
  from 9aacb2e only in the README, the documents in ``doc/`` and the run records in
  ``runs/`` other than the figure record, none of which any stage of the flow reads.
- Runs with other seeds of the mutants and of the DRC windows.

Earlier run: commit cb87848
---------------------------
``make signoff`` ran once, as one command, on a clean clone of commit cb87848 with an
empty ``build/`` (21:49 to 00:15 UTC). It built every level from the RTL to GDS and
timing views, ran the sign-off command on ``rac_channel``, ``rac_sched`` and ``rac_top``
in turn (``-j 8``), and then the project's own checks. ``make handoff`` and ``make
flat-timing`` ran on the same build afterwards. Figures that touch the SRAMs (their timing,
power and IR drop) rest on the kit's typical-only SRAM models and are estimates.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - ``rac_channel``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``rac_sched``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``rac_top``
     - SIGNOFF FAIL
     - 30 passed; failed: record; not applicable: frozen, antenna, faults

The top's one failure is the figure record, which compares the run's main figures with
``runs/signoff.csv``. The recorded setup slack was that of commit abedc2b, which missed;
this run's is 13.8 ps better, just outside the 2% of the period that the check allows::

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.005853, recorded as -0.007903 (within 0.0136)
   SIGNOFF FAIL rac_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

Every other check of the top passed, among them those that were open at abedc2b::

   PASS  electrical   13 of 13 items passed, 965 s
   PASS  slack        42 of 42 items passed, 967 s
   PASS  ir           2 of 2 items passed, 2160 s
   PASS  drc          3 of 3 items passed, 3417 s

``electrical port_buffers``: "0 ports meet logic with no buffer or pad between".
``slack``: setup +5.9 ps at SS (``u_channel3/fifo_fill[0]`` to the fill monitor), hold
+10.5 ps at FF (a scan hop inside the line station). ``ir``: 1.07% on VDD and 1.08% on VSS
at ``u_channel0``, against the top's 2%. ``drc``: no judged marker; the deck ran on 267
windows, and 327,683 markers lie in 15 rules that stock blocks break too.

The figure record was renewed by a run of the top's slack check with ``--record`` on the
same layout, and the file committed; the top's whole run after that is in the section
"Top after the record".

Own checks
~~~~~~~~~~

``make own-checks`` on the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Verdict
   * - Clock budget, channel flops / SRAMs
     - 273.3 / 282.1 ps against 280 +/- 20
     - pass
   * - Clock budget, scheduler flops / SRAMs
     - 238.1 / 235.3 ps against 240 +/- 20
     - pass
   * - Latest clock pin, SS / FF
     - 626.8 ps (an SRAM of ``u_channel2``, estimate) / 370.8 ps, against 640
     - pass
   * - Skew across the hierarchy, SS / FF
     - 57.6 / 50.9 ps against 120
     - pass
   * - Skew in a partition, channel / scheduler, SS
     - 22.7 / 23.6 ps against 60
     - pass
   * - Port registers against their stations, SS / FF
     - 54.1 ps (532 of 4,105 pins over) / 34.8 ps, aim 40
     - miss at SS, listed (``clock_skew_port_ss``)
   * - Flat timing, setup SS / hold FF, func and shift
     - -4.9 ps at ``u_timer.sync_q`` (func) / +9.5 ps
     - setup miss in func, listed (``flat_timing_setup_func_ss``)
   * - Hold cells, channel / scheduler / top
     - 6.38% / 6.60% / 4.45%, under 7%
     - pass
   * - SLVT share, channel / scheduler / top / all
     - 5.0% / 10.7% / 22.0% / 8.0%, at most 28%
     - pass
   * - IR split, VDD / VSS
     - 1.38% / 1.32% against 2.5%
     - pass

The floorplan and scan check, the scan shift simulation (44 chains, 1,961 bits each) and
the four-state simulation (13 outputs known from cycle 6) passed in the same run. Both
misses were not in the open items when the run started, so the run ended with
``OWN CHECKS FAIL: 2 problems``, and ``make`` stopped before ``own-checks-fails``; that
target ran afterwards on the same build and passed (every check rejected its broken
input). The misses are listed now, with their reasons.

The port skew at SS is the offset that the top's clock sets on purpose: the return
stations 25 ps and the other top groups 15 ps before the common time, and every channel
one delay cell after it for its client inputs (run record "Hold closure of the top").
The flat setup miss is the ``frame_sync`` input, whose 370 ps budget flat timing counts
from the mean of every register, about 15 ps later than the top's own mean; the top's
sign-off passes the path with +10.6 ps.

Hand-off and flat timing of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` built every view of the three levels into ``build/handoff`` and read each
back in another program: 22 lines of ``build/handoff/readback.txt``, all ``pass``
(Liberty and LEF in OpenROAD, GDS in KLayout, netlists, SPEF and SDC in OpenSTA).
``make flat-timing`` on those views (OpenSTA, the layout tool's extraction):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +8.2 at ``u_channel0/u_ingress.lane_data[227]``
     - +22.8
   * - func, FF
     - +135.4
     - +3.7 at ``u_channel2/u_ingress.valid_port[4]``
   * - shift, SS
     - +2,023.5
     - +23.7
   * - shift, FF
     - +2,999.7
     - +2.5 at ``u_channel2/u_ingress.valid_port[4]``

28 of 251,434 drivers have no parasitics in that run. The two flat runs differ on the
``frame_sync`` path: the own check reads the sign-off's parasitics, the hand-off's run the
layout tool's.

What was not run
~~~~~~~~~~~~~~~~

- ``signoff run --release`` at any level, and another ``make signoff`` from a clean clone
  with the renewed record: the top did not give SIGNOFF PASS in the clean-clone run, and
  the two own-check misses stand, so release 1.0 was not made.
- The mutant and coverage figures are the whole runs' own (channel 30/30 and 20/20,
  scheduler 29/30 and 19/20, top 30/30 and 19/20; lines and branches 99.4/99.4%,
  100/97.6% and 98.8/97.7%).

Top after the record
~~~~~~~~~~~~~~~~~~~~

A whole run of ``rac_top`` (``signoff run signoff/rac_top.toml -j 8``, 00:16 to 01:20
UTC) on the same build of the clean clone, with the renewed ``runs/signoff.csv``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rac_top: 31 passed; not applicable: frozen, antenna, faults

Every level has now given SIGNOFF PASS on the layout of commit cb87848: the partitions in
the ``make signoff`` run, the top in this second run after the record was renewed.
