First route of the partitions
=============================

These runs took the placed ``rac_channel`` and ``rac_sched`` through the new stages of
``make route``: clock tree (``3_cts``), global route (``4_groute``), detailed route
(``5_route``), fill (``6_final``), the GDS and the timing views. Both partitions route
with no overflow and no router violations, and both pass sign-off's ``slack``,
``electrical`` and ``clocks`` checks. The placed databases are those of the placement
run record "Top placement and the main reset". Each partition takes about 2.5 minutes
from its placement to the views on 4 threads.

Clock tree
----------

Each partition has one tree from its ``clk`` pin on the south edge, built of BUFx12
cells with clock wires estimated as M5 and the skew bounded to 50 ps. The tree builder
puts the SRAM clock pins on the leaves of the register tree, so the SRAMs are clocked
with the flops and need no tree of their own (within 10 ps of the flops' mean at SS in
both partitions).

The insertion delay moves from one set of parasitics to the next. It rises by 9 to 26 ps
from the placement estimate to global routes and falls again by 16 to 44 ps on extracted
wires, so we chose the buffer flavors by the extracted figure. Latency is the mean of the
early and late arrival at the flops at SS. These trials ran before the port and scan
fixes below.

.. list-table::
   :header-rows: 1

   * - Partition
     - Root and tree buffers
     - Placement
     - Global route
     - Extracted
     - Budget
   * - ``rac_sched``
     - BUFx12 RVT, BUFx12 LVT and RVT
     - 212.0 ps
     - 233.2 ps
     - 217.0 ps
     - 240 ps
   * - ``rac_sched`` (kept)
     - BUFx12 RVT, BUFx12 and BUFx12f RVT
     - 239.5 ps
     - 265.1 ps
     - 244.2 ps
     - 240 ps
   * - ``rac_channel``
     - BUFx12 LVT, BUFx12 RVT
     - 298.1 ps
     - 307.2 ps
     - 278.2 ps
     - 300 ps
   * - ``rac_channel`` (kept)
     - BUFx12 RVT, BUFx12 RVT
     - 314.2 ps
     - 325.5 ps
     - 291.3 ps
     - 300 ps

With the fixes the final trees come out at 257.2 ps in the scheduler and 296.2 ps in the
channel. Both meet their budgets within 20 ps, so the plan's clock budgets stand, but the
scheduler has only 3 ps left.

Hold
----

The return inputs go straight to registers, with an input delay of 0 ps at hold from the
register nearest the mean arrival. Derates of 5% each way on that register's clock and
on the capturing one, the 8 ps of uncertainty and the flop's own hold time leave 40 to
60 ps to add in front of each of the 1,280 return inputs of the scheduler. With plain
buffers the first hold repair of the scheduler took 4,665 buffers (401.8 um2, 7.09% of
the cell area) and broke the 7% limit. We now let hold repair use the HB delay cells,
which the dont-use list bars for synthesis and placement.

.. list-table::
   :header-rows: 1

   * - Hold repair of ``rac_sched`` after the tree
     - Cells
     - Area
     - Share of cell area
   * - Buffers only
     - 4,665
     - 401.8 um2
     - 7.09%
   * - Buffers and delay cells (kept)
     - 2,859
     - 217.0 um2
     - 3.96%

Repair at global route adds about 1,000 hold cells in the scheduler and 1,900 in the
channel, which end at 6.3% and 5.4% of the cell area.

The port budgets count from the register nearest the mean arrival, and that register
changes with the parasitics. Every stage therefore reads the SDC again once its
parasitics are new. The first detailed route of the scheduler read -2.4 ps at SS with the
register chosen on global routes, and +8.5 ps with the SDC read again on extracted wires.

First sign-offs
---------------

The first sign-off of the scheduler passed ``slack`` and ``clocks`` and failed
``electrical`` twice::

    fail slew/shift/SS: 7 pins over; worst scan_en_buffer_535/A 0.3585 ns (at most 0.32)
    fail port_buffers: 54 ports meet logic with no buffer or pad between: cal_wr_valid,
      cfg_fec_block[0], ...

The second-level buffers of the scan enable tree sit at the end of long wires from the
two first-level BUFx4f cells. Both modes hold ``scan_en`` by case analysis, so the flow's
timer sees no slew on the tree, while sign-off's slew check does, and the tree is held as
built. We first gave every buffer of the tree that drives other buffers of it a BUFx12f
cell (18 cells in each partition). That was enough in the scheduler but not in the
178 um wide channel, whose upper wires are limited by their own resistance::

    fail slew/shift/SS: 10 pins over; worst scan_en_buffer_543/A 0.3512 ns (at most 0.32)

