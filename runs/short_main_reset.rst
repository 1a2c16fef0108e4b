Short main resets, a refused commit and the fabric scan chains
==============================================================

Three defects came to light around short main resets, and a fourth in the scan chains of
the top. All four are mended in one new layout of the top. The partitions' netlists and
layouts are byte for byte those of the 1.2 candidate, since their RTL changed only in
assertions.

Causes and mends
----------------

**Short main resets let the scheduler's last words out.** The groups of the main domain
take the synchronized reset through one to four registers. They all enter reset within
three cycles of the fall, but the line station leaves it two to three cycles before the
scheduler. A pulse of one or two cycles at ``rst_n`` released the line station before the
scheduler had been reset, and a whole word with ``line_valid`` high, then a non-zero word
with ``line_valid`` low, reached the pins four to six cycles after the fall. The counter
stations had the same race with events from before the reset. The main reset synchronizer
(``reset_sync`` with ``MIN_CYCLES = 8``) now keeps its output low until the reset is eight
cycles old, counted from its fall by a seven-bit history of its own output. A pulse of
six cycles or more is released two cycles after the pin rises, as before, so the timing
of every longer reset is unchanged.

**The return-latency checks fired after a short reset.** ``g_return_check`` in the request
unit was disabled only while ``rst_n`` was low and when ``rst_n`` had been low exactly six
cycles before, so after a reset shorter than six cycles it expected returns of requests
that the reset had cleared. The checks in the request unit and the channel buffer, and the
top's broadcast checks, now start once the reset has been off for the whole latency that
they look back over.

**A refused commit ended OKAY when a main reset fell just after the refusal.** The main
side cleared its error response with its reset, while the fabric side still saw the
synchronized acknowledge for two fabric cycles and read the cleared response. The
response register now has no reset, like the read data beside it, so it holds from the
acknowledge until the next executed access. The sign-off's crossing entry for it now
gives that as its reason.

**Five synchronizers were in the fabric scan chains.** The scan swap kept out flops whose
names matched ``*.u_sync_*.*``, which missed the status synchronizers
``u_cdc.g_status[i].u_sync``. Their ten flops were scan flops in chains 42 and 43, and the
layout check took its list from the same setting, so it could not see them.
``scripts/synchronizers.py`` now lists every instance of ``sync_bit`` and ``reset_sync``
from the elaborated RTL, and both the scan swap and the layout check take their sets from
that hierarchy. The layout check also fails a synchronizer stage that is a scan flop and
a synchronizer with no flop in the layout. On the placement of the 1.2 candidate it
reports the ten status stages::

   rac_top: FAIL chains: the synchronizer stage u_cdc.g_status[0].u_sync.meta$_DFF_P_ is a scan flop
   ...
   rac_top: FAIL chains: synchronizer stages in chains: u_cdc.g_status[0].u_sync.meta$_DFF_P_

