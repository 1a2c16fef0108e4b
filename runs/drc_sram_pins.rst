DRC markers beside the SRAM pins
================================

The top's whole sign-off (commit abedc2b) failed ``drc`` on one rule, with
markers at only two of the top's forty ``fakeram_256x64`` copies. The report
(``build/signoff/rac_top/report.json``) says::

   rule/M4.S.2  12 of 'Min. horizontal spacing between M4 : 40nm' at (612.99, 38.41) in
                rac_top, (612.96, 38.41) in rac_top, (104.88, 38.41) in rac_top and 9 more
   note: the deck ran on 267 of the die's 1335 windows; --seed draws others

All 12 lie at ``g_bank[0].g_slice[0]`` of ``u_channel0`` and of the mirrored
``u_channel2``. The open item for this rule begins with 'tool:' and says that the check
draws the kit's abstract into the empty SRAM cells, so that no design metal is involved.
Neither is what the files show.

What the markers are
--------------------

The check draws nothing for the SRAM at the top. The SRAM's cell is empty in both
``rac_top/final.gds`` and ``rac_channel/final.gds``. The check ("A black box is drawn as
its pins. Markers among those, on their layer, are the abstract's own.") draws pins only
for the instances in the level's own database. The top's database holds
no ``fakeram_256x64``: its ``final.def`` has no such line, and the top's report has no
"black boxes" note. The window files hold no M4 supply bars (16.624 by 0.096 um) at any
SRAM: none in windows 17, 85, 92, 126, 139, 198 and 262.

Both edges of each marker are the channel's own metal. In ``window139.lyrdb`` the pair at
38.4 um is::

   M4.S.2 ['edge: (104.875,38.412;104.875,38.4)']
   M4.S.2 ['edge: (104.908,38.4;104.908,38.412)']

The shapes behind those edges in the top GDS, with the cell that holds each one:

.. list-table::
   :header-rows: 1

   * - Layer
     - Box (um)
     - Cell
     - What it is
   * - M4 40/0
     - 104.908, 38.400 to 109.656, 38.424
     - rac_channel
     - the routed wire on ``rd_out[4]``, over the pin (LEF x = 0 to 0.024)
   * - M4 40/0
     - 104.829, 38.388 to 104.875, 38.412
     - VIA_VIA45
     - a one-cut V4's M4 landing on the SRAM's VDD bar
   * - V4 45/0
     - 104.840, 38.388 to 104.864, 38.412
     - VIA_VIA45
     - its cut
   * - M5 50/0
     - 104.820, 37.584 to 104.940, 144.929
     - rac_channel
     - the channel grid's M5 VDD strap

The SRAM's pin edge is at x = 104.932 um. The landing spans 57 to 103 nm inside that
edge, which leaves 33 nm to the wire on the pin. The two shapes overlap by 12 nm in y,
and M4.S.2 asks for 40 nm.

Why only that SRAM
------------------

The channel's M5 pairs (offset 0.300 um, pitch 2.7 um, width 0.120 um, from
``flow/config/common.tcl``) fall differently over each SRAM. The ``sram`` grid of
``flow/grid_partition.tcl`` joins them to the SRAM's M4 bars
(``add_pdn_connect -grid sram -layers {M4 M5}``). Only at ``g_bank[0].g_slice[0]``
does a strap cross the pin edge. Measured in ``rac_channel/final.gds``, in nm from each
pin edge, into the SRAM:

.. list-table::
   :header-rows: 1

   * - SRAM (channel)
     - M5 straps over the first 0.3 um
     - Nearest design M4 beyond the pins
     - Gap to the pin wire
   * - g_bank[0].g_slice[0]
     - -8 to 112 (VDD), 184 to 304 (VSS)
     - 57
     - 33 nm
   * - g_bank[1].g_slice[0]
     - 96 to 216, 288 to 408
     - 104
     - 80 nm
   * - the other eight
     - none (only 24 nm signal wires)
     - none
     - --

The VDD strap's V4 cuts land on every VDD bar. A marker needs the landing to overlap a
wired pin in y. That holds at 9 of the 16 pins that lie beside a VDD bar
(``rd_out[4]``, ``rd_out[12]`` ... ``rd_out[60]`` and ``addr_in[5]``). At the other
seven, the landing sits 12 nm above the pin.

Windows
-------

The window of each file was recovered as the 10 um square that holds most of its
markers, which agrees with the square that holds most of its small shapes.

.. list-table:: Markers of the whole run (seed 0), by instance and window
   :header-rows: 1

   * - Instance
     - Window (column, row): box in um
     - Markers counted
   * - u_channel0 g_bank[0].g_slice[0]
     - window139 (10, 3): 99.53-109.48, 29.70-39.60
     - 2 (y = 38.40)
   * - u_channel0 g_bank[0].g_slice[0]
     - window262 (10, 4): 99.53-109.48, 39.60-49.50
     - 8 (y = 40.70, 43.01, 45.31, 47.62); its pair at 49.92 lies outside and is not counted
   * - u_channel2 g_bank[0].g_slice[0]
     - window85 (61, 3): 607.13-617.09, 29.70-39.60
     - 2 (y = 38.40)

In that run, a window touched the pin column (pins and the 48 nm beyond them) of 19 of
the 40 SRAMs. The 17 without markers are these:

- ``u_channel0``: g_bank[0] slices 1 and 3, g_bank[1] slices 1 and 3 (windows 126, 198)
- ``u_channel1``: g_bank[0] slices 1 and 4, g_bank[1] slices 0, 1 and 2 (17, 223, 238,
  92, 203, 19, 48)
