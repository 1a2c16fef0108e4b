Trial synthesis at P = 40
=========================

We synthesized every level of the complete RTL at the planned P = 40 (``SLOTS`` in
``rac_pkg``), at the full 677.9 ps period and the slow corner, with ``make synth``. The
question was which P of 8, 10, 20 and 40 brings the whole design nearest the planned
325,000 cells. The total at P = 40 is 169,455 cells, well under that figure, and a smaller
P only takes slot logic away, so P = 40 is the nearest and stays. We tried no other P.

Counts
------

The total counts four channels, the scheduler and the top. At the top the partitions are
black boxes, so its figure holds only the top's own logic. Areas are standard cells alone,
and the macro column gives the SRAMs of each copy.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Cells
     - Registers
     - SRAMs
     - Cell area (um2)
     - SLVT share
     - Plan
   * - ``rac_channel``
     - 4
     - 33,430
     - 11,247
     - 10
     - 5,887
     - 1.3%
     - 60,000
   * - ``rac_sched``
     - 1
     - 23,833
     - 8,522
     - 2
     - 4,240
     - 0.8%
     - 65,000
   * - ``rac_top``
     - 1
     - 11,902
     - 4,185
     - 0
     - 1,789
     - 0.3%
     - 20,000
   * - Total
     -
     - 169,455
     -
     - 42
     -
     -
     - 325,000

Every level stays far under its cell ceiling (120,000, 130,000 and 40,000), and the SLVT
share stays far under 28%. The channel came out at 56% of its planned cells, the
scheduler at 37% and the top at 60%. The plan assumed 0.13 um2 a cell, and we measure
0.18 um2 in both partitions and 0.15 um2 at the top, so their areas (75% and 50% of the
plan's) are closer to the plan than their cell counts are.

By unit
~~~~~~~

These counts come from ``make units``, a second synthesis that keeps each unit apart.
It optimizes nothing across the units and so comes out 6% larger in the channel and 17%
larger in the scheduler than the flat netlists above, which are the ones that go on.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
   * - ``chan_ingress``
     - 885
     - 138
   * - ``chan_packer``
     - 3,759
     - 535
   * - ``chan_fifo``
     - 11,196
     - 2,278
   * - ``chan_sigma_delta``
     - 7,443
     - 1,100
   * - ``chan_mapper``
     - 10,417
     - 1,657
   * - ``chan_buffer`` (with ten SRAMs of 688 um2)
     - 1,454
     - 207
   * - ``sched_calendar`` (with two SRAMs of 344 um2)
     - 279
     - 42
   * - ``sched_request``
     - 14,891
     - 2,443
   * - ``sched_gap``
     - 184
     - 22
   * - ``sched_xbar``
     - 11,558
     - 1,739
   * - ``sched_sequencer``
     - 880
     - 123
   * - ``top_cdc``
     - 2,150
     - 320
   * - ``top_error_counters``
     - 1,489
     - 208
   * - ``top_ahb_regs``
     - 777
     - 112
   * - ``top_fill_monitor``
     - 267
     - 39
   * - ``top_timer``
     - 72
     - 10
   * - ``top_reset_sync``
     - 17
     - 3
   * - ``top_station``, all 46 places
     - 7,177
     - 1,098

The FIFO, the mapper and the sigma-delta unit hold more than four fifths of a channel. The
FIFO is 16 rows of 320 flops, and the sigma-delta unit and the mapper work on all 40
slots of a word in each cycle. In the scheduler the request unit (four-word buffers for
each channel) and the crossbar hold nearly all of it.

Timing
------

Synthesis reports slack by its estimate of the layout, which counts the buffers that
layout will put on the wide nets. Every level meets 677.9 ps by that estimate, with
1 to 2 ps to spare, because synthesis trades any spare time for area. With ideal clocks
and no buffering at all the worst slack is -220 ps in the channel, -34 ps in the
scheduler and -16 ps at the top, which shows how much rests on buffering the wide nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst path
     - Slack (ps)
   * - ``rac_channel``
     - ``u_mapper.fetch_fine[4]`` to ``u_mapper.cut_word[57]``
     - 1.6
   * - ``rac_sched``
     - ``u_request.select[21]`` to ``u_xbar.line_data[337]``
     - 1.0
   * - ``rac_top``
     - ``u_error_counters.flag_q[1]`` to ``u_error_counters.count[95]``
     - 1.1

The two partition paths start at a register that drives hundreds of pins. The inverter
tree behind ``fetch_fine`` has stages of 258 and 181 pins, and the one behind ``select``
has a stage of 288 pins, so each path spends 260 to 280 ps there before any logic. A copy
of such a register for each group of readers would give layout room that it will need,
since the estimate leaves none. The top's path is the saturating increment of an error
counter. The log lines are in ``tools/logs/synth_trial.txt``.

What was not checked
--------------------

Hold is not timed in synthesis. The cell counts hold for the RTL of this run, and a later
change of the RTL moves them. ``make counts`` prints the current figures.
