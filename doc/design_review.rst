Eufaula-RAC design review
=========================

Before design work started, the plan was reviewed by working concrete cases through it
step by step. Findings R1 to R11 come from the plan's review and S1 to S5 from a second
review of the plan. Findings A1 to A6 come from further cases that we worked through the
plan, covering area and pin counts against the floorplan, timing budgets, the clock and
power plans and the design's hazards. Findings C1 to C9 come from a read of the routed
design and its whole sign-off at commit abedc2b. Findings H1 to H7 come from a read of
release 1.0 (commit 9aacb2e) and its hand-off, and D1 to D9 from a review of the clock
changes made for release 1.1 (scan chains by clock branch, hold repair without padding, the
client window and the top's balance), in which cases were worked at SS and FF on the flow's
layouts separately from the work on the changes. D10 to D16 come from the same kind of
review of the top's trunk lane, the fine delay cells in its balance and the leakage
recovery (commits 1342060 and 5c47cb4). J1 to J8 come from a read of release 1.1 (commit
df7fd16) as an integrator would read it. Each finding has been fixed in the
plan or the Eufaula-RAC interface unless the table gives a reason.

Runs of the top-level testbench are named by their plusargs (``+test=NAME``). All twelve
runs pass at commit 046d48b, with ``bash tb/run.sh`` and with the sign-off command's bench
check. The RTL's assertions are compiled into every run, and each starts once the reset has
been off for as many cycles as it looks back. In ``chan_buffer`` each return
follows its request by two cycles and no SRAM is read and written in one cycle. In
``sched_request`` each return comes 6 cycles after its request and no return buffer
overflows. In ``rac_top``, ``commit`` and ``sf_start`` reach all five partitions in the
same cycle.

The whole sign-off runs of the routed partitions (run record "Whole sign-off of every
level", commit b0a1172) passed coverage with 99.4% of lines and 99.4% of branches in the
channel and 100% and 96.4% in the scheduler. Their mutant checks caught 27 of 30 and 20
of 20 in control logic in the channel, and 26 of 30 and 19 of 20 in the scheduler. Six of
the survivors changed behaviour that no run reached, and ``+test=window`` (a sparse
configuration) and ``+test=calendar`` (a backlog past the requests that the scheduler
keeps) now catch them. The other two change the scheduler's sequencer only before the
first calendar swap after a reset, when every entry reads as parity and owns nothing, so
no port or register sees them.

Every level is routed with its clock tree, repaired on extracted wires and streamed to
GDS (commit abedc2b). The routed netlists are proved equivalent to the RTL by the
sign-off's equivalence check, and the floorplan and scan check (``make layout-check``),
the scan shift simulation of all 44 chains of the routed top (``make scan-shift``) and the
four-state reset simulation (``make four-state``) pass; each was seen to fail on a bad
input. Problems that the runs found by themselves are described in the run records in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and status
   * - R1
     - One 400G client on a 400G line has 64 valid entries per superframe. If a channel
       could own only one quarter of an entry, those entries would carry at most 64 of its
       217 words, and no client could get more than a quarter of the line rate.
     - High
     - A channel may own up to four quarters of an entry. Requests go out in calendar
       order, one per cycle, into a four-word buffer per channel, and a calendar must give
       a channel at most k + 3 quarters in any k consecutive entries.
     - ``+test=lines`` runs one 400G client on a 400G line, mostly with all four quarters
       of an entry, and then two clients on an 800G line. Both match their case CRCs, so
       no word is late. ``+test=calendar`` runs ``rule_burst``, which breaks the rule, and
       counts the breach and the 3 late words of each superframe that the model predicts.
       Passes.
   * - R2
     - A main reset while client 1 holds no credit and client 2 holds all 80. Granting
       nothing after the reset leaves client 1 waiting for good. Granting 80 lets client 2
       send 160 words, and 80 of them are lost.
     - High
     - ``clientK_credit_init`` is high during the reset and while a channel is disabled.
       The client clears its count, and the channel returns the whole pool when the signal
       falls.
     - ``+test=mainreset`` resets the main domain in mid-traffic and sends 2 and 5 lanes
       in the first cycle after it, which are dropped and counted. In every run the bench
       expects ``clientK_credit_init`` high within 6 cycles of the reset, and the client
       model fails if it ever holds more than 80 credits or gets back less than the free
       part of the pool. Passes.
   * - R3
     - The mapper has written k of N words of a bank when reading of that bank starts.
       Words k to N-1 are returned from the bank's contents of two superframes earlier as
       if they were new data.
     - High
     - Each bank counts the words written for its superframe. A read at or past the count
       returns stuff, is counted as an underrun, and the channel resynchronizes at the
       next superframe.
     - ``+test=stall`` stalls clients 0 and 1 past their write windows. The missing words
       go out as stuff and are counted, and the bench follows every byte of each stream,
       so a repeated or lost byte fails the run. ``n_mismatch`` in ``+test=calendar`` also
       reads past the written words of channel 2. Passes.
   * - R4
     - Commit A is requested, and the shadow N and calendar entries of the next change B
       are written before A lands, so A goes live with part of B. A fabric reset before
       m+2 also cleared C, N, B and G before they were used.
     - High
     - A pending bit from the commit to the swap refuses shadow writes. The main domain
       copies the shadow registers into its staging registers inside the commit's
       handshake.
     - ``+test=ratechange`` writes ``FEC``, ``CHAN_CFG_2``, two calendar entries and a
       second commit while a commit is pending. Each gets ERROR and changes nothing.
       ``+test=fabricreset`` resets the fabric domain between the commit and the swap, and
       the swap still activates the staged settings although the shadow registers read 0.
       Both runs match the new configuration's case CRCs. Passes.
   * - R5
     - After an even number of commits, a main reset clears the calendar select, and the
       recovery commit swaps in an older calendar than the one that was written for it.
     - High
     - A commit is refused until all 256 shadow entries were written since the last swap
       or main reset (``CAL_COMPLETE``).
     - ``+test=mainreset`` makes two commits, writes a whole calendar and resets the main
       domain. A commit is then refused, and again with 255 entries rewritten, and is
       accepted after the last entry. The new calendar matches its case CRCs. Passes.
   * - R6
     - ``frame_sync`` moves 100 cycles early and the timer is re-armed. Restarting at the
       pulse cuts superframe n short and loses the words of the other 156 cycles.
     - High
     - After a re-arm the timer finishes its superframe and holds at the boundary until
       the pulse, with no requests and ``line_valid`` low.
     - ``+test=slip`` moves ``frame_sync`` 100 cycles early, re-arms and commits during
       the hold, then moves it 60 cycles late and re-arms again. The bench expects
       ``line_valid`` low in each hold and follows every byte. Passes.
   * - R7
     - A corridor 24 um tall must carry about 857 east-west nets at x = 400 um, against
       about 815 free M4 and M6 tracks, before any detour.
     - High
     - Corridor about 36 um tall (about 1,220 free tracks, 70% use) and partitions 117 um
       tall.
     - Global route of the top with the corridor's congestion map, no overflow. The top is
       placed with a 36.1 um corridor and partitions 109.1 um tall (commit aed930c). The
       first global route left 957 overflowing tracks, with the worst spot (145%) in the
       2.3 um strip north of ``u_channel1``, not in the corridor. Obstructions now keep
       east-west top wires out of that strip, and the top's global and detailed routes
       have no overflow and no violations (run record "Top clock tree and routing",
       commit f5a4f51). On the derived outline (36 um corridor, commit abedc2b) global
       routing leaves 1 overflowing track, detailed routing ends with no violations, and
       the sign-off's routing check passes. Passes.
   * - R8
     - The pin of ``line_data[0]`` is about 185 um from the scheduler. Of the 352.9 ps
       that the output delay leaves, the partition keeps 237.3 ps, and 116 ps remain for a
       wire that needs 124 to 153 ps when repeated.
     - High
     - The line word is registered again in a top station beside its pins.
     - Flat timing of all ``line_data`` bits at SS, and the top's sign-off slack. No
       ``line_data`` bit misses setup, in the top's sign-off on the partitions' views or
       flat with the sign-off's parasitics of every level (``make own-checks``, commit
       abedc2b), so the station beside the pins carries the distance, as planned. Flat
       timing misses hold at FF by up to 16.0 ps at 288 line outputs, because it counts
       the output delays from the mean of every register, partitions included. Open
       until flat hold is closed.
   * - R9
     - Ten SRAMs in one row take 167.2 um of a 173 um channel and leave about 1 um per pin
       alley, where the SRAM input buffers need at least 4 um.
     - High
     - Two rows of mirrored pairs (about 112 x 88 um) with alleys of at least 4 um, each
       pair holding one slice of both banks.
     - The SRAM block is placed as 115.3 x 88 um with 5 um alleys (commit aed930c). The
       floorplan and scan check holds the facing pairs, alleys of at least 4 um and 1 um
       keep-outs, and it passes on the placed channel. The channel's global and detailed
       routes have no overflow and no violations (run record "First route of the
       partitions", commit 3836399). Passes.
   * - R10
     - SRAM clocks budgeted 40 ps early put a flop at 320 ps and an SRAM at 240 ps within
       the tolerances, 80 ps apart and over the 60 ps skew limit. At FF the offset falls
       to about half.
     - High
     - SRAM clock pins are on the flop figure, and the SRAM input hold is met with hold
       buffers (about 90 um2 per channel).
     - The clock report (``make own-clock-report``) and sign-off's hold at FF on each
       partition. SRAM clock pins sit within 9 ps of the flops' mean (channel 282.1
       against 273.3 ps at SS, estimates), skew is 22.7 ps in the channel and 23.6 ps in
       the scheduler, and the whole sign-off passes with hold +10.0 and +9.5 ps at FF
       (commit b0a1172). Passes.
   * - R11
     - The channel outline of 173 x 127 um gave 7,800 / (21,971 - 7,022) = 52%
       utilization, not 58%.
     - Low
     - Outlines of 175 x 117 um (channel) and 135 x 117 um (scheduler), to be derived
       again from the first synthesis. The first placement gave 178.5 x 109.1 um and
       92.8 x 109.1 um.
     - The floorplan and scan check holds utilization to 58% and 56% within 3 points. On
       the outline derived at RTL freeze (179.6 x 110.2 um and 93.3 x 110.2 um) it passes
       with 58.8% in the channel and 56.6% in the scheduler (run record "RTL freeze and
       the derived outline", commit b0a1172). Passes.
   * - S1
     - A reset of one domain while a commit is pending. (a) A main reset clears the staged
       commit, the swap never comes, and a pending bit kept in the fabric domain refuses
       all shadow writes and commits until a fabric reset. (b) A fabric reset clears a
       fabric pending bit while the main domain still swaps at m+2. Software rewrites the
       shadow calendar meanwhile, and the swap activates a mixture.
     - High
     - The pending state lives in the main domain and is cleared only by the swap or a
       main reset. After a fabric reset the fabric side holds accesses with wait states
       until its copy of the main status is valid.
     - Case (b) is in ``+test=fabricreset``. After a fabric reset between the commit and
       the swap, ``COMMIT_PENDING`` still reads 1, shadow writes get ERROR and the staged
       configuration lands. The first access after a fabric reset waits 5 cycles, within
       the limit of 6. Case (a) is in ``+test=mainreset``, which resets the main domain
       between a commit and its swap at two points. ``COMMIT_PENDING`` and
       ``CAL_COMPLETE`` read 0 once the reset is copied across, shadow writes are taken
       again, a commit without a full rewrite is refused, and a rewrite and commit bring
       traffic back with no byte lost. Both pass at commit a11344e.
   * - S2
     - Two legal calendars with G = 1 (entry 255 is parity). The old one gives channel 0
       all four quarters of entry 254 and none of entries 0 to 2, and the new one all four
       of entry 0 and none of entries 252 to 254. Across the swap, entries 254, 255 and 0
       hold eight quarters where the buffer can supply six. Two words are late and 80
       bytes are lost.
     - High
     - Second part of the calendar rule. For any k the last k entries give each channel at
       most k quarters, so any legal calendar can follow any other.
     - ``+test=swap`` runs the two calendars of the case. ``swap_a`` breaks only the
       second part and is counted in ``CAL_RULE_COUNT`` in each superframe, and the swap
       to ``swap_b`` gives exactly the 2 late words of channel 0 that the model predicts.
       The swaps between legal calendars in ``+test=ratechange`` and ``+test=window``
       match their case CRCs with no late word. Passes.
   * - S3
     - The write window opened at the channel's first request is too late for a rate
       change. The old calendar gives channel 0 one quarter in each of entries 200 to 239,
       and the new one starts its N = 217 at entry 0. The window for m+2 then lasts only
       56 cycles. A channel that owns nothing in m+1 never opens its window.
     - High
     - The window opens on ``req_sof``, which the scheduler sends to each channel in each
       superframe.
     - ``+test=window`` runs the two calendars of the case, and ``window_b`` matches its
       case CRCs from its first superframe. In ``+test=ratechange`` channels 2 and 3 own
       nothing in the superframe before they are enabled again. That run does not fail on
       an underrun, but none came after the enable at commit 956075d. Passes.
   * - S4
     - A change from 1.6T to 800G disables channel 2 with 10 rows (50 words) in its FIFO.
       On re-enable the channel returns 80 credits. If the words are kept, the client can
       send 50 words too many. If they are cleared, 50 accepted words are lost.
     - High
     - A disabled channel keeps its FIFO and packer contents, accepts the lanes in flight
       and returns 80 credits less the words held when it is enabled again.
     - ``+test=ratechange`` disables channels 2 and 3 with full FIFOs (80 words each),
       checks ``FILL_K`` against the words that the client counts as held, and enables
       them again. The client never holds more than 80 credits and gets back at least 80
       less the words held, and the held words reach the line in order. Passes.
   * - S5
     - In an underrun the mapper has written 200 of 217 words when ``req_sof`` comes. The
       read of address 0 and the mapper's write of word 200 meet on one single-port bank.
     - High
     - ``req_sof`` closes the window of the bank that it starts to read. The written count
       freezes, no later write reaches that bank, and the unwritten bytes stay in order
       for the next bank.
     - ``+test=stall`` stalls clients 0 and 1 past their windows, so the mapper is still
       writing when ``req_sof`` comes. The underruns are counted, the later bytes follow
       in order, and the ``chan_buffer`` assertion that no SRAM is read and written in one
       cycle holds. Passes.
   * - A1
     - A fabric reset clears ``FEC`` and ``CHAN_CFG_K`` but not the record of written
       calendar entries, which is in the main domain. A commit made afterwards is accepted
       and stages B = 0 with all channels disabled. B = 0 is outside its range, and the
       interface gives no outcome for an illegal B, G, N or C.
     - Medium
     - A commit gets ERROR while the shadow registers hold an illegal setting, B = 0
       included (Eufaula-RAC interface, section Accesses that give ERROR), so a commit
       straight after a fabric reset is refused. Software must still write ``FEC`` and all
       four ``CHAN_CFG_K`` again, because zeros in ``CHAN_CFG_K`` are a legal setting that
       disables every channel.
     - ``+test=registers`` commits B = 0, B = 3, two B values above 256, G equal to and
       above B, an enabled channel with N = 241 and one with C above N P, and expects
       ERROR with ``COMMIT_PENDING`` left at 0 for each, then a legal commit. Passes at
       commit a11344e.
   * - A2
     - At 400G a channel needs 4.24 words per cycle, and 80 credits sustain that only over
       a credit loop of at most 80 / 4.24 = 18.9 cycles. The plan's loop left the client
       14 cycles, but the channel frees a row's credits only once the mapper has written
       the whole row, so its part of the loop is about 9 cycles and a client may take only
       9. At 14 cycles each channel underran 604 words in 16 superframes (1,327.3 Gb/s).
     - Medium
     - The limit of 9 cycles is stated in the Eufaula-RAC interface (section Client
       interface) and the integration notes. Lifting it to 14 cycles would need about 98
       credits, which is 20 rows in place of the plan's 16.
     - ``+test=workload`` runs every client at a 9-cycle turn-around and passes at
       1,600.2 Gb/s. The 14-cycle case runs as ``make credit-loop`` and stays a listed
       miss (``credit_loop_14`` in the open items). Open.
   * - A3
     - The ``clk`` pin lies above ``u_sched``, where the top cannot place a buffer. The
       first 117 um of the trunk is one M7 wire across the scheduler (about 1.5 kohm and
       17 fF, about 13 ps).
     - Low
     - None needed. The scheduler routes only to M6, and the first trunk buffer is placed
       in the corridor below the pin. The 17 fF is stated as part of the pin load.
     - The clock budget document and the clock report on the flat top. The M7 wire over
       the scheduler drives the root buffer in the corridor, and the latest flop is clocked
       613.4 ps after the pin at SS through the views, 639.9 ps at an SRAM pin flat
       (estimate), inside 640 ps (commit abedc2b). Passes, with 0.1 ps to spare flat.
   * - A4
     - The kit's SRAM timing models are typical only (0.7 V, 25 C, a flat 50 ps hold).
       Setup at SS and hold at FF into and out of the 42 SRAMs are therefore estimates,
       and so are the two hold buffers per SRAM input.
     - Medium
     - None available in the kit. SRAM figures are marked as estimates in the plan and in
       the run records.
     - Unchecked. Sign-off uses the same models at all corners.
   * - A5
     - If the line pins and the corridor buses of ``u_channel0`` and ``u_channel3`` all
       enter ``u_sched`` on its 135 um south edge, that is about 1,281 + 646 + 120 = 2,050
       pins. Using every other M5 track gives 1,406 sites, which is too few.
     - Medium
     - Pins on both M3 and M5 (3,281 sites, about 62% used), or the buses of
       ``u_channel0`` and ``u_channel3`` enter on the west and east edges through the
       plain channels. The 92.8 um scheduler uses both, with the far returns on its west
       and east edges.
     - The floorplan and scan check holds the pin sides and passes on the placed scheduler
       (commit aed930c). The routed scheduler has no router violations and passes the
       whole sign-off, routing, DRC and LVS included (commit b0a1172). Passes.
   * - A6
     - The top's hold-buffer limit is 7% of about 2,600 um2, about 180 um2 or 3,100 of the
       smallest hold buffers. About 2,300 station hops have short wires (the plain
       channels, and the line bits under the scheduler), and their hold rests on the clock
       difference at the port registers. One buffer per hop uses about 75% of the limit,
       and two would exceed it.
     - Medium
     - Hold the port registers to the 40 ps aim, clock each station from the trunk branch
       of its neighbouring partition, and check the top's hold-buffer area at its first
       clock tree.
     - The clock report and the hold-buffer check on the routed top of the release run
       (commit cb87848): the top's hold cells take 4.45% of its cell area (2,953 cells;
       4.44% and 2,933 cells at commit 9aacb2e),
       under the 7% limit, with each station branching beside its partition (finding
       C5). Passes. The port registers lie 54.1 ps (54.4 ps at 9aacb2e) from their stations at SS, over the
       40 ps aim, by the offsets that the clock sets on purpose
       (``clock_skew_port_ss``).
   * - C1
     - The top has no rows north of the partitions, so the 1,316 client ports run straight
       to channel pins and the sign-off's ``port_buffers`` item fails on each of them.
     - Medium
     - A band of six rows along the north core edge, taken from the corridor (34.38 um
       instead of 36 um), holds one buffer for each client port. Walls of M2 and M4 at each
       end of every strip and a fence keep other wires and cells out. The channel's
       client-input window, derived again with the buffer in, would have widened, and a
       channel rebuilt with it had a clock tree two levels deeper, so the window stays.
     - Run record "Top closure: port band, reset release and the clock by branch": global
       route without overflow, ``electrical`` passes with ``port_buffers`` in the release run
       (run record "Whole sign-off and release"). Passes.
   * - C2
     - DRC M4.S.2 fires at ``g_bank[0].g_slice[0]`` of two channels only, and the open item
       blames the check for drawing the SRAM abstract.
     - Medium
     - The markers are the channel's own metal: a V4 landing on the SRAM's VDD bar 33 nm
       from the wires on its pins, where an M5 strap crosses the pin edge, in every channel
       copy (seeded runs found all four). The channel grid leaves out supply vias within
       0.2 um of an SRAM's pin edge.
     - Run record "DRC markers beside the SRAM pins"; the top's ``drc`` passes in the
       release run. Passes.
   * - C3
     - The main reset's release misses setup by 7.9 ps: the synchronizer is clocked about
       100 ps after ``u_cdc`` on another branch and its output crosses about 20 repeaters.
     - High
     - A register stage beside each group of consumers (RTL), the synchronizer balanced in
       its group like any other leaf, and an ECO setup margin of 25 ps, no smaller than the
       measured gap between the flow's and the sign-off's parasitics. The stage read that
       margin only from commit 9aacb2e; before it, it repaired with the common 5 ps (run
       record "Flat timing at the frame_sync pin").
     - Testbench, all runs, with the reset rules of the interface. Run record "Top
       closure": 129 ps of setup on the routed paths from the synchronizer; the top's
       ``slack`` passes in the release run. Passes.
   * - C4
     - The top balances at SS only; at FF the group means spread to 32.9 ps, which leaves
       hold misses at ``u_channel1``'s client inputs and at the line outputs in flat timing.
     - High
     - Groups branch off the trunk beside their partition and reach their taps by short
       runs and delay cells, like the partitions' own trees; the ECO balances on extracted
       wires and reports both corners. The line station stays on the common time.
     - Run record "Top closure"; the top's hold at FF passes (+10.5 ps) and flat hold at
       FF passes (+9.5 ps) in the release run. Passes.
   * - C5
     - Hold cells take 10.95% of the top's cell area against 7%, on station hops and the
       near channels' return outputs.
     - Medium
     - Stations share their partition's trunk, return stations are clocked 25 ps early and
       other top groups 15 ps early (offsets with reasons in the run record), and hold is
       repaired once, on the final clock.
     - ``make hold-classes`` and the hold-buffer check; run records "Top closure" and
       "Hold closure of the top": 4.45%. Passes.
   * - C6
     - Static IR drop at the top is 2.96% / 3.33% against its 2% share.
     - High
     - M7 pairs at 5.4 um over each partition with V6 at every pin strap, M8 over the pin
       straps, M9 at a fifth of the bump pitch with three straps under each pad, and only
       whole straps, which also removes the V7.M7.EN.1 marker.
     - Run record "Power grid of the top over the partitions"; the top's ``ir`` passes in
       the release run (1.07% / 1.08%), the IR split 1.38% / 1.32%. Passes.
   * - C7
     - The latest clock pin is 639.9 ps against 640 ps, on a typical-only SRAM model.
     - Medium
     - Wide wires on the trunk and the balance on extracted wires brought the latest flop
       to 592.5 ps in the flow; holding every partition no earlier than the common time
       (for the client inputs' setup) gave back most of that.
     - Own clock report in the run record "Whole sign-off and release": 624.0 ps at commit
       9aacb2e (626.8 ps at cb87848), inside 640 ps but above the 620 ps aimed at, after
       three attempts (wide trunk, balance in the ECO alone, a BUFx24 trunk). Open.
   * - C8
     - Flat timing across the hierarchy misses setup on the reset path and hold at the line
       outputs.
     - High
     - Items C3 to C5, and for the ``frame_sync`` input an ECO repair against the gap
       between flat timing and the top's own (run record "Flat timing at the frame_sync
       pin").
     - Own flat timing, both modes at SS and FF, on the sign-off's parasitics, in the
       release run of commit 9aacb2e: setup +0.0 ps at SS (``u_channel3`` client input
       ``lane_data[227]``, +0.01 ps), hold +6.3 ps at FF; the ``frame_sync`` path, which
       missed by 4.9 ps at cb87848, is no longer among the 20 worst. Passes, with no margin
       left at that client input (listed as a weakness).
   * - C9
     - ``make signoff`` has never run as one command.
     - Medium
     - One run from a clean clone with an empty ``build/``.
     - Run record "Whole sign-off and release": one ``make signoff`` from a clean clone of
       commit 9aacb2e gave SIGNOFF PASS at ``rac_channel``, ``rac_sched`` and ``rac_top``
       and the own checks passed but the listed port skew (the clone of cb87848 before
       had failed the top's figure record). Passes.
   * - H1
     - The hand-off SDC cannot be read away from this machine. Every file sources the
       sign-off's ``/opt/signoff/sdc.tcl`` and takes its port references from
       ``at_mean_arrival``, so an integrator without that file loses every port
       constraint, and one who reads it into a chip netlist gets a reference taken from
       the chip's registers.
     - High
     - ``make handoff`` also writes each level's constraints resolved for each mode and
       corner, with no ``source`` line. The clock arrival at the reference register is
       given as numbers, and each port delay is stated against the clock itself with that
       arrival in it (Eufaula-RAC integration notes, section Hand-off views).
     - The read-back of the resolved SDC in ``make handoff`` (``make handoff-sdc``), in an
       OpenSTA session that refuses the sign-off's folder. In all 12 cases every port
       has the same worst setup and hold slack as under the project's constraints on the
       same netlist and SPEF, within 0.5 ps (largest difference 0.001 ps). ``make
       handoff-fails`` shows it rejecting an arrival 2 ps late, a ``source`` line and a
       missing slack table. Passes.
   * - H2
     - The hand-off parasitics are not the ones that were signed off. Each level's netlist
       and SPEF came from the layout tool's own extraction in a session of the hand-off, so
       in release 1.0 the flat timing of the hand-off gave +8.2 ps at the client input
       ``lane_data[227]`` where the sign-off's parasitics gave +0.01 ps, and 28 drivers had
       no parasitics with no reason given.
     - High
     - ``make handoff`` copies each level's netlist and SS and FF SPEF from its sign-off
       run, and stops when a level has no finished run or when the run's report gives
       another sum for the level's ``final.def``. The flat timing of the hand-off reports
       every driver without parasitics, and each must be listed with its reason, while a
       listed driver that has parasitics fails too (Eufaula-RAC integration notes, section
       Hand-off views).
     - ``make handoff``, ``make flat-timing`` and ``make handoff-fails`` on the routed levels
       and whole sign-off runs of the build of commit e477d44, and ``make handoff`` and
       ``make flat-timing`` again on the release 1.1 candidate f3601af (run record "Release
       1.1"). Every netlist and SPEF has the sum of the sign-off's file and every view reads
       back. On f3601af the 49 drivers without parasitics in all four flat runs are the
       listed ones (11 carry outputs in each channel copy, 4 in the scheduler and the top's
       unread ``ahb_htrans[0]``), after the list took one new carry output of the channel and
       dropped one of the scheduler that now drives a net. ``make handoff-fails`` shows the
       copy stopping on a channel DEF with one cell moved and on a level without a run, and
       the list failing on a net left out of the scheduler's SPEF and on a listed driver that
       has parasitics. Passes for the parasitics. The flat timing of the candidate's views in
       OpenSTA misses hold at FF by 4.0 ps at 15 endpoints (the client ``valid_port``
       inputs of ``u_channel1`` and ``u_channel2`` and the top's return registers), where the
       own flat check reads the same files in the layout tool's timer and passes with
       +8.2 ps, so the two timers still differ by several picoseconds.
       On the layouts of df7fd16, with the flow's own extraction, the gap at
       ``u_channel2`` ``valid_port[1]`` at FF is 21.7 ps (+25.5 ps in the layout tool's
       timer, +3.8 ps in OpenSTA). Each timer's ``at_mean_arrival`` picks its own register
       nearest the mean (``u_channel2`` ``u_fifo.g_row[3].data[193]`` at 287.5 ps early
       arrival, against ``u_channel0`` ``u_sigma_delta.next_quotient[159]`` at 273.5 ps),
       and the two time the driving cell on the ``clk`` port at 6.4 and 20.4 ps.
       The cause lies in the nets that cross a partition's edge: OpenSTA keeps one network
       for each and times it with the pins' capacitance alone (0.46 fF against 22.8 fF at
       that input), which also moves its mean arrival and with it the reference register.
       ``make flat-timing`` now reads a stitched file of those nets last
       (``scripts/handoff/stitch_spef.py``); on the release views it passes every mode and
       corner, hold at FF +8.2 ps at SRAM write data in the channels and +16.2 ps at the
       client inputs, and OpenSTA then gives the layout tool's capacitance and delay on a
       probe net across the edge. ``make handoff-fails`` shows the stitching stop on a top
       SPEF that crosses no partition (run record "Client inputs and the flat timing of
       the hand-off"). Closed.
   * - H3
     - The top's constraints leave out the 10% SRAM derate that both partitions apply, so
       flat timing and the hand-off time all 42 SRAMs at 5%.
     - Medium
     - The top's constraints give the partitions' SRAM cells their 10% each way wherever
       those cells are loaded, which is flat timing (commit 2f0c266).
     - Own flat timing and ``make flat-timing`` read the top's constraints with the SRAM
       cells loaded, in the release run (run record "Release 1.1"). Passes for the derate;
       the flat results are in that record.
   * - H4
     - The channel's clock budget of 280 ps within 20 ps does not protect the 640 ps
       insertion limit: a channel at 300 ps puts its latest SRAM pin at about 643 ps.
     - Medium
     - The own clock report allows a channel's mean only 15 ps above 280 ps, and the clock
       budget document derives that bound from the trunk and the limit (commit 2f0c266).
     - Own clock report, ``clock_budget_rac_channel_*``, in the release run. Passes for the
       mean. Review row D2 found that the latest pin can be a flop well above the mean,
       which the bound does not cover; that part stays open.
   * - H5
     - The README says "signed off" while the own checks print ``OWN CHECKS OPEN`` for the
       port skew (54.4 ps against the plan's 40 ps aim).
     - High
     - The README now says that release 1.0 passed the sign-off command but not the own
       checks, and claims no sign-off while the port skew is open. Release 1.1 settles it by
       meeting the aim: the port registers lie within 36.9 ps of their stations at SS and
       34.5 ps at FF, and the own checks print ``OWN CHECKS PASS``.
     - README, section Status, and the own clock report in the release run of df7fd16
       (run record "Release 1.1"). Closed.
   * - H6
     - The figures disagree between files: the pending row, the plan's client window
       (-40 ps and "up to 45 ps" of hold against -30 ps in the constraints) and the hold
       closure record's tables, which come from an older commit.
     - Low
     - The pending row quotes the release run, the plan gives the -30 ps window of the
       constraints with its reason, and the figures of release 1.1 are taken from its run
       (run record "Release 1.1").
     - Read of the plan, the constraints, ``signoff/pending`` and the run records against
       the release run. The hold closure record keeps its 1.0 tables with their commit, and
       its 1.1 figures are in the release record. Reopened by J6.
   * - H7
     - The hand-off makefile is written as nested ``$(if $(filter ...))`` expressions that a
       reader cannot follow.
     - Low
     - Plain rules, one for each kind of view (commit eff6078).
     - ``make -n handoff`` and ``make -n flat-timing`` print the same commands as before the
       change, apart from spaces; ``make handoff`` runs in the release run. Passes.
   * - D1
     - The -36 ps client window trades the wrong way. In the top's own timing it buys about
       6 ps of hold at FF for 16 ps of setup at SS, but flat timing counts the client
       inputs from a mean about 23 ps later at SS (587.0 against 564.4 ps), where hold has
       27 to 40 ps to spare and setup is short: ``u_channel3`` client inputs at -2.0 ps in
       flat timing on the flow's extraction.
     - High
     - The window is back at -30 ps (run record "Hold repair without padding").
     - The release run's own flat timing and the top's ``slack``. Sign-off of e477d44 had
       confirmed it (flat setup -8.0 ps at SS). See the release record for 8f8fc1e.
   * - D2
     - With every partition held 12 ps after the common time the latest clock pin is over
       640 ps on the flow's figure (648.7 ps), and the channel budget's bound on the mean
       does not cover a flop 22.6 ps above it.
     - High
     - The balance limit is back at 4 ps. A bound on the channel's last flop is not added.
     - Own ``clock_insertion_ss`` in sign-off: 664.6 ps at e477d44, 649.4 ps at f3601af
       and 610.3 ps at df7fd16, after the trunk lane and the fine delay cells (run record
       "Release 1.1"). The bound on the last flop is still not added, and the own check
       judges the latest flop.
   * - D3
     - Without padding, the top's hold margins rest on the flow's 10 ps alone: 15
       endpoints under 10 ps at FF in the top's own timing, 5.7 ps flat.
     - Medium
     - The top keeps hold padding (``hold_padding``); the partitions do not pad.
     - Sign-off of e477d44 missed the top's hold by 9.6 ps at FF on a scan hop into the
       return3 station. See the release record for 8f8fc1e.
   * - D4
     - The return path of ``u_channel0`` into its return station is the top's worst setup
       path, 16.4 ps at SS, under the ECO's 25 ps margin.
     - Medium
     - None beyond the change back to the 4 ps balance limit, which moves ``u_channel0``
       back to the common time.
     - The top's ``slack`` in the release run.
   * - D5
     - Holding the partitions 12 ps after the common time widens the skew between
       stations and partitions beyond the listed 54.4 ps.
     - Medium
     - Reverted with the balance limit.
     - Own ``clock_skew_port_*`` in the release run; the pending row quotes it.
   * - D6
     - A port delay with a reference pin earns no credit for the clock path that the
       reference shares with the capture register (16.8 ps at FF for ``client0``), and the
       side that pays moves between the top's own timing and flat timing.
     - Low
     - None in 1.1. A reference for the client inputs that earns that credit was not
       tried.
     - Open.
   * - D7
     - The scheduler's ``return_data`` registers sit on the ungated root branch, and their
       port hop carries 2,201 hold cells (about 47 ps each at FF); the next hop into the
       buffer words has 16.6 ps of hold and 89 ps of setup at SS.
     - Low
     - An earlier branch of 6 to 10 ps for those registers would move part of the hold to
       the next hop, which has setup to pay for it. Tried three ways after the tree was
       built, none adopted: one or two levels up (3.23% of hold cells, but 89.3 ps of skew
       and the latest flop 42 ps later), a feed buffer per level-3 net (groups up to 48 ps
       late, stopped) and one level up only (3.56%, 0.21 points fewer).
     - Run record "Client inputs and the flat timing of the hand-off". Open, with the
       scheduler's hold cells above their 3.3% aim; a tree with these registers as a cluster
       of their own is not tried.
   * - D8
     - Scan chains by clock branch: 16 of 11,237 hops in the channel and 16 of 8,520 in the
       scheduler still cross branches, with at least 84.0 and 60.4 ps of hold at FF.
     - Low
     - None needed.
     - Scan shift simulation of every chain in the release run.
   * - D9
     - The SRAM derate at the top matches the partitions' constraints
       (``fakeram_256x64`` and ``fakeram7_256x32``).
     - Low
     - None needed.
     - Own flat timing in the release run.
   * - D10
     - The fine cells' delays (10 and 17 ps at SS) were taken at a partition pin. In front of
       a tap, which loads them less, SLVT in place of RVT saves 11.6 to 11.8 ps and LVT 7.4
       to 7.5 ps, and a full cell inside a chain gives 22.3 to 23.3 ps against the 29 ps
       step, so ``top_u_channel3``'s eight cells count 232 ps and give 188.6 ps. The ECO's
       third round still changed a cell; a fourth would add one in front of
       ``top_u_channel3``, which ends 6.6 ps before its place. Rounds five and six change
       nothing, so the balance does not oscillate.
     - Low
     - None in 1.1. Rounds until nothing changes, and delays taken at the taps, are left
       for later.
     - Balance rounds four to six run on the routed top in a scratch session. Open.
   * - D11
     - The line groups sit on the common time at SS but 8.2 to 11.6 ps before
       ``u_channel1`` at FF, because a full RVT cell is about 2.0 times slower at SS than
       at FF, against 1.73 to 1.76 for the trunk and the partitions' trees. Own flat hold
       at FF is +6.0 ps at ``line_data[688]``, under the flow's 10 ps margin.
     - Medium
     - None in the layout. The hand-off's flat timing in OpenSTA, which reads hold worse
       than the own check (H2), is run on the release build.
     - Own flat timing and ``make flat-timing`` in the release run (run record
       "Release 1.1").
   * - D12
     - The fine cells follow the trunk closely enough: at ``u_channel2`` the pin moves by
       10.9 / 7.6 ps (SS / FF) with an SLVT cell, 18.0 / 10.2 ps with LVT and 29.9 / 14.8 ps
       with RVT, and at FF the partitions sit within 4.5 ps of ``u_channel1``. The comment
       on the fine cells gave 9.6 ps at FF for the LVT swap, where 4.6 ps is right.
     - Low
     - Comment corrected (commit df7fd16).
     - Cell swapped in place on the routed top at both corners. Closed.
   * - D13
     - Leakage recovery timed the top with the plain constraints, without the 20 ps that
       the repair adds to the ``frame_sync`` budget, and swapped a cell on that path, which
       fell to 16.1 ps against the repair's budget (25 ps margin).
     - Medium
     - Recovery applies the repair's input budgets (commit df7fd16); one cell fewer is
       swapped.
     - Top ECO of df7fd16; own flat timing in the release run. Closed.
   * - D14
     - No clock cell, port buffer, client buffer, scan enable buffer or hold cell was
       swapped, and no swapped cell ends under 30 ps of setup or 15 ps of hold. Hold cells
       keep their flavour only because every ``HB`` target matches the dont-use list, which
       the script does not say. 295 cells on no constrained path of the functional mode were
       swapped unchecked; shift-mode flat timing passes.
     - Low
     - None needed.
     - Swapped cells listed from ``5_route.def`` and ``final.def`` against the flow's
       timing. Closed.
   * - D15
     - The lower trunk lengthens the runs to the partitions' pins from about 4 um to
       25 um, and their slew rises by 4.2 to 5.5 ps to at most 28.9 ps, under the 50 ps that
       the block's figures assume. Skew across the hierarchy at FF falls from 66.8 to
       58.8 ps in the flow. The top's balance may read a partition's FF latency at the SS
       slew, which predates this change.
     - Low
     - None for the trunk. The slew lookup is not changed.
     - Own clock checks in the release run. Closed for the trunk.
   * - D16
     - The chain code keeps the fine cell nearest the trunk buffer when cells are added,
       removed and swapped, and picks the right chain for negative needs, needs between
       steps and ties. On nominal delays a partition can end up to about 8 ps after the
       common time.
     - Low
     - None needed.
     - The chain procedures run on set needs in a scratch session. Closed.
   * - J1
     - The flow's timing and the sign-off's differ at the top by up to 28 ps of capture clock
       at one hop, and hold padding covers the gap: the top's hold cells grew from 4.44% to
       5.50%, on paths with over 300 ps of setup.
     - High
     - The router's own extractor gave the wide clock trunk up to 70% more load than the
       sign-off's extraction. The flow now extracts routed wires with OpenROAD's extractor
       and the database's cut resistances, as the sign-off does, and the top repairs hold
       without padding.
     - ``make flow-compare`` on the release layouts: register endpoints within 0.3 ps at
       the worst setup endpoints and 97% within 1 ps in hold; the ports' band and 18
       scheduler inputs at SS, 2.4 ps optimistic, are listed (run record "Release 1.2").
       The top's hold cells are 0.69%. Open for those 18 endpoints.
   * - J2
     - Delay cells leave dont-use before slew repair, so slew and setup repair place them
       and the hold-cell count includes them.
     - Medium
     - They leave dont-use only around hold repair. The own check counts the cells that hold
       repair named, and the repair buffers on a line of their own.
     - Own checks in the release run: no delay cell outside hold repair's. Closed.
   * - J3
     - The hand-off's flat timing still reads the copied SDC, which sources the sign-off's
       helper, and the own flat check and the hand-off pick different reference registers.
     - High
     - The flat timing reads the resolved SDC alone, and the hand-off ships no file with a
       source line. The own flat check counts port delays from the top's registers, as the
       top's timing and the resolved SDC do, and restates reference-pin port delays as the
       resolved SDC states them.
     - ``make flat-compare`` on the 1.2 candidate's build (ef5187f): within 0.97 ps at the
       20 worst setup and hold endpoints of each mode and corner. ``make handoff-fails``
       with the new cases passed on release 1.1's views and has not run on 1.2's. Closed
       for the comparison.
   * - J4
     - Figures in the README come from runs of other commits, among them a client hold
       that no run gives and a probe that compared two different extractions.
     - High
     - Every figure of the 1.2 candidate comes from one build of a clean clone, and each
       claim names its run and commit. The README's release table names each release's
       commit.
     - README, run record "Release 1.2". Open until the release run finishes.
   * - J5
     - The record of figures is stale, and the aims beyond the specification are judged by
       nothing.
     - Medium
     - The own checks print each aim as an AIM line with MET or MISSED, apart from the
       verdict. ``runs/signoff.csv`` is written by the sign-off's own record runs on the
       release build.
     - Own checks and ``own-checks-fails`` in the release run. Closed.
   * - J6
     - Documents written from older runs (the hold closure record, the clock budget, the
       integration notes, the README's main table), and a channel IR drop that rose from
       0.32% to 0.48% without a word.
     - Medium
     - The README's tables and the release record are written from the 1.2 release run. The
       grid did not change; the drop sits at four clock leaf buffers under an SRAM row.
     - Read of the README against the release run. The hold closure record and the clock
       budget keep their older tables with the commit of each, and point to the release
       record for 1.2. Open for those two documents.
   * - J7
     - The attempts on the client inputs' setup and the scheduler's hold cells did not
       reach their causes.
     - Medium
     - The client setup aim is met in 1.2 (+27.3 ps) by the new reference and extraction.
       The scheduler's return data on a cluster of their own was not run.
     - Own checks in the release run. Open for the scheduler.
   * - J8
     - Flow scripts: an unused early-branch script, the top's tree naming its partitions,
       the channel's client budget given twice, and an SRAM derate that could match
       nothing in flat timing.
     - Low
     - The early-branch script is gone, the client budget is derived once in the channel's
       constraints, and both flat timings stop unless the derate reaches all 42 SRAMs.
     - ``make handoff-fails`` (an SRAM name that matches nothing). Open for the top's tree,
       which still names its partitions.
