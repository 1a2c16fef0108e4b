Eufaula-RAC integration notes
=============================

Eufaula-RAC is a hard block of 886.9 by 148.5 um that sits between the client MAC/PCS on
its north side and the FEC encoder on its south side. The DSP contains two instances, one
for each optical carrier. They are identical, share no logic and are built from one set of
views. Both can run from the same ``clk`` and ``fabric_clk``, while each has separate
clients, line port, AHB select, ``frame_sync``, resets and scan pins. ``ID`` reads the
same value in both, so software tells them apart by their address windows.

The ports and registers are specified in the Eufaula-RAC interface, and the floorplan and
clocking in the Eufaula-RAC plan. The LEF gives the exact pin positions.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - North
     - ``client0_*`` to ``client3_*``
     - Each client's pins lie directly above its channel, client 0 at the west end and
       client 3 at the east end. ``u_channel2`` and ``u_channel3`` are mirrored about the
       y axis, so the bits of clients 0 and 1 run west to east in bit order and those of
       clients 2 and 3 east to west.
   * - North
     - ``clk``
     - At the centre of the edge, fed from the chip's clock spine.
   * - South
     - ``line_data``, ``line_valid``
     - In the middle half of the edge (x = 221.9 to 665.0 um), in the encoder's bit
       order with ``line_data[0]`` at the west end.
   * - West
     - ``ahb_*``, ``irq``, ``frame_sync``, ``fabric_clk``, ``rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Beside the top region.
   * - East
     - None
     -

Each client pin drives, or is driven by, one buffer in a band of six rows along the
block's north core edge, right below the pin, and that buffer meets the channel's pin
about 2 um further south. No other cell stands in the band.

The block routes signals on M1 to M7 and carries power on M8 and M9, so the chip cannot
route over it. Power enters only at the 75 ``VDD`` and 75 ``VSS`` pads on M9 listed in the
Eufaula-RAC plan, section Power, and the chip's bumps must land on them.

Clocks and modes
----------------

