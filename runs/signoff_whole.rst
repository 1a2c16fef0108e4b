Whole sign-off of every level
=============================

Each level was run through the whole sign-off command (``signoff run signoff/LEVEL.toml
-j 8 --record``), one level at a time, on the layout that ``make route route-rac_top``
builds: the partitions at commit b0a1172, the top at commit abedc2b. The
figures that the runs recorded are in ``runs/signoff.csv``, which the sign-off command
writes with ``--record`` and which is committed as it wrote it. Figures that touch the SRAMs
(their timing, power and IR drop) rest on the kit's typical-only SRAM models and are
estimates.

First runs
----------

The first whole run of the scheduler, on the layout before the partitions' ECO stage,
failed two checks:

- ``ir``: 0.564% of VDD and 0.532% of VSS against the partition's 0.5%, both at a clock
  buffer in the top row of the SRAM alley (``clkbuf_leaf_71_clk`` at 45.8, 108.8 um). The
  west M5 strap of the alley stops 1.7 um short of the core's north edge, so the alley's
  top rows were fed from one side over thin M1 and M2 rails. The floorplan now keeps
  cells out of the alley's top seven rows.
- ``drc``: 12 markers of M4.S.2 (spacing of 40 nm) at 44.11 um, all between a signal pin
  and a supply bar of the west SRAM. The kit's SRAM abstract puts its pins at x = 0 to
  0.024 um and its M4 supply bars from 0.048 um, and the GDS carried the abstract as
  metal. The kit has no layout of the SRAMs, so their cells are now empty in the GDS, and
  the sign-off takes them as black boxes with their LEF pins. A trial run of ``drc`` and
  ``lvs`` alone on the old layout with empty SRAM cells passed both.

The first whole run of the top failed ``structure`` (``ahb_htrans[0]`` is unread) and
``crossings`` (241 crossings without an entry) and was stopped. The top's sign-off file
now lists the clock-domain and reset crossings and allows the unread bit, each with its
reason, and a run of those two checks passed before the whole run was made again.

The second whole run of the top (commit 4c5bb1f, with the balance step of 29 ps) passed
slack in both modes and failed three checks. ``electrical`` listed 1,318 ports without a
buffer: the 1,316 client ports, which run straight into the channels' pins and their
own port buffers, and ``rst_n`` and ``fabric_rst_n``, which met the clears of their
reset synchronizers directly. The flow now buffers the reset pins too. ``drc`` found 12
markers of M4.S.2 between a pin and a supply bar of the kit's SRAM abstract, which the
check draws into the partitions' empty SRAM cells, and one V7 enclosure at the grid's
north-east corner. ``ir`` dropped 2.96% of VDD and 3.33% of VSS at the channels, against
the top's 2%.

The third whole run of the top (commit abedc2b) is the one recorded. The reset buffers
moved the top's placement and clock tree, and its slack check now misses by 7.9 ps of
setup on the main reset's release and by 0.65 ps of hold at three client inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS) / hold (FF)
     - IR drop VDD / VSS
     - Coverage lines / branches
     - Mutants all / control
   * - ``rac_channel``
     - SIGNOFF PASS, 27 checks
     - +12.2 / +10.0 ps
     - 0.316% / 0.245% (limit 0.5%)
     - 99.4% / 99.4%
     - 27 of 30 / 20 of 20
   * - ``rac_sched``
     - SIGNOFF PASS, 27 checks
     - +4.2 / +9.5 ps
     - 0.203% / 0.191% (limit 0.5%)
     - 100% / 96.4%
     - 26 of 30 / 19 of 20

   * - ``rac_top``
     - SIGNOFF FAIL: 26 checks pass, slack fails, ir, drc and electrical open
     - -7.9 / -0.65 ps (misses)
     - 2.96% / 3.33% (limit 2%, misses)
     - 98.9% / 97.7%
     - 30 of 30 / 19 of 20

A later whole run of the channel at commit d3378fa, with the new testbench cases (see
below), passed again: SIGNOFF PASS with 28 checks, its figures equal to the recorded ones
(record, 16 of 16).

