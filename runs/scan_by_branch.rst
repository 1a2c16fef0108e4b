Scan chains by clock branch
===========================

Most hold cells of the partitions sat on scan hops. We split the hold cells of each level
by the pin that their path ends at (``make hold-classes``, on each level's final DEF): a
scan input means a shift-mode hop, any other pin a functional path. On the release 1.0
layouts (commit 9aacb2e) the split was:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan hops
     - Functional paths
   * - ``rac_channel``
     - 362.9 um2, 4.73%
     - 126.6 um2, 1.65%
   * - ``rac_sched``
     - 159.5 um2, 2.82%
     - 213.5 um2, 3.78%
   * - ``rac_top``
     - 26.8 um2, 0.68%
     - 146.9 um2, 3.76%

The chains were stitched after the first global placement in a serpentine through bands
of rows. The FIFO's rows and the return buffer's words each sit behind a clock gate, and
the serpentine took flops of many gates and of the ungated clock in turn, so nearly every
hop went from one branch of the tree to another. At FF the branches part well below the
root, and the skew between them was more than a shift hop's clock-to-output covers. The
``u_fifo`` to ``u_fifo`` class alone held 300.2 um2 (3.92%) in the channel.

The stitch now takes the flops of one clock branch after another: the flops on one clock
gate's output, or on the ungated clock, follow each other in serpentine order, and the
branches are taken in the serpentine order of their centres. Each partition has 17
branches, so a chain crosses between branches only about twice. The chains keep their
equal lengths.

Results in the flow (``5_eco`` stage, extracted wires, commit e702764 and the SDC of the
head), before and after:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells before
     - Hold cells after
     - Setup SS before / after
     - Hold FF before / after
   * - ``rac_channel``
     - 6.28% (481.8 um2)
     - 2.28% (167.9 um2)
     - +15.2 / +6.4 ps
     - +10.2 / +11.7 ps
   * - ``rac_sched``
     - 6.42% (363.0 um2)
     - 4.52% (251.1 um2)
     - +2.8 / +4.6 ps
     - +10.1 / +12.1 ps
   * - ``rac_top``
     - 4.44% (173.7 um2, final DEF)
     - 4.82% (193.3 um2)
     - +5.6 / -8.9 ps
     - +10.6 / +11.9 ps

By class after the change, the channel's largest is its client ports into the ingress
registers (93.5 um2, 1.27%) and the scheduler's its ports into the request unit
(204.0 um2, 3.67%). Both are functional and come from the port windows and the top's clock
offsets, which the scan order does not touch. The scheduler's return data registers feed
the return buffer's gated words directly, so an earlier clock branch for them has to be
checked against that hop's hold first. That was not tried.

The top now misses setup at SS by 8.9 ps in its own flow, at five client inputs
``client0_data`` into ``u_channel0``, and its hold cells rose to 4.82%. The channel's new
layout puts more hold delay on its client inputs, and the top's balance and repair
were not revisited. No sign-off command run was made on these layouts, so the figures
above are the flow's own.
