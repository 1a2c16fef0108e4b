Flat timing at the frame_sync pin
=================================

The release build of commit cb87848 passed the top's sign-off, and flat timing on the
sign-off's parasitics missed setup at one endpoint
(``build/own/flat_timing/func_ss/paths.txt``)::

   Startpoint: frame_sync (input port clocked by clk)
   Endpoint: u_timer.sync_q$_SDFF_PP0_
                           0.00    0.00   clock clk (rise edge)
                         603.24  603.24   clock network delay (propagated)
                         370.00  973.24 ^ input external delay
      1    6.79   29.47   10.53  983.76 ^ frame_sync (in)
      1    6.99   18.24   25.06 1008.82 ^ max_length3387/Y (BUFx6f_ASAP7_75t_SL)
      1    7.59   19.05   23.70 1032.52 ^ load_slew3174/Y (BUFx6f_ASAP7_75t_SL)
      1    7.25   61.55   54.14 1086.66 ^ load_slew19510/Y (BUFx2_ASAP7_75t_R)
      1    2.24   19.64   35.12 1121.78 ^ _20485_/Y (AND2x2_ASAP7_75t_SL)
      1    0.60   10.90   28.67 1150.45 ^ hold21648/Y (BUFx2_ASAP7_75t_R)
                                1150.49   data arrival time
                         677.90  677.90   clock clk (rise edge)
                         508.70 1186.60   clock network delay (propagated)
                         -20.00 1166.60   clock uncertainty
                           0.00 1166.60   clock reconvergence pessimism
                         -20.98 1145.61   library setup time
                                  -4.87   slack (VIOLATED)

The top's own sign-off passed the same path with +10.6 ps at SS, and its hold with
+42.2 ps at FF (``timing/func/FF/sta.tsv`` of that run).

Cause
-----

- The reference. Both runs count the 370 ps budget from the register whose clock arrival
  lies nearest the mean arrival. Flat, that is a partition register: the launch side is its
  clock path late (603.2 ps), the capture side the top register's early (508.7 ps), and
  the two share no part of the tree that the report credits (clock reconvergence
  pessimism 0.00). The 5% derates on about 550 ps each side and the later mean of the
  partitions' registers give 94.5 ps between the two edges, against 79 ps in the top's
  own run, where the reference is a top register.
- The path. The register sat at x = 194 um in the corridor beside ``u_channel0``, about
  190 um from its pin on the west edge: three buffers, one of them a ``BUFx2`` R cell at
  54 ps, and a hold buffer of 28.7 ps that the top's sign-off does not need (+42.2 ps of
  hold at FF).
- The flow. The configuration of the top's ECO held a setup margin of 25 ps, but the ECO
  stage repaired with the common margin of 5 ps; the variable was never read. The gap
  between the flow's and the sign-off's parasitics that the margin was set against
  (13 to 20 ps) was therefore not covered on this build.

Attempt 1: the register beside its pin
--------------------------------------

The floorplan put ``u_timer.sync_q`` in the region of the reset synchronizers around the
west pins. The scan swap replaces each flop by a new instance and dropped its region;
the swap now carries a flop's region over (every level; the partitions' results did not
change). With the register held beside the pin, global placement came out different
across the whole top, and the ECO ended at -19.9 ps of setup in the flow's own timing,
with hold cells at 6.48% of the cell area (2.95% before) and the group means at FF
59.6 ps apart (32.7 before): the scheduler's branch came out 26 ps later and set a later
balance target, and the first return group stayed 16 ps behind it. The region was
taken out again.

Attempt 2: the ECO repairs against the flat gap
-----------------------------------------------

The ECO now reads its own margins (25 ps setup, 10 ps hold), and before its setup and
hold repair it sets the budget of each input that top registers capture 20 ps larger
than the SDC's (``frame_sync``: 390 ps; 20 ps covers the 15.5 ps measured between the
two runs). Hold repair keeps to that budget, so it puts no buffer on the path that setup
cannot spare. The SDC is read again before the stage's figures.

Result on the build of this change (the partitions unchanged; the top rebuilt from its
floorplan, which came out the same as the release build's up to the ECO's repair:
balance targets 565.9 and 560.5 ps, 12 delay cells, as before). The ECO's repair left 20
endpoints short of the 25 ps margin (flow's own timing: setup +5.6 ps at SS, hold
+10.6 ps at FF, 1,943 hold cells, 2.96% of the top's cell area). The hold buffer on the
``frame_sync`` path is gone; the path is now ``frame_sync`` - three buffers -
``_20485_`` (AND2) - ``u_timer.sync_q``.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (cb87848)
     - After
   * - Top's sign-off, ``slack`` and ``electrical`` alone: worst setup / hold
     - +5.9 / +10.5 ps
     - +6.4 / +10.5 ps, both pass
   * - Top's sign-off at ``u_timer.sync_q``: setup at SS / hold at FF
     - +10.6 / +42.2 ps
     - +37.4 / +29.0 ps
   * - Flat, func SS, setup: worst endpoint
     - -4.9 ps at ``u_timer.sync_q``
     - +0.01 ps at ``u_channel3/u_ingress.lane_data[227]`` (``u_timer.sync_q`` not among
       the 20 worst, the 20th at +13.2 ps)
   * - Flat, func FF, hold
     - +9.5 ps
     - +6.3 ps at ``line_data[353]``

The flat setup check now passes, but its worst endpoint, a client input of
``u_channel3``, has no margin left: it was +2.4 ps before, and moved 2.3 ps with the
capture clock of that channel, which the ECO's changes beside the tree shifted. That path
runs through the channel's own hold cells on the client input (two ``HB4xp67`` at about
105 ps each at SS in every channel copy), which only a new channel layout can change;
listed as a weakness, not changed here.
