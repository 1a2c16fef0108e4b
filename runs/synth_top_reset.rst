Top synthesis and the fabric reset pin
======================================

For a while the RTL of the top took ``fabric_rst_n`` straight from the pin as the AHB
slave's synchronous reset, while the rest of the fabric domain waited for the reset
synchronizer. The constraints still held both reset pins under one set_max_delay of
677.9 ps with no hold check, as asynchronous inputs.

Synthesis of the top then missed the clock by 192 ps. Its worst path ran from ``rst_n``
through the test-mode reset multiplexer into the main-domain counters, and synthesis timed
that bound from a start some 1,250 ps after the clock edge, which left about 26 ps for the
path. Once the clock was out of reach, synthesis relaxed the whole level, and the SLVT
share rose from under 1% to 18%.

A pin that feeds synchronous logic must be timed like the inputs beside it, so we moved
``fabric_rst_n`` into the AHB group (1,000 ps on ``fabric_clk``) and left only ``rst_n``
under the bound. The top met the clock again.

The RTL has since gone back to synchronizing the pin inside the block, as the
specification now says, so ``fabric_rst_n`` is asynchronous again. It now has a bound of
its own, one fabric clock period (2,000 ps), beside the bound of one main clock period on
``rst_n``, and neither has a hold check. The top meets the clock with that too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Both pins under one bound
     - ``fabric_rst_n`` as a bus input
     - Pin synchronized, own bound
   * - Cells
     - 12,073
     - 11,813
     - 11,902
   * - Cell area (um2)
     - 1,817
     - 1,773
     - 1,789
   * - SLVT cells
     - 2,162 (17.9%)
     - 36 (0.3%)
     - 35 (0.3%)
   * - Worst slack by the layout estimate (ps)
     - -192
     - +1.6
     - +1.1

The RTL also changed a little between the second and the third run. The log lines are
in ``tools/logs/synth_top_reset.txt``.

One point stays open. The reset multiplexers in ``top_reset_sync`` are built from plain
logic, which synthesis restructures, so case analysis of ``test_mode`` does not cut the
path from ``rst_n`` to the main reset net in the functional mode. The path stays under
the 677.9 ps bound and meets it, but a multiplexer cell kept by instance, like the clock
gate, would let the timer drop it.