The clock tree stage now also repairs slew with the case analysis of ``scan_en`` lifted
and the tree released, at a margin of 20%, and then holds the tree again and reads the
constraints back. The flow's own check of the routed channel, with the same case lifted,
then reads 193.4 ps on the tree against 345.6 ps before. The same stage puts a BUFx4
buffer behind each input that reaches a gate other than a register, buffer or inverter
(54 in the scheduler, 3 in the channel).

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Worst slew (limit 320 ps)
     - Inputs into logic without a buffer
     - Setup at SS
     - Hold at FF
   * - ``rac_sched``, first route
     - 358.5 ps (scan tree)
     - 54
     - 0.4 ps
     - 2.0 ps
   * - ``rac_sched``, port buffers and stronger scan cells
     - 306.9 ps (scan tree)
     - 0
     - 1.9 ps
     - 1.9 ps
   * - ``rac_channel``, port buffers and stronger scan cells
     - 351.2 ps (scan tree)
     - 0
     - 9.3 ps
     - 4.1 ps
   * - ``rac_sched``, with the slew repair
     - 245.4 ps (a hold cell)
     - 1
     - 5.8 ps
     - 6.0 ps

In that last run, setup repair had taken the buffer of ``cfg_fec_block[0]`` out again.
The port buffers are now set dont_touch as they are inserted.

Results
-------

Figures of the flow on extracted wires, from ``5_route.log``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rac_channel``
     - ``rac_sched``
   * - Flops at SS, min / mean / max
     - 284.8 / 296.2 / 312.0 ps
     - 247.4 / 257.2 / 268.5 ps
   * - SRAM clock pins at SS, min / mean / max
     - 300.9 / 307.0 / 314.8 ps
     - 245.9 / 246.4 / 246.9 ps
   * - Skew at SS, all registers
     - 29.9 ps
     - 22.6 ps
   * - Flops at FF, mean
     - 160.0 ps
     - 139.4 ps
   * - WNS and TNS at SS
     - 5.3 ps, 0 ps
     - 2.0 ps, 0 ps
   * - Hold WNS at FF
     - 9.3 ps
     - 7.2 ps
   * - Hold cells
     - 6,742, 414.0 um2, 5.43% of 7,618.1 um2
     - 5,136, 353.3 um2, 6.25% of 5,655.4 um2
   * - Global route overflow
     - 0 (2.7% of the die over 100%)
     - 0 (11.3% of the die over 100%)
   * - Router violations
     - 0
     - 0
   * - Routed wire, vias
     - 340,085 um, 517,455
     - 380,211 um, 493,648

The global-route estimate is pessimistic against extraction. The channel read -10.3 ps at
SS after the repair on global routes and +5.3 ps once extracted.

Sign-off with ``--only slack,electrical,clocks`` passes all three groups on both
partitions (``SIGNOFF PARTIAL``, since the other checks were left out).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``rac_channel``
     - ``rac_sched``
   * - Setup slack at SS
     - 7.2 ps
     - 4.2 ps
   * - Hold slack at FF
     - 9.3 ps
     - 7.1 ps
   * - Clock latency at SS, at FF
     - 296.7 ps, 160.8 ps
     - 255.3 ps, 138.9 ps
   * - Clock skew, port skew
     - 25.9 ps, 15.2 ps
     - 21.3 ps, 9.6 ps
   * - Clock slew at TT
     - 25.9 ps
     - 29.7 ps
   * - Worst slew (limit 320 ps)
     - 250.9 ps (a hold cell)
     - 243.6 ps (a hold cell)

The ECO stage (``make eco-rac_sched``) ran once on the routed scheduler with setup and
hold repair. It changed 1,348 cells and routed 3,134 nets again with no violations. Setup
at SS went from 2.0 to 3.0 ps and hold at FF from 7.2 to 8.9 ps, for 671 more hold cells,
which bring them to 6.90% of the cell area. Its database is not used further.

Not checked
-----------

- ``drc``, ``lvs``, ``routing``, ``power`` and ``ir`` were not run on these layouts.
- The platform has no GDS of the fakeram macros. The merge keeps their LEF view (pins and
  obstructions), so they stand in the GDS as black boxes with pins.
- The timing views were written and read back by the flow only. They were not compared
  with flat timing of the top.
- The routed abstract and the placed one are both written as ``build/LEVEL/LEVEL.lef``.
  After ``make layout`` writes the placed one, ``make route`` does not write the routed
  one back until the routed database changes.
- The placed databases come from the netlists of the earlier synthesis. The netlists in
  ``build/synth`` have changed since, so the next ``make route`` places and routes anew.
- SRAM timing at SS and FF is an estimate, because the fakeram views are typical only.
