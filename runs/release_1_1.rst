Release 1.1
===========

Release 1.1 recovers hold cells through the clock structure and repairs the hand-off of
release 1.0. Its release run, commit df7fd16 (tag ``v1.1``), passes the sign-off command at every
level, with its release bars, and the project's own checks. An earlier candidate, commit f3601af, missed the latest
flop and one line output, and the sections after the release run keep its record.

Release run of commit df7fd16
-----------------------------

One ``make signoff`` from a clean clone of commit df7fd16 with an empty ``build/`` ran from
03:20 to 04:38 UTC, with ``SIGNOFF_JOBS=12``:

.. code-block:: text

   SIGNOFF PASS rac_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_top: 30 passed; not applicable: lock, frozen, antenna, faults
   SCAN SHIFT PASS: 44 chains, 1961 bits each
   FOUR STATE PASS: 13 outputs known from cycle 6 of clk and 2 of fabric_clk
   PASS  clock_insertion_ss  610.3 ps (at most 640) at u_channel2/u_fifo.g_row[14].data[60]$_DFF_P_, late arrival
   PASS  clock_skew_port_ss  36.9 ps (aim 40) at u_sched/ret0_data[146], 0 of 4105 pins over
   PASS  flat_timing_setup_func_ss  3.9 ps (parasitics extracted by the sign-off)
   PASS  flat_timing_hold_func_ff  3.4 ps (parasitics extracted by the sign-off)
   PASS  hold_buffers_rac_top  5.50% (under 7), 3619 buffers of 216.4 um2 in 3936.7 um2
   OWN CHECKS PASS

The clone has no locked files beside it, so its lock check is not applicable; the lock
check passes at every level in the working tree. The only pending row is
``credit_loop_14``, which ``make credit-loop`` judges.

Three changes after f3601af made it, each found by reading the paths and the layout.

The top's trunk ran just below the partitions' clock pins, in the top third of the
corridor, where the channel buses use 40 to 50 M6 wires in every 4 um west of the
scheduler. The router put 36 um of the west trunk's second net and 13 um of the root net
on M4, and the west channels' pins came 22 ps after the east ones at SS (329.2 against
307.3 ps late arrival, no delay cells on either side). The west set the common time, and
the east channels sat on full delay cells 5 to 10 ps after it. At 10.8 um above the
corridor's edge, where M6 is nearly free, the west came 20 ps earlier.

The full delay cell (``BUFx2`` in RVT, about 29 ps at SS with its wire) was too coarse for
the east channels, which needed 5 to 9 ps, and the limit of 4 ps early forced a full cell
on them. The ECO's balance may now end a chain with ``BUFx2`` in LVT (17 ps) or SLVT
(10 ps), for the partitions against the limit and for the top's groups toward their
offsets. Both changes together took the flow's latest flop from 637.8 to 608.6 ps.

The SLVT and LVT cells of every level move to a higher threshold flavour after the ECO
where every path through them keeps 30 ps of setup in the flow's timing. Clock cells,
held cells and (through the dont-use list) hold cells keep theirs. The flavours share a
layout, so no wire changes. The swaps were 3,531 in the channel, 2,414 in the scheduler
and 6,919 at the top, and the SLVT share fell to 1.9%, 6.6% and 7.4%. The review of these
changes (Eufaula-RAC design review, rows D10 to D16) found that recovery at the top first
ignored the 20 ps that the repair adds to the ``frame_sync`` budget, which df7fd16 fixed.