From the channel's report::

   PASS  slack        36 of 36 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 501 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
   PASS  drc          3 of 3 items passed, 1869 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2027 s
   SIGNOFF PASS rac_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From the scheduler's report::

   slack  setup/func/SS | 0.004236 ns (at least 0), ret0_data[314] to u_request.return_data[314]$_DFF_P_/D
   slack  hold/func/FF | 0.009452 ns (at least 0), u_request.req_valid[1]$_SDFF_PP0_/QN to u_request.return_data[335]$_DFF_P_/SI
   ir     drop/VDD | 0.20314 % (at most 0.5), 1.42 mV at clkbuf_leaf_60_clk (46.98, 106.65)
   SIGNOFF PASS rac_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From the top's report::

   FAIL  slack        39 of 42 items passed, 772 s
           fail setup/func/SS: -0.007903 ns (at least 0), u_reset_sync.u_main.rst_out_n$_DFF_PN0_/QN to u_cdc.cal_wr_valid$_SDFF_PP0_/D; 11 of 11110 endpoints miss, by 0.03508 ns in all
           fail hold/func/FF: -0.000649 ns (at least 0), client1_data[93] to u_channel1/client_data[93]; 3 of 11090 endpoints miss, by 0.001196 ns in all
   OPEN  electrical   12 of 13 items passed, 770 s
           fail port_buffers: 1316 ports meet logic with no buffer or pad between: client0_credit[0], client0_credit[1], client0_credit[2], client0_credit_init, client0_data[0] and 1311 more
   OPEN  ir           0 of 2 items passed, 1240 s
           fail drop/VDD: 2.9564 % (at most 2), 20.7 mV at u_channel0 (114.81, 90.723)
           fail drop/VSS: 3.3349 % (at most 2), 23.3 mV at u_channel3 (794.526, 90.339)
   OPEN  drc          3 of 5 items passed, 2840 s
           fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (612.99, 38.41) in rac_top, (612.96, 38.41) in rac_top, (104.88, 38.41) in rac_top and 9 more; stock blocks have none
           fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (885.65, 146.47) in rac_top; stock blocks have none
           note: the deck ran on 267 of the die's 1335 windows; --seed draws others
   SIGNOFF FAIL rac_top (not signed off): 26 passed; failed: slack; open: ir, drc, electrical; not applicable: frozen, antenna, faults, record

The slack rows were added to the open items after this run had read them, so the run
prints slack as failed rather than open. Each miss is in the open items with its cause.

Own checks
----------

``make own-checks`` on the sign-off's parasitics of all three levels (top at commit
abedc2b) gives flat timing in both modes at SS and FF, every channel copy with its
parasitics by path. It misses setup at SS by 7.9 ps on the same reset path as the top's
sign-off, and hold at FF by 16.0 ps at 288 line outputs, where flat timing counts the
output delays from the mean of every register, partitions included. The clock budgets,
the skews, the latest clock pin (639.9 ps at an SRAM of ``u_channel3``, an estimate) and
the port aim (32.5 ps) pass. Hold cells take 6.38%, 6.60% and 10.95% of the cell area,
so the top misses its 7%. SLVT cells are 7.7% of all cells. The IR split adds the top's
drop to the worst partition's: 3.27% on VDD and 3.58% on VSS against 2.5%, all of the
miss in the top's grid.

Not checked
-----------

- The deck runs on a sample of each die's 10 um windows (44 of 216 in the channel, 36 of
  110 in the scheduler). Other windows were not checked.
- The SRAMs have no layout, so nothing inside them is checked by ``drc`` or ``lvs``.
- Power is from the workload run without cell delays, so glitch power is left out.
- Mutant survivors of the partitions' draws: three in ``chan_mapper`` (the slot and pick
  logic of single expansion lanes), and in the scheduler four of the whole draw and one of
  the control draw. New cases in ``+test=window`` and ``+test=calendar`` (commit 2186318)
  catch six of them: the mutant checks of the channel then caught 30 of 30 and 20 of 20,
  and of the scheduler 29 of 30 and 19 of 20 (``--only bench,mutants`` runs; the
  partitions' whole runs predate the new cases). Survivors 24 and 97 of the scheduler
  change the sequencer only before the first calendar swap after a reset, when every
  entry reads as parity and owns nothing, so no port or register sees them. The top's
  control survivor changes ``ahb_hrdata`` only inside an ERROR response, which AHB-Lite
  leaves undefined.
