First scan shift and four-state runs
====================================

The scan shift check ran on the placed netlists of the first placement, and the four-state
check on the RTL and on the synthesized netlists of the same day. Every chain shifts with
the length that the stitcher listed, and no control output of ``rac_top`` is unknown once
the resets have acted. Each check also failed, as it must, on a bad input made for it.

Scan shift
----------

``make scan-shift`` traces each chain back from its ``scan_out`` bit through the netlist
and compares the trace with ``scan_chains.txt``. It then shifts a pattern through every
chain in simulation, with ``scan_en`` and ``test_mode`` at 1, both resets held high and the
kit's cell models. The pattern is a walking one, a walking zero and a pseudo-random tail,
64 bits longer than the longest chain. A chain passes when every bit arrives at
``scan_out`` exactly its listed length of cycles later, with the polarity that the netlist
gives. The polarity is the parity of the inversions on the path, which are the flops
themselves and any inverters that the placement's repair put in.

The top runs with the partitions' placed netlists under it, so its check covers all 44
chains from the pins. The fabric clock runs at 7 ns against 5 ns for ``clk`` there,
because a chain that crossed between the domains would then drop bits.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Lengths
     - Polarity
   * - ``rac_channel``
     - 0 to 7
     - ``clk``
     - 1404 (0, 2, 5), 1405 (1, 3, 4, 6, 7)
     - true for 1404, inverting for 1405
   * - ``rac_sched``
     - 0 to 7
     - ``clk``
     - 1065
     - inverting
   * - ``rac_top``
     - 40, 41
     - ``clk``
     - 1887, 1888
     - inverting, true
   * - ``rac_top``
     - 42, 43
     - ``fabric_clk``
     - 186, 186
     - true, true

In the top, chains 0 to 31 are those of ``u_channel0`` to ``u_channel3`` and chains 32 to
39 those of ``u_sched``, with the same lengths and polarities as the levels alone. The
placement put inverters on many chains, but always an even number. Channel chain 0, for
example, holds 86 inverters besides its 1404 flops, and the top adds six to each of
chains 24 and 26 to 29. Every chain with an odd length therefore inverts.

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 1469 bits each
   SCAN SHIFT PASS: 8 chains, 1129 bits each
   SCAN SHIFT PASS: 44 chains, 1952 bits each

The three levels take 25 s together, most of it for the top.

Four-state reset check
----------------------

``make four-state`` simulates ``rac_top`` in four states, first as RTL and then as the
synthesized netlists of the top and both partitions. All inputs are known from the start.
Both resets are low from time 0, as at power-up, and rise after eight fabric cycles at
times away from either clock edge. Later the main reset is pulsed alone for 12 cycles, then
the fabric reset alone for four fabric cycles. The client lanes carry known pseudo-random
words, ``frame_sync`` pulses every 256 cycles, and six AHB transfers run (a fabric write,
reads of ``ID``, ``STATUS`` and ``DROP_COUNT_0``, an access that gets ERROR, and a read of
``FILL_0``). The run lasts 600 cycles of ``clk`` after the release.

The outputs are sampled at the falling edge of their own clock. The rule is as follows:

- ``clientK_credit``, ``clientK_credit_init`` and ``line_valid`` must be known from the
  sixth rising edge of ``clk`` after ``rst_n`` falls, which is the bound that the
  specification gives for ``clientK_credit_init``.
- ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` must be known from the second rising edge of
  ``fabric_clk`` after ``fabric_rst_n`` falls, the bound given for ``ahb_hreadyout``.
- ``line_data`` follows the rule of ``line_valid`` in every cycle in which ``line_valid``
  is not high.
- Nothing may become unknown afterwards, through the later resets included.

.. list-table:: First known sample, in edges of the output's clock
   :header-rows: 1

   * - Output
     - Allowed
     - RTL
     - Netlist
   * - ``clientK_credit``, ``clientK_credit_init``
     - 6
     - 5
     - 4
   * - ``line_valid``, ``line_data``
     - 6
     - 2
     - 1
   * - ``ahb_hreadyout``
     - 2
     - 1
     - 2
   * - ``ahb_hresp``
     - 2
     - 1
     - 1
   * - ``irq``
     - 2
     - 2
     - 1

The netlist settles a cycle apart from the RTL in places, within the bounds both ways. No
sample was unknown after its bound. The two runs take 6 s together.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - What the check reported
   * - ``scan-shift-fails``
     - ``rac_channel`` netlist whose flop ``u_sigma_delta.head_before[183]`` takes its
       scan input from the net before ``u_sigma_delta.head_before[178]``, which drops that
       flop from chain 3
     - The trace found 1404 flops against 1405 listed and one flop on no chain. The
       simulation failed chain 3 alone, 722 of 1469 bits wrong.
   * - ``four-state-fails``
     - RTL copy without the reset value of ``client_credit_init`` in ``chan_ingress``
     - All four ``clientK_credit_init`` outputs unknown up to cycle 29, 92 samples
       after the bound, and nothing else.

.. code-block:: text

   MISMATCH chain 3 shift 1407: scan_out 1, expected 0
   CHAIN 3 length 1405 true: 722 of 1469 bits wrong, FAIL
   SCAN SHIFT FAIL: 1 of 8 chains

   UNKNOWN client0_credit_init in cycle 6 after its reset fell
   FOUR STATE FAIL: 92 unknown output samples after the reset settled

What went unchecked
-------------------

The channels stay disabled in the four-state run, since no rate change is committed, so
``line_valid`` is never high and ``clientK_credit`` stays 0. Data outputs
(``ahb_hrdata`` and ``line_data`` under a high ``line_valid``) are not checked. Both
checks run without delays, so hold races in the clock network would show only as a
failing shift, and the placed netlist has no clock tree yet. A netlist whose chain mixes
the two clocks was not tried as a bad input, although the trace compares each flop's
clock with the chain's and the simulation runs the clocks at different rates.
