Release 1.2
===========

Release 1.2 makes the flow time the layouts as the sign-off does, drops the top's hold
padding and makes the hand-off's flat timing stand on its own views. It adds no function
and changes no RTL. This record describes its candidate. Every figure below comes from one
clean clone with an empty ``build/``, unless a row names another run. The release bars
have not run on that build, so release 1.2 is not recorded yet.

Release run
-----------

``make signoff`` ran on the clean clone at commit d7358f5 from 11:52 to 12:54 UTC. The
commits after it up to 2ce11b8 change only the hand-off's scripts, the own flat check and
the comparison report, and no input of a layout, a constraint or a sign-off configuration.
On the same build at 2ce11b8, ``make own-checks`` passed (12:58 to 12:59 UTC) and
``signoff run --record`` gave SIGNOFF PASS at each level (12:59 to 13:39 UTC), which wrote
``runs/signoff.csv``. The first ``make handoff`` stopped: six carry outputs in the channel
that the list of drivers without parasitics named now drive an inverter, and another is
left unconnected. Commit ef5187f corrects the list, and at ef5187f ``make handoff``,
``make flat-timing`` and ``make flat-compare`` pass (finished 14:54 UTC):

.. code-block:: text

   mode   corner  setup ps  failing   hold ps  failing  parasitics
   func   ss          14.3        0      16.9        0  29 of 222247 drivers unannotated
   func   ff         146.0        0       9.8        0  29 of 222247 drivers unannotated
   shift  ss        1715.8        0      16.9        0  29 of 222247 drivers unannotated
   shift  ff        2887.8        0       9.8        0  29 of 222247 drivers unannotated
   aim flat_timing_client_setup_func_ss  +27.2 ps at u_channel3/u_ingress.lane_data[209]$_DFF_P_/D (aim at least +20 ps) MET
   aim flat_timing_client_hold_func_ff  +15.9 ps at u_channel0/u_ingress.lane_data[293]$_DFF_P_/D (aim at least +10 ps) MET
   shift_ff: largest difference 0.97 ps, differences over 1 ps: 0
   PASS the hand-off's and the own flat timing agree within 1 ps at their 20 worst setup and hold endpoints

``make flow-compare`` on that build stopped: two of its sessions for the scheduler ran at
once and wrote the same extraction file. The flow's sessions of one level now take turns
(0e03c54 and after), and the comparison was not run again on that build. The figures
below are from the earlier build of the same layouts.

.. code-block:: text

   SIGNOFF PASS rac_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rac_top: 30 passed; not applicable: lock, frozen, antenna, faults
   PASS  clock_insertion_ss  610.9 ps (at most 640) at u_channel0/u_fifo.g_row[8].data[120]$_DFF_P_, late arrival
   PASS  clock_skew_port_ss  35.2 ps (aim 40) at u_sched/ret2_data[218], 0 of 4105 pins over
   PASS  flat_timing_setup_func_ss  14.2 ps (parasitics extracted by the sign-off)
   PASS  flat_timing_hold_func_ff  9.7 ps (parasitics extracted by the sign-off)
   PASS  hold_buffers_rac_top  0.69% (under 7), 407 hold cells of 26.8 um2 in 3879.0 um2 (routed, final.def)
   OWN CHECKS PASS
   AIM   flat_timing_client_hold_func_ff  +17.0 ps at u_channel0/u_ingress.lane_data[293]$_DFF_P_/D (aim at least +10 ps) MET
   AIM   flat_timing_client_setup_func_ss  +27.3 ps at u_channel3/u_ingress.lane_data[209]$_DFF_P_/D (aim at least +20 ps) MET
   AIM   hold_buffers_share_rac_sched  3.66% (at most 3.3) MISSED
   AIM   power_rac_channel  80.11 mW (at most 79.95) MISSED
   AIM   power_rac_top  374.01 mW (at most 373.70) MISSED
   AIMS: 5 met, 3 missed

The own-check lines are from ``make own-checks`` at 2ce11b8 (12:58 UTC). The same checks
inside ``make signoff`` at d7358f5 also passed, with the older flat check (flat setup at
SS +8.8 ps, hold at FF +7.7 ps, counted from the mean of every register).

The flow against the sign-off
-----------------------------

In release 1.1 the top kept hold padding because one scan hop into the ``return3`` station
read +14.6 ps of hold in the flow and -9.6 ps in sign-off, with its capture clock 28 ps
later in sign-off. We timed the routed top of release 1.1 both ways at every top
register's clock pin. The router's timer on the sign-off's own SPEF agreed with the
sign-off's reading within 0.2 ps at SS and FF, and loading both corners in one session
changed nothing. The difference was all in the extraction. The router's own extractor
gave the wide clock trunk far more load than the extraction that the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Net driver (release 1.1 top, SS)
     - Router's extraction
     - Sign-off's extraction
   * - ``clock_root/Y``
     - 55.3 fF
     - 33.0 fF
   * - ``clock_east_2/Y``
     - 39.0 fF
     - 25.9 fF
   * - ``clock_top_return3_branch/Y``
     - 17.4 fF
     - 10.4 fF

So the flow put the top's clock 16.6 ps late on average at SS (from 23.5 ps early to 18.1 ps
late at single registers) and 3.2 ps early at FF (up to 12.3 ps early), and the partitions'
views, written on the same extraction, carried the same error into the top. The
extraction that it hands to the timer also keeps no coupling capacitance.

