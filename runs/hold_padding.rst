Hold repair without padding
===========================

After the scan chains were ordered by clock branch, the top's flow missed setup at SS by
8.9 ps at the client inputs of ``u_channel0``, and most hold cells of every level sat on
endpoints that had met the hold margin before the repair ran. The router's hold repair
pads such endpoints against coupling and variation, by up to 0.6% of the cell area and
up to 3% where skew is set on purpose. The logs show it plainly: in the channel's ECO five
endpoints missed the margin and 328 cells went in, and in its global-route stage 17 missed
and 889 went in. A second hold repair on the routed top, with no endpoint below the margin,
added 1,531 cells (2.2% of the top's area) and took 15 ps of setup at FF.

The flow keeps a hold margin of 10 ps in every level for the gap to sign-off and to flat
timing, so in the partitions the padding bought nothing that a check asks for. The stages
after placement now read the layout tool's own options from one file, and hold repair
there repairs only the endpoints below the margin (the tool's notes are in ``tools/``).

First try: no padding anywhere
------------------------------

With padding off at every level, the channel's client inputs carried less hold delay, and
the top's client inputs had 6.2 ps of hold at FF in the top's own timing. We widened the
channel's client window from -30 to -36 ps and held every partition at least 12 ps after
the top's common time, which gave ``u_channel0`` and ``u_channel1`` one 29 ps delay cell.
A third variant took the channel's hold cells from LVT (about 1.9 times slower at SS than
at FF in isolated chains, against 2.1 to 2.2 for RVT). It doubled the channel's hold area
to 2.72% and left the top's client inputs 1.05 ps of hold at FF, so it was dropped.

The flow looked closed at every level, and ``make signoff`` on a clean clone of commit
e477d44 found three problems:

.. list-table::
   :header-rows: 1

   * - Check
     - Result at e477d44
     - Cause
   * - Top ``slack``, hold at FF
     - -9.6 ps, 17 endpoints
     - Scan hop ``g_channel[3].u_data_last`` to ``u_return_data`` SI, from the ``u_sched``
       branch into the return3 station. The flow read +14.6 ps, with the capture clock
       28 ps earlier than the sign-off's extraction gives it.
   * - Own ``clock_insertion_ss``
     - 664.6 ps against 640 ps
     - The extra delay cell of ``u_channel1``, whose latest flop sits 22 ps above its mean.
   * - Own flat timing, setup at SS
     - -8.0 ps at ``u_channel3`` client input, 8 endpoints
     - Flat timing counts the client inputs from the mean of every register, about 23 ps
       later at SS than the top's own mean. The wider window bought hold in the top's own
       timing and cost setup where flat timing is short.
   * - Scheduler ``electrical``
     - ``ret0_valid`` meets logic with no buffer
     - Placement had left a buffer on the port, which the port-buffer step counted as its
       buffer, and the tree stage's repair took it out.

We also reviewed the change by working cases through it at SS and FF (Eufaula-RAC design
review, rows D1 to D9). The review found the same flat-timing and insertion problems from
the flow's layouts.

What was kept
-------------

The partitions keep hold repair without padding. The top pads again (``hold_padding`` in
its settings), since its flow reads some clock branches 28 ps apart from the sign-off.
The balance limit is back at 4 ps, and the window at -30 ps. Windows of -33 and -35 ps in
between gave the top's own timing 3.3 and 10.9 ps of hold at FF at the client inputs and
flat timing +5.2 and -3.7 ps of setup at SS (flat timing on the flow's own extraction),
so no window pleased both sides by a margin. A buffer that placement leaves on an input
port is now held, so that repair keeps it.

Figures of the flow at ``5_eco`` (extracted wires). The first column is commit eff6078,
the second the first try (e477d44), the third commit 8f8fc1e.

.. list-table::
   :header-rows: 1

   * - Level, figure
     - eff6078
     - e477d44
     - 8f8fc1e
   * - ``rac_channel`` hold cells
     - 2.28%
     - 1.42%
     - 1.25%
   * - ``rac_channel`` setup SS / hold FF
     - +6.4 / +11.7 ps
     - +14.1 / +9.7 ps
     - +15.0 / +10.1 ps
   * - ``rac_sched`` hold cells
     - 4.52%
     - 3.51%
     - 3.68%
   * - ``rac_sched`` setup SS / hold FF
     - +4.6 / +12.1 ps
     - +0.9 / +9.9 ps
     - +1.5 / +9.9 ps
   * - ``rac_top`` hold cells
     - 4.82%
     - 0.34%
     - 4.37%
   * - ``rac_top`` setup SS / hold FF
     - -8.9 / +11.9 ps
     - +16.3 / +8.4 ps
     - +7.2 / +11.4 ps
   * - Top client inputs in the top's own timing, setup SS / hold FF
     - -8.9 / n/a
     - +23.1 / +12.0 ps
     - +11.7 / +17.6 ps
   * - Flat timing on the flow's extraction, setup SS / hold FF
     - not run
     - -4.0 / -6.0 ps
     - -0.0 / +6.4 ps

The hold cells in this table are the cells that hold repair named, as the flow counts
them. The own hold-buffer check also counts every delay cell (``HB*``) that other repairs
placed, which at the top are mostly slew buffers. The figures of the release run are in
the run record "Release 1.1".

The scheduler's worst setup at SS is +1.5 ps in the flow, at ``line_data`` outputs driven
by an ``INVx1`` from the crossbar's registers, which the ECO's setup repair left there.
Flat setup at the client inputs stays at about zero on the flow's extraction, and moving
it needs a reference for the client inputs that earns credit for the clock path that it
shares with the capture registers. That was not tried.
