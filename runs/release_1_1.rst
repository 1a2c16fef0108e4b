Release 1.1
===========

Release 1.1 recovers hold cells through the clock structure and repairs the hand-off of
release 1.0. Its candidate is commit f3601af, and ``make signoff`` from a clean clone of it
with an empty ``build/`` was started at 22:45 UTC. Its results are not in this record yet.

An earlier candidate, commit e477d44, ran ``make signoff`` from a clean clone (21:17 to
22:24 UTC) and was not signed off:

.. list-table::
   :header-rows: 1

   * - Level or check
     - Verdict
     - Items that failed
   * - ``rac_channel``
     - SIGNOFF FAIL
     - ``record`` (cell area and wire length had moved)
   * - ``rac_sched``
     - SIGNOFF FAIL
     - ``electrical`` (``ret0_valid`` without a port buffer), ``record``
   * - ``rac_top``
     - SIGNOFF FAIL
     - ``slack`` (hold -9.6 ps at FF), ``levels``, ``record``
   * - Own checks
     - OWN CHECKS FAIL
     - ``clock_insertion_ss`` 664.6 ps, flat hold -9.6 ps at FF, flat setup -8.0 ps at SS,
       port skew 54.8 ps at FF

The run record "Hold repair without padding" gives the causes and what changed for
f3601af.
