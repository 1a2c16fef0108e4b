RTL freeze and the derived outline
==================================

The RTL is frozen at commit 956075d, its last change, which added tests for the mutant
survivors and judged the assertions only after reset; it changed no logic. The runs
after it (clock trees, routing, ECO, GDS, the whole sign-off of every level and the flat
timing) called for no RTL change: every miss that they found lay in the floorplan, the
constraints or the flow, and each was mended there (run records "Top clock balance and
the client window" and "Whole sign-off of every level"). From here on an RTL change needs
a reason from a report, a review or a failing test.

Outline
-------

The outline is derived as in the run record "First placement of every level", from the
placed cell area of the frozen RTL (scan flops, scan enable tree and design repair
included, commit 50e1d6d, run record "Top placement and the main reset"): 7,041 um2 in the
channel and 5,116 um2 in the scheduler. The cores need 7,041 / 0.58 + 7,022 = 19,162 um2
and 5,116 / 0.56 + 702 = 9,838 um2. With the same margins and plain channels, a 6:1 strip
gives

    6 (36 + h + 4.32) = 25 + 4 (19,162 / h + 2.16) + (9,838 / h + 2.16) + 48 + 2.16

so h = 107.8 um, which we round up to 400 rows (108.0 um).

.. list-table::
   :header-rows: 1

   * - Block
     - Core
     - Outline
     - Utilization placed / routed
   * - ``rac_channel``
     - 177.444 x 108.0 um
     - 179.604 x 110.16 um
     - 58.8% / 63.1%
   * - ``rac_sched``
     - 91.152 x 108.0 um
     - 93.312 x 110.16 um
     - 56.6% / 61.8%
   * - ``rac_top``
     - 884.736 x 146.34 um
     - 886.896 x 148.50 um (5.97:1)
     - 

Placed utilization is the placed cell area over the core less the SRAMs; routed
utilization adds the clock tree, the hold cells and the repairs of the routed, repaired
database (``5_eco``), at commit b0a1172. Both placed figures lie within 1 point of the
targets (58% and 56%).

The die's height is 36 um of corridor, 110.16 um of partitions and 2.16 um of north
margin, rounded up to whole rows (148.50 um). The top's bump sites follow the new die: 30
columns at 29.563 um and 5 rows at 29.7 um.

What the new outline changed
----------------------------

- The channel's clock tree, built in the tree builder's default clusters, came out with a
  seventh level and about 316 ps of insertion at SS, 35 ps over its budget of the time.
  Clusters of 40 flops gave five levels and 276 ps (run record "Top clock balance and the
  client window").
- The scheduler's SRAM alley kept a narrow strip of rows at the core's north edge that
  only one M5 strap feeds, and its first whole sign-off missed the partition's IR share
  there (run record "Whole sign-off of every level").
