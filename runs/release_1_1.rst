Release 1.1
===========

Release 1.1 recovers hold cells through the clock structure and repairs the hand-off of
release 1.0. Its candidate, commit f3601af, passes the sign-off command at every level
and misses two of the project's own checks, so it is not a release yet and is not tagged.

Candidate f3601af
-----------------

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

What was not run
----------------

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