- ``u_channel2``: slices 1, 2 and 3 of both banks (101, 98, 202, 85)
- ``u_channel3``: g_bank[0].g_slice[2] (257)

``g_bank[0].g_slice[0]`` of ``u_channel1`` and ``u_channel3`` fell in no window. So the
two places are not simply where the sample fell. The markers belong to one SRAM slot of
the channel, and the sample found two of its four copies.

The channel's own drc
---------------------

At its own level the channel's SRAMs are black boxes ("black boxes with no layout, taken
as their LEF pins: fakeram_256x64"). The check draws all of their M4 pins, the 110 supply
bars too. Window35 holds 46 bars of 16.624 by 0.096 um. The kit's pins are 24 nm from the
bars, so the deck marks every pin that lies beside a bar. Window35 has 32 such edges, 16 at
``g_bank[1].g_slice[0]`` (x = 84.948, 84.972) and 16 at ``g_bank[0].g_slice[0]``
(x = 79.876, 79.900), which its 0.6 um margin reaches. There the drawn VDD bar covers the
V4 landing, so the deck sees the kit's 24 nm gap, not the design's 33 nm. Windows 34, 35,
36, 37 and 41 hold 90 M4.S.2 edges in all. The check keeps none of them, because it drops
a marker that lies inside the box of a black box's pins on that layer. The channel's
``violations.txt`` has no M4.S.2.

No window of the channel's run touched ``g_bank[0].g_slice[0]``'s pin column. Even with
one there, the channel's pass could not speak for these wires.

The kit's abstract
------------------

``$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef`` has these M4 shapes:

- 139 signal pins, each ``RECT 0.000 y 0.024 y+0.024``
- VDD and VSS bars, each ``RECT 0.048 y 16.672 y+0.096``, 110 in all
- an M4 obstruction over the whole cell, pins included (``RECT 0 0 16.720 42.000``)

Of the 139 pins, 35 lie within a bar's height (16 beside VDD, 19 beside VSS). The
horizontal gap is 24 nm with 24 nm of run, for example ``rd_out[0]`` at 0.048 to 0.072
against the VSS bar 0 to 0.096. So the kit's abstract itself breaks M4.S.2, in every
instance. The top never draws the abstract, and the channel drops what the abstract
breaks, so no sign-off reports it. The design's landing at 33 nm lies inside that VDD bar.

Other seeds
-----------

Two more runs of the check, with seeds 6 and 2, drew windows over the other copies.
All their markers lie at ``g_bank[0].g_slice[0]``:

.. list-table:: Markers of the seeded runs, by instance and window (column, row)
   :header-rows: 1

   * - Seed
     - Instance
     - Windows: markers
     - SRAM pin columns in a window
   * - 6
     - u_channel0 / u_channel1 / u_channel2 / u_channel3
     - (10, 5): 6 / (29, 3): 2 / (61, 3): 2 / (80, 3): 2 and (80, 5): 6
     - 27; markers at 4
   * - 2
     - u_channel0 / u_channel1 / u_channel2 / u_channel3
     - (10, 3) to (10, 5): 16 / (29, 3) and (29, 4): 10 / (61, 3): 2 / (80, 5): 6
     - 27; markers at 4

Seed 6 gives ``18 of 'Min. horizontal spacing between M4 : 40nm' at (296.39, 38.41) in
rac_top, (296.43, 38.41) in rac_top, (612.99, 38.41) in rac_top and 15 more``. Seed 2
gives 34. Every marker lies 24 nm and 57 nm inside its SRAM's pin edge, on both sides of
the 33 nm gap, mirrored with the copy. For ``u_channel1`` the pin edge is at 296.452 and
the markers at 296.428 and 296.395. For ``u_channel3`` the edge is at 804.404 and the
markers at 804.428 and 804.461. The heights are the same too: 38.400, 40.704 ... 54.528
um, that is 1.200 + 2.304 k um above the SRAM. Seeds 0, 2 and 6 together put a window on
the pin column of 37 of the 40 SRAMs. No SRAM but the four copies of
``g_bank[0].g_slice[0]`` has a marker.

Both runs ended ``SIGNOFF PARTIAL`` with ``OPEN drc 3 of 4 items passed`` (the two
``gds`` items and ``deck`` passed). They took 5388 s (seed 6) and 5420 s (seed 2),
side by side at ``-j 4`` on a machine with a load of 13 to 19 on 15 cores. The listing
of ``build/signoff`` (names, sizes, times) was the same before and after.

What was run
------------

- Reading ``report.json``, ``violations.txt``, the top's 267 and the channel's 44 window
  and marker files, both GDS files, both DEF files and the kit's LEF, with KLayout's
  Python module.
- ``signoff run signoff/rac_top.toml --only drc --seed 6`` and the same with
  ``--seed 2``, each with its own ``--out`` folder, on the layout of commit abedc2b.

The top's GDS that was read matches the sign-off's window files shape for shape in
windows 0, 17, 85, 100, 126, 139, 200 and 262. Not run: the rule with a real SRAM layout,
which the kit does not have. The scheduler's ``fakeram7_256x32`` had no marker in any of
the three runs.

Fix
---

The channel grid now leaves out every M4-M5 supply via whose centre lies within 0.2 um of
an SRAM's pin edge. In the channel that removes the 110 vias of the strap pair at
``g_bank[0].g_slice[0]``; each supply bar keeps its joins to the other straps that cross
the SRAM, and the scheduler's grid loses none. The whole sign-off of the rebuilt top is
in the run record "Whole sign-off and release".