``flow/extract.tcl`` now writes the routed DEF, extracts it with OpenROAD's extractor and
the database's cut resistances, as the sign-off does, and the timer reads that SPEF. Every
routed stage, both ECOs, the partitions' timing views and the top's hand-off view use it.
On release 1.1's top the clock arrival at all 4,203 top registers then agrees with the
sign-off's reading within 0.2 ps at SS and FF, and a session takes about 30 s more.

``make flow-compare`` repeats the comparison at endpoints. For each level, mode and corner
the sign-off's reading picks the 20 worst setup and hold endpoints and the worst hold
endpoint of every class, and the flow's reading (both corners loaded, the flow's
extraction) times the same ones. On the release layouts (bands are flow minus sign-off):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Band
     - Cause
   * - Register to register, setup at SS, all levels and modes
     - -0.3 to +0.1 ps
     - delay calculation
   * - Register to register, hold at FF
     - -10.5 to +0.2 ps, 97% within 1 ps
     - about ten endpoints a run where the flow reads less hold, not isolated
   * - Paths to or from a port, setup and hold
     - -70 to +2.4 ps
     - the router's timer takes a port delay's reference pin as a capture clock, with its
       earliest arrival for ``-max`` and reconvergence credit
   * - Hold at SS, scheduler inputs in shift mode
     - up to +2.4 ps
     - the same, at a corner where hold does not bind

The flow never reads more slack than the sign-off by over 1 ps, except at those 18 hold
endpoints of the scheduler at SS in shift mode, where it reads up to 2.4 ps more. The
check fails on them, and they stay listed here. The hold at FF of the same endpoints
reads 14 to 17 ps less in the flow. Where the flow reads less, it repairs more than it
must. These figures are from ``make flow-compare`` on the build of the same layouts
(``build/compare/summary.txt``). The DEFs of that build and of the release run are byte
for byte the same.

Hold cells without padding
--------------------------

With the two readings in step, the top's ECO repairs only the endpoints under its margin.
The delay cells leave the dont-use list only around hold repair, so slew and setup repair
place plain buffers, and the own check counts as hold cells only what hold repair named.
Counted that way release 1.1 had 1.25%, 3.68% and 4.05% (its slew and setup repair had
placed 169, 85 and 975 delay cells).

.. list-table::
   :header-rows: 1

   * - Hold cells, share of cell area
     - 1.1, as counted then
     - 1.1, hold repair only
     - 1.2
   * - ``rac_channel``
     - 1.38%
     - 1.25%
     - 1.26% (1,059 cells)
   * - ``rac_sched``
     - 3.77%
     - 3.68%
     - 3.66% (2,562 cells)
   * - ``rac_top``
     - 5.50%
     - 4.05%
     - 0.69% (407 cells)

The top's largest class is now ``u_channel1`` into its return station (71 cells, 4.2 um2).
In the scheduler the ports into the request unit still take 3.33% (2,292 cells), which is
the aim's miss.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (release run of df7fd16)
     - 1.2
   * - Setup slack at SS, channel / scheduler / top
     - +13.8 / +0.6 / +5.0 ps
     - +14.1 / +5.1 / +11.9 ps
   * - Hold slack at FF
     - +8.2 / +9.4 / +10.7 ps
     - +9.9 / +9.1 / +9.8 ps
   * - ``power_mw``
     - 79.95 / 29.45 / 373.70 mW
     - 80.11 / 29.45 / 374.01 mW
   * - Cell area
     - 7,298.9 / 5,497.4 / 3,936.7 um2
     - 7,330.4 / 5,509.7 / 3,879.0 um2
   * - IR drop, VDD / VSS
     - 0.48 / 0.33%, 0.25 / 0.24%, 1.07 / 1.08%
     - 0.48 / 0.33%, 0.25 / 0.24%, 1.07 / 1.08%
   * - Latest flop (own, SS), port skew (SS / FF)
     - 610.3 ps, 36.9 / 34.5 ps
     - 610.9 ps, 35.2 / 27.5 ps

The channel draws 0.15 mW more: its combinational power rose from 5.38 to 5.52 mW and its
cell area by 31 um2, since setup repair now takes buffers where it took delay cells and
repairs against the coupled wires. The top's own logic draws 0.30 mW less, and the four
channel copies 0.61 mW more, so the top misses too.

The channel's IR drop rose from 0.32% in release 1.0 to 0.48% in release 1.1 and stays
there. The grid is the same in all three releases: no script or setting of the grid or the
channel's floorplan changed between them. The worst point moved to
``clkbuf_leaf_143_clk`` at (160.2, 42.4), one of four ``BUFx12`` clock leaf buffers within
4 um of each other just under the second row of SRAMs, where the tree of release 1.1 put
them. The drop is within the partition's 0.5% share, with 0.02% to spare.

What was not run
----------------

- The client inputs' flat setup at SS meets its aim in this release without the attempts
  that were planned for it (a reference that earns common-path credit, RVT or LVT delay
  chains in place of ``HB`` cells, the channel's tree in clusters of 60). It moved from
  +3.9 to +27.3 ps because the own check now counts the inputs from the top's reference
  register, as the top's timing and the resolved SDC do, and because the channel's
  views are now extracted as the sign-off extracts them. None of those attempts was run.
- The scheduler's return data registers on a cluster of their own, together with the
  top's return-station offsets, were not run. The scheduler misses its aim by 0.36 points.
- ``flow/cts_top.tcl`` still names the partitions and matches the return and line
  stations by their generate names.
- The ECO's margins at the top (25 ps of setup, 10 ps of hold) were not derived again
  for the new extraction. A run with 10 and 5 ps was started and stopped before its top
  finished.
- ``signoff run --release`` at each level on the candidate's build.