.. list-table::
   :header-rows: 1

   * - Figure (release runs)
     - f3601af
     - df7fd16
   * - Setup at SS, channel / scheduler / top
     - +13.8 / +0.6 / +7.9 ps
     - +13.8 / +0.6 / +5.0 ps
   * - Hold at FF, channel / scheduler / top
     - +8.2 / +9.4 / +11.0 ps
     - +8.2 / +9.4 / +10.7 ps
   * - ``power_mw``, channel / scheduler / top
     - 80.06 / 29.54 / 374.74
     - 79.95 / 29.45 / 373.70
   * - Cell area, top
     - 3,983.5 um2
     - 3,936.7 um2
   * - Wire length, top
     - 640.9 mm
     - 637.7 mm
   * - Hold cells, channel / scheduler / top (own check)
     - 1.38% / 3.77% / 5.85%
     - 1.38% / 3.77% / 5.50%
   * - SLVT share, channel / scheduler / top (own check)
     - 6.2% / 10.5% / 19.4%
     - 1.9% / 6.6% / 7.4%
   * - Latest flop at SS, late arrival (own check)
     - 649.4 ps
     - 610.3 ps
   * - Skew across the hierarchy, SS / FF
     - 58.3 / 52.4 ps
     - 62.5 / 52.3 ps
   * - Port registers against their stations, SS / FF
     - 36.6 / 34.4 ps
     - 36.9 / 34.5 ps
   * - Flat setup at SS, client inputs / elsewhere
     - +0.13 / -1.3 ps
     - +3.9 ps (``u_channel0`` ``lane_data[181]``) / passes
   * - Flat hold at FF
     - +8.2 ps
     - +3.4 ps (``line_data[688]``)
   * - Static IR drop, top VDD / VSS
     - 1.08%
     - 1.07% / 1.08%

The channel's and the scheduler's layouts differ from f3601af only by the leakage
recovery, so their slack, area and wire are unchanged. The flat hold at FF moved to the
line outputs: the line groups sit on the common time at SS but 8 to 12 ps before
``u_channel1`` at FF, since a full RVT delay cell is about 2.0 times slower at SS than at
FF against 1.75 for the trunk (review row D11). The channel keeps its client window of
-30 ps, and its client inputs pass two or three ``HB`` cells (254 ps at SS at
``lane_data[181]``), which is why their flat setup stays short of +20 ps.

Hand-off of the release run
---------------------------

``make handoff`` and ``make flat-timing`` ran on the release build after the sign-off
(04:38 to 05:13 UTC). Every view reads back, the resolved SDC of every level, mode and
corner gives the project's port slacks within 0.0010 ps, and the netlists and SPEF are the
sign-off's own files, with the 49 drivers without parasitics all listed. The flat timing
of the hand-off in OpenSTA:

.. code-block:: text

   mode   corner  setup ps  failing   hold ps  failing  parasitics
   func   ss           6.1        0      17.1        0  49 of 222621 drivers unannotated
   func   ff         152.9        0      -3.5        5  49 of 222621 drivers unannotated
   shift  ss        1813.5        0      16.7        0  49 of 222621 drivers unannotated
   shift  ff        2924.9        0      -4.2        5  49 of 222621 drivers unannotated

The five hold misses at FF are four client ``valid_port`` inputs of ``u_channel2``
(-3.5 to -0.7 ps) and the hop from ``u_channel1`` into its ``return_valid`` station
(-0.25 ps). The own flat check reads the same netlists and parasitics in the layout tool's
timer and passes with +3.4 ps. At ``valid_port[1]`` the gap is 21.7 ps on the flow's own
extraction: each timer's ``at_mean_arrival`` picks a different register nearest the mean
(14 ps apart at FF), and the two time the ``clk`` port's driving cell at 6.4 and 20.4 ps
(Eufaula-RAC design review, row H2). An integrator whose timer agrees with OpenSTA sees
these five misses, which are open. Their fix is more hold on the client valid inputs inside
the channel, whose setup then pays about three times as much at SS, and a hold margin at
the top that covers the timers' gap; neither was run. The run record "Client inputs and
the flat timing of the hand-off" later traced the gap to OpenSTA's reading of the nets that
cross a partition's edge, which it timed without their wires; with those nets stitched,
the flat timing of these same views passes every mode and corner, with +16.2 ps of hold at
FF at the client inputs.

What was not run
----------------

``signoff run signoff/LEVEL.toml --release`` ran on the release build from the working tree,
where the locked files lie beside it (04:38 to 05:35 UTC):