On the new placement it passes, with 55 stages of 24 synchronizers out of the chains (the
main synchronizer's history adds seven), and chains 42 and 43 hold 181 flops each in place
of 186.

The testbench run
-----------------

``+test=shortreset`` has three parts, which ``+part=line``, ``+part=return`` and
``+part=commit`` select alone. The line part resets the main domain for one, two and three
cycles at six phases of the fall in mid-traffic and expects the line quiet from its first
idle cycle until the first swap. The return part resets it while the line carries idle
entries and the requests of entries 120 on are in flight. The commit part sweeps the fall
of ``rst_n`` in 0.25 ns steps over a commit that ``CAL_COMPLETE`` = 0 refuses and expects
ERROR each time. Each part was run on the RTL before the mends (02c4128), on the mended
RTL (db9cce7), and on the mended RTL with one mend taken back at a time:

.. list-table::
   :header-rows: 1

   * - RTL
     - line
     - return
     - commit
   * - Before the mends
     - fails: valid word 5 cycles after the fall
     - fails: assertion ``g_return_check``
     - fails: OKAY for falls 6.00 to 8.75 ns after the address (12 of 81 points)
   * - Mended
     - passes
     - passes
     - passes
   * - Mended, old reset synchronizer
     - fails: 6 errors
     - passes, since the mended checks no longer look across the reset
     - passes
   * - Mended, old error response
     - passes
     - passes
     - fails: 12 errors
   * - Mended, old checks
     - passes
     - passes, since the reset now lasts eight cycles
     - passes

The bench now has twelve runs, the sign-off's limit, and all of them take about 12 s
together.

Layout and sign-off
-------------------

Only the top was laid out anew. Its netlist gained the seven history flops and lost no
register, and ten fewer flops became scan flops. ``make signoff`` ran on the build of
046d48b from an empty ``build/`` (23:43 to 00:36 UTC), and ``signoff run --record`` at the
top on the same build (00:37 to 01:02 UTC)::

   SIGNOFF PASS rac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 3776.6, recorded as 3879 (within 77.6)
   OWN CHECKS PASS
   AIMS: 5 met, 3 missed
   SIGNOFF PASS rac_top: 30 passed; not applicable: frozen, antenna, faults, record

A run of ``.ci/run`` on a clean clone of d9cef80 with an empty home (02:09 to 02:38 UTC)
passed, and its routed top is byte for byte the DEF that the sign-off judged.

The first top run failed only on the record, which held the 1.2 candidate's figures. The
record run wrote the new ones into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - ``rac_top``
     - 1.2 candidate (d7358f5)
     - Current layout (046d48b)
   * - Flow, setup at SS / hold at FF
     - +3.3 / +9.75 ps
     - +2.19 / +8.41 ps
   * - Sign-off, setup at SS / hold at FF
     - +11.9 / +9.8 ps
     - +23.7 / +8.4 ps
   * - Cell area
     - 3879.0 um2
     - 3776.6 um2
   * - Hold cells
     - 407 cells, 0.69%
     - 372 cells, 0.63%
   * - ``power_mw``
     - 374.01 mW
     - 373.91 mW
   * - Own flat check, setup at SS / hold at FF
     - +14.2 / +9.7 ps
     - +25.0 / +8.4 ps
   * - Client inputs, flat setup at SS / hold at FF (own check)
     - +27.3 / +17.0 ps
     - +30.9 / +16.0 ps
   * - Port registers against their stations, SS / FF
     - 35.2 / 27.5 ps
     - 30.7 / 18.2 ps
   * - Chains 42 and 43
     - 186 flops each
     - 181 flops each

The scan shift simulation passes through all 44 chains, and the layout check finds 55
synchronizer stages out of them. Power at the top is still 0.21 mW over the 373.70 mW of
release 1.1, and the channel's 80.11 mW over its 79.95 mW, both aims of 1.2.

Hand-off
--------

``make handoff`` and ``make flat-timing`` pass on the same build (01:03 to 01:33 UTC):

.. code-block:: text

   mode   corner  setup ps  failing   hold ps  failing  parasitics
   func   ss          25.5        0      20.9        0  29 of 220337 drivers unannotated
   func   ff         149.7        0       8.4        0  29 of 220337 drivers unannotated
   shift  ss        2134.6        0      20.9        0  29 of 220337 drivers unannotated
   shift  ff        3068.4        0       8.4        0  29 of 220337 drivers unannotated
   aim flat_timing_client_setup_func_ss  +29.1 ps at u_channel1/u_ingress.lane_data[209]$_DFF_P_/D (aim at least +20 ps) MET
   aim flat_timing_client_hold_func_ff  +16.2 ps at u_channel1/u_ingress.lane_data[293]$_DFF_P_/D (aim at least +10 ps) MET

``make flat-compare`` fails. It holds the hand-off's flat timing (OpenSTA on the resolved
SDC) against the own flat check (the router's timer on the project's SDC) at the 20 worst
setup and hold endpoints of either run, and 23 endpoints differ by more than 1 ps:

.. code-block:: text

   func_ss: setup     29.07     30.86          +1.79  u_channel1/u_ingress.lane_data[209]$_DFF_P_/D (clk)  FAIL
   func_ss: setup     33.81     30.01          -3.80  u_sched/u_sequencer.read_addr[7]$_SDFFE_PP0P_/D (clk)  FAIL
   shift_ss: setup   2609.31   2611.60          +2.29  u_channel3/u_fifo.g_row[8].data[102]$_DFF_P_/SI (clk)  FAIL
   shift_ss: setup   2649.00   2647.35          -1.65  scan_out[17] (clk)  FAIL
   shift_ff: largest difference 1.02 ps, differences over 1 ps: 1

We timed two of them in full in both programs. On ``read_addr[7]`` the clock paths agree
within 0.1 ps, and the data path parts at ``u_sched/_37061_`` (``AO32x1``), whose arc
from ``B1`` takes 31.89 ps in the router's timer and 28.84 ps in OpenSTA. The cell has
conditional arcs, which the two timers choose among differently. On the client and scan
ports the difference is in the port delay: both take it from the reference register
``g_channel[2].u_data_last.q[7]``, but the resolved SDC states its arrival as the top's own
timing gives it, with the partitions as views, and the own check restates it from the
flat design, 1.77 ps earlier at SS (input external delay 848.71 against 846.94 ps). On the
1.2 candidate the top's own paths filled the 20 worst with slack near 12 ps, so neither
kind was compared. Both causes lie in the programs and in the views, not in the layout,
and the comparison stays a listed miss.

Not checked
-----------

The return part of the new run rests on the design's own assertion, which a gate-level
run does not have. With the eight-cycle main reset the top can no longer give a partition
a reset short enough to reach the mended checks, so they were exercised only with the old
reset synchronizer in place. A main reset that falls after the main domain has accepted an
access, but before the fabric side has seen the acknowledge, can still end that access
OKAY. The existing run ``+test=registers`` takes either answer late in an access, and the
specification's "enters reset during the access" does not say where within the crossing
the decision falls. The release bars were not run.
