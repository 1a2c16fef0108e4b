Top placement and the main reset
================================

The first placement of ``rac_top`` (commit aed930c) missed the main clock by 289.5 ps
with a TNS of -420,277 ps, while both partitions were within 4 ps. The worst paths all
started at ``rst_n``.

Cause
-----

The reset pins are bounded to one period of their own clock by ``set_max_delay``, which
is meant to reach only the asynchronous clears of the two reset synchronizers. The RTL
had a test-mode bypass (``test_mode ? rst_n : synchronized``), and synthesis merged that
multiplexer into the synchronous reset logic of the flops (an OA222 in front of each
group). Case analysis of ``test_mode`` does not cut a path through such a cell, so the
bound from ``rst_n`` reached synchronous-reset flops along the whole strip.

We removed the bypass. In shift mode the tester holds both reset pins high, and the
synchronizers release within two cycles, so scan needs no bypass. The next run (same
commit series) then missed by 82.7 ps on the pin's path to the synchronizer's own clear::

   7.81    7.81 ^ rst_n (in)
  ...      (21 buffers along the corridor)
   0.14  771.14 ^ u_reset_sync.u_main.rst_out_n$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
 677.90  677.90   max_delay
         -82.72   slack (VIOLATED)

The placer had pulled the synchronizers about 700 ps of wire east, towards the middle of
the reset chain that they drive. The top floorplan now holds every cell of
``u_reset_sync`` in a region of the top region, 8 um either side of the reset pins. The
worst path is then the synchronizer's output into the fabric-side copy, with 552 ps of
slack, and the top's worst path is a clock path of -4.0 ps.

Results
-------

Estimated wires, slow corner, ideal clocks, at commit 50e1d6d.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - First placement, with the bypass
     - -289.5
     - -420,277
     - 51.2
   * - Bypass removed
     - -82.7
     - -158.3
     - 37.3
   * - Reset synchronizers held beside their pins
     - -4.0
     - -4.0
     - 40.5

Not checked here: the top's paths into the partitions, which the top reads as LEF
abstracts without timing views, and any clock tree.