.. code-block:: text

   SIGNOFF PASS rac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_top: 31 passed; not applicable: frozen, antenna, faults

The route gate and the equivalence of the routed netlists of CI pass on the release build
(all three EQUIVALENT). ``.ci/run`` ran on a clean clone of commit 882b440, which builds
the same layouts as df7fd16, with an empty HOME and ``CI=true``, from 05:37 to 06:02 UTC,
and passed every step.

Earlier candidate f3601af
-------------------------

One ``make signoff`` from a clean clone of commit f3601af with an empty ``build/`` ran from
22:45 to 23:45 UTC, with ``SIGNOFF_JOBS=12``:

.. code-block:: text

   SIGNOFF PASS rac_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_top: 30 passed; not applicable: lock, frozen, antenna, faults
   SCAN SHIFT PASS: 44 chains, 1961 bits each
   FOUR STATE PASS: 13 outputs known from cycle 6 of clk and 2 of fabric_clk
   MISS  clock_insertion_ss  649.4 ps (at most 640) at u_channel2/u_fifo.g_row[14].data[60]$_DFF_P_, late arrival
   MISS  flat_timing_setup_func_ss  -1.3 ps at line_data[889], 1 endpoints below 0 (rac_top 1), TNS -1.3 ps
   OWN CHECKS FAIL: 3 problems

The third problem was the pending row of the port skew, which now passes (36.6 ps at SS
against the 40 ps aim) and has been taken off the list. The two misses are listed in
``signoff/pending`` with these figures, and ``make own-checks`` on the same build at commit
ef9480e then printed ``OWN CHECKS OPEN: 2 misses, each in signoff/pending``. The lock check, which the clone cannot run without
the locked files beside it, passes at every level in the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rac_channel``
     - ``rac_sched``
     - ``rac_top``
   * - Setup at SS / hold at FF
     - +13.8 / +8.2 ps
     - +0.6 / +9.4 ps
     - +7.9 / +11.0 ps
   * - Cell area
     - 7,298.9 um2
     - 5,497.4 um2
     - 3,983.5 um2
   * - Hold cells (own check)
     - 1.38%
     - 3.77%
     - 5.85%
   * - ``power_mw``
     - 80.06
     - 29.54
     - 374.74
   * - Static IR drop
     - 0.48%
     - 0.26%
     - 1.08%
   * - Wire length
     - 371.0 mm
     - 422.6 mm
     - 640.9 mm
   * - SLVT share (own check)
     - 6.2%
     - 10.5%
     - 19.4%

The own clock report on the sign-off's parasitics: channel mean 283.1 ps (SRAMs 284.5 ps)
and scheduler 238.8 ps (243.2 ps) at SS, inside their budgets; skew 37.0 ps in a channel
and 19.6 ps in the scheduler; 58.3 ps across the hierarchy at SS and 52.4 ps at FF; port
registers within 36.6 ps of their stations at SS and 34.4 ps at FF; the latest flop at
649.4 ps at SS (late arrival), over the 640 ps limit. Flat timing on the sign-off's
parasitics passes both modes at FF and the shift mode at SS. In the functional mode at SS
one line output misses setup by 1.3 ps and the client inputs have +0.13 ps (``u_channel0``
``lane_data[181]``); the worst flat hold is +8.2 ps at FF, at SRAM write data in the
channels.

The latest flop
---------------

The channel's own tree puts its last flop 23 ps above its mean (306.4 against 283.1 ps at
SS), and ``u_channel2`` sits 11 ps after the top's common time on the one delay cell that
keeps it no more than 4 ps early. The flat report reads the latest flop 11 ps above the
flow's own figure (649.4 against 638.4 ps), so the flow has to reach about 628 ps. Two
attempts after the run, in the flow only:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Latest flop in the flow (SS)
     - Result
   * - A fine delay cell (``BUFx2`` in SLVT, about 12 ps) in the top's balance in place of
       a full one where the full one overshoots
     - 633.4 ps with the swap; the balance then added a second fine cell, and with a
       smaller step no swap was made (638.2 ps)
     - not enough, not kept
   * - The channel's tree bounded to 30 ps of skew (50 ps before)
     - 711.9 ps: the tree came out two levels deeper (channel mean 367.6 ps at SS), and the
       channel's setup fell to +2.4 ps
     - worse, not kept