``clk`` runs at 1.475 GHz (677.9 ps) and ``fabric_clk`` at 500 MHz, asynchronous to it.
From the ``clk`` pin the block's tree reaches its flops and SRAMs at about 565 ps on
average at SS and 310 ps at FF (at most 640 ps), which the chip's clock spine should take
into account; the clock budget document gives the measured figures and what the pin
expects. The pin drives about 138 um of M7 (about 16 fF) before the first buffer.

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` and
``test_mode`` are 0. In ``shift`` both clock pins carry the 200 MHz scan clock and the 44
scan chains shift.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Pins
     - Clock
     - Length (flops)
   * - 0 to 7, 8 to 15, 16 to 23, 24 to 31
     - ``scan_in[k]``, ``scan_out[k]``, through ``u_channel0`` to ``u_channel3``
     - ``clk``
     - 1,404 or 1,405
   * - 32 to 39
     - through ``u_sched``
     - ``clk``
     - 1,065
   * - 40, 41
     - the top's own flops
     - ``clk``
     - 1,896 and 1,897
   * - 42, 43
     - the top's own flops
     - ``fabric_clk``
     - 181

The scan flops have only an inverted output, so each chain inverts at every stage; the
scan shift simulation of the routed top shifts a pattern through every chain and states
each chain's length and polarity. The flops of the synchronizers are in no chain.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers of the clock
named, which the block's timing view carries. The chip must meet these windows there.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, min / max (ps)
     - Output, min / max (ps)
   * - ``clientK_data``, ``clientK_valid``
     - ``clk``
     - 0 / 270
     -
   * - ``clientK_credit``, ``clientK_credit_init``
     - ``clk``
     -
     - 0 / 305
   * - ``line_data``, ``line_valid``
     - ``clk``
     -
     - 0 / 305
   * - ``frame_sync``
     - ``clk``
     - 0 / 370
     -
   * - ``ahb_*`` inputs, and ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - ``fabric_clk``
     - 0 / 1000
     - 0 / 1000
   * - ``scan_in``, ``scan_out`` (shift mode)
     - the scan clock
     - 0 / 1000
     - 0 / 1000

``rst_n`` and ``fabric_rst_n`` are bounded to one period of their own clock from the pin
to their synchronizers.

Resets
------

``rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the pins, and each can
be asserted alone. Both clocks must keep running while a reset is low, because the logic
behind the synchronizers resets synchronously. What each reset clears is given in the
Eufaula-RAC interface, section Resets.

Inside the block each synchronizer's output passes one register beside each group of
logic that it resets, so a main reset takes effect one cycle later than it would without
that stage. A main reset lasts at least eight cycles of ``clk`` inside the block, however
short the pulse at the pin, and a longer pulse ends two cycles after the pin rises.
``clientK_credit_init`` still rises at most 6 cycles after ``rst_n`` falls. The
fabric side sees the main reset through its own synchronizer, and main-domain registers
give ERROR until ``MAIN_RESET`` reads 0.

Clients
-------

A client must follow ``clientK_credit_init``. While it is high the client clears its
credit count and sends nothing. A 400G client needs about 4.24 words per cycle, which 80
credits sustain only if the client takes at most 9 cycles from a credit at its pins to the
lane that spends it (Eufaula-RAC interface, section Client interface). A slower
turn-around lowers the client's rate and shows up as underruns: at 10 cycles a channel
underran 6 words in its first superframe, and at 14 cycles the four clients together
carried 1,327 Gb/s.

Software sequences
------------------

Register accesses are 32-bit word accesses. A main-domain register takes 6 wait states (at
most 9, Eufaula-RAC interface, section Register map), so writing the whole calendar takes
about 4 us.

Rate change
~~~~~~~~~~~

#. Read ``STATUS`` and continue when ``COMMIT_PENDING`` and ``MAIN_RESET`` are 0.
#. Write ``FEC`` and all four ``CHAN_CFG_K``.
#. Write all 256 ``CALENDAR`` entries. The calendar must keep both parts of the calendar
   rule, and each channel's quarters must add up to its N (Eufaula-RAC interface, section
   Calendar). ``CAL_COMPLETE`` then reads 1.
#. Write ``CTRL`` with ``COMMIT`` set. OKAY means that the change is staged. ERROR means
   that it was refused, and ``STATUS`` shows why.
#. Poll ``STATUS`` until ``COMMIT_PENDING`` reads 0. The calendars have then swapped, and
   the first line word of the new configuration leaves the pins within about 24 cycles.
   While the timer is locked the whole change takes at most about 0.54 us from the OKAY.

After a main reset
~~~~~~~~~~~~~~~~~~

#. Wait until ``MAIN_RESET`` reads 0. Main-domain registers give ERROR until then.
#. The counters read 0, all channels are disabled and ``line_valid`` is low. ``FEC`` and
   ``CHAN_CFG_K`` kept their values.
#. Write all 256 ``CALENDAR`` entries again, then commit as above. The timer starts with
   the next ``frame_sync``, and traffic resumes two superframes after the commit.

After a fabric reset
~~~~~~~~~~~~~~~~~~~~

Traffic goes on with the active configuration, and a commit staged before the reset still
lands. The first access after the reset is held with wait states until the main status has
been copied across. ``IRQ_ENABLE``, ``FEC`` and ``CHAN_CFG_K`` read 0 and must be written
again before the next commit. A commit with B = 0 is refused, and all-zero ``CHAN_CFG_K``
values would legally disable every channel.

Re-arm after a slip
~~~~~~~~~~~~~~~~~~~

#. ``SLIP`` (``IRQ_STATUS`` bit 5) shows a ``frame_sync`` out of phase. The timer keeps
   its phase and traffic goes on.
#. When ``frame_sync`` is correct again, write ``CTRL`` with ``REARM`` set.
#. The timer finishes its superframe and holds (``HOLD`` reads 1, ``line_valid`` low)
   until the next pulse, then starts with it and ``LOCKED`` reads 1. No byte is lost.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles of ``clk``
   * - ``frame_sync`` high in cycle f
     - Line word of calendar entry e at the pins
     - f + 24 + e
   * - Valid lane at the pins
     - First credit for it at the pins
     - 7 or more
   * - ``rst_n`` falling
     - ``clientK_credit_init`` high
     - At most 6
   * - ``clientK_credit_init`` falling after a main reset
     - All 80 credits returned
     - 12 (7 a cycle)
   * - ``frame_sync`` of the superframe m that carries a commit, in cycle f
     - First line word of the new configuration
     - f + 512 + 24

Inside the block a request returns its word in 6 cycles (at most 9) for all four channels,
and the commit reaches all five partitions 3 cycles after the timer (at most 4). These do
not change with the integration.

Power
-----

Power enters at 75 ``VDD`` and 75 ``VSS`` bump pads of 16 um on M9, in a checkerboard of 30
columns and 5 rows (Eufaula-RAC plan, section Power); each pad covers three M9 straps of
its net. The block's static IR drop is within the 2.5% of each rail that the
specification allows, of which the top takes at most 2% and a partition 0.5%; the figures
are in the README. The chip must hold each pad at the nominal supply, with its own drop
to the pads counted outside the block's share.

DRC and the SRAMs
-----------------

The kit has no layout of its SRAMs (``fakeram_256x64`` and ``fakeram7_256x32``), so their
cells are empty in the GDS and the block's checks take them as their LEF pins. The kit's
abstract puts each signal pin 24 nm from an M4 supply bar, under the 40 nm of rule M4.S.2;
that lies inside the SRAM and is the memory vendor's to clear. The block keeps its own M4
and vias 40 nm clear of those pins. The sign-off's DRC state of each level is in the
README.

Open items
----------

These stand open in release 1.2 (run record "Release 1.2"); none of them changes a pin,
a window or a latency above.

- A 400G client must return its credits within 9 cycles (Clients, above); at 14 cycles the
  80-credit pool carries 1,327 Gb/s in all.
- The SRAMs have no layout (DRC and the SRAMs, above), and every SRAM timing figure is an
  estimate.
- The M8 supply pair in the port band lies 0.25 um apart, under the 1 um of rule M8.S.8;
  the sign-off counts that rule among those that stock blocks break and does not judge it.

The client inputs meet their 270 ps budget in flat timing with +27.3 ps at SS, and hold
at FF with +17.0 ps, counted from the top's reference register. The latest clock pin is
610.9 ps from ``clk`` at SS, and the port registers lie within 35.2 ps of their stations.

Hand-off views
--------------

Make builds the views from a clean checkout into ``build/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``rac_top`` with the partitions merged
   * - LEF
     - Abstracts of ``rac_top``, ``rac_channel`` and ``rac_sched``
   * - Liberty
     - Timing model of ``rac_top`` for each corner (SS 0.63 V 100 C, FF)
   * - Netlist
     - Verilog of ``rac_top`` and both partitions, as the sign-off timed them
   * - SPEF
     - Parasitics of each level for each corner, from the sign-off's extraction
   * - SDC
     - Constraints of each level for each mode (``func``, ``shift``), resolved for each
       corner, with no file that sources another
   * - Clock budget
     - Insertion delay from the ``clk`` pin to flops and SRAM clock pins of each level

The netlist and SPEF of each level are the ones that the level's sign-off run exported,
extracted and timed, so a chip that reads them sees the parasitics that were signed off.
``make handoff`` copies them from that run and stops when a level has no finished run, or
when the run's report gives another sum for the level's routed DEF than the DEF in the
build. Each manifest names the run and its verdict. In the flat timing of the hand-off 29
drivers have no parasitics, because their outputs drive no wire: carry outputs of full
adders in the partitions that are unconnected or have no load (six in each channel copy,
four in the scheduler), and the top's unread input ``ahb_htrans[0]``. ``scripts/handoff/unannotated.txt`` lists each
one with its reason, and the hand-off fails on a driver without parasitics that the list
does not give, and on a listed driver that has parasitics. The timing model of ``rac_top``
is written by the layout tool on the flow's extraction, which runs the same extractor as
the sign-off.

A net that crosses a partition's edge has two networks in the views: the top's, from its
driver or loads to the partition's pin, and the partition's, from its port to the loads or
driver inside. A timer that keeps one network per net, as OpenSTA does when each level's
SPEF is read at its instance path, finds in the network that it keeps neither the driver
nor the loads of the other side, and times each such net with the pins' capacitance alone:
0.46 fF at the client input ``valid_port[1]`` of ``u_channel2``, where the two sides hold
22.8 fF, so that the hold cell behind it came out 23 ps fast at FF. ``make flat-timing``
therefore joins the two sides of every such net into one network
(``scripts/handoff/stitch_spef.py``, 5,519 nets at 5,511 partition pins) and reads that file
after the level SPEFs. A chip that times the hierarchy flat in such a timer needs the same
file, or its own tool's stitching of hierarchical parasitics. The layout tool's timer joins
the two sides itself.

The project's constraints count every port budget from the clock arrival at one register
of the level, the one nearest the mean, which a procedure of the sign-off tools finds once
the clock tree is built. Away from this project the resolved files are read instead, one
for each level, mode and corner (``rac_top_func_ss.sdc``, for example). Each gives that
register's rising clock arrival at its corner as two numbers per clock. The latest
(``clk_arrival_max``) goes with the -max delays and the earliest (``clk_arrival_min``) with
the -min delays, and every input and output delay is stated against the clock itself,
with the arrival added to an input delay and taken from an output delay. The register can
differ between corners and modes, so a run with several corners gives each corner its own
file. We read a file with the level's netlist and the SPEF of the same corner, and for
``rac_top`` with the partitions' Liberty of that corner. The file propagates the clocks
itself. Its figures belong to this layout, so a chip reads them as they are and never
measures them again on its own registers. ``make handoff`` reads every file back in OpenSTA
without the sign-off's files, and each port must show the same worst setup and hold slack
as under the project's constraints, within 0.5 ps.

The kit's SRAM models are typical only, so the timing of paths through the SRAMs in these
views is an estimate. The README states whether the block is signed off.