A bound on the channel's last flop in its own budget, or a shallower tree for the FIFO rows
that hold the latest flops, is the next step (Eufaula-RAC design review, row D2).

The line output
---------------

``line_data[889]`` passes the top's own sign-off, whose worst setup is +7.9 ps. Flat
timing counts the output from the register nearest the mean of every register, which
shares less of the clock tree with the line station than the top's own reference does.
An ECO that repairs the line outputs against a budget 20 ps tighter, as the top already
does for ``frame_sync``, took the line outputs out of the worst flat paths in the flow
(flat timing on the flow's own extraction, top setup +11.7 ps in its own timing), and left
the client input ``lane_data[181]`` of ``u_channel0`` at -0.2 ps there. It was not run
through sign-off and was not kept.

Hand-off of the candidate
-------------------------

``make handoff`` and ``make flat-timing`` ran on the candidate's build after the sign-off
(00:26 to 00:36 UTC, with the list of drivers without parasitics brought up to the
candidate's netlists in commit 0bc2d38). Every view reads back, the resolved SDC of every
level, mode and corner gives the project's port slacks within 0.0005 ps, and the netlists
and SPEF are the sign-off's own files. The flat timing of the hand-off in OpenSTA:

.. code-block:: text

   mode   corner  setup ps  failing   hold ps  failing  parasitics
   func   ss           0.3        0      11.3        0  49 of 223485 drivers unannotated
   func   ff         147.5        0      -4.0       15  49 of 223485 drivers unannotated
   shift  ss        1919.1        0       9.8        0  49 of 223485 drivers unannotated
   shift  ff        2942.9        0      -5.2       15  49 of 223485 drivers unannotated

The hold misses at FF are the client ``valid_port`` inputs of ``u_channel1`` and
``u_channel2`` (-4.0 ps) and the top's return registers (-2.5 ps). The own flat check reads
the same netlists and parasitics in the layout tool's timer and passes hold at FF with
+8.2 ps, so the timers differ by about 12 ps there. An integrator whose timer agrees with
OpenSTA sees those misses. They are open (Eufaula-RAC design review, row H2).

What was not run on f3601af
---------------------------

``signoff run signoff/LEVEL.toml --release`` was not run on this candidate, since the own
checks do not pass. CI's steps after the route gate (early sign-off, the checks' bad-input
runs and the equivalence of the routed netlists) were run by hand on the candidate's build
and pass; ``.ci/run`` itself was not run.

Earlier candidate e477d44
-------------------------

An earlier candidate, commit e477d44, ran ``make signoff`` from a clean clone (21:17 to
22:24 UTC) and was not signed off:

.. list-table::
   :header-rows: 1

   * - Level or check
     - Verdict
     - Items that failed
   * - ``rac_channel``
     - SIGNOFF FAIL
     - ``record`` (cell area and wire length had moved)
   * - ``rac_sched``
     - SIGNOFF FAIL
     - ``electrical`` (``ret0_valid`` without a port buffer), ``record``
   * - ``rac_top``
     - SIGNOFF FAIL
     - ``slack`` (hold -9.6 ps at FF), ``levels``, ``record``
   * - Own checks
     - OWN CHECKS FAIL
     - ``clock_insertion_ss`` 664.6 ps, flat hold -9.6 ps at FF, flat setup -8.0 ps at SS,
       port skew 54.8 ps at FF

The run record "Hold repair without padding" gives the causes and what changed for
f3601af. The record figures of every level were written again with the sign-off's
``--record`` on the layouts of 8f8fc1e, which f3601af builds alike.
