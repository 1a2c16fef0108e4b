Eufaula-RAC design review
=========================

Before design work started, the plan was reviewed by working concrete cases through it
step by step. Findings R1 to R11 come from the plan's review and S1 to S5 from a second
review of the plan. Findings A1 to A6 come from further cases that we worked through the
plan, covering area and pin counts against the floorplan, timing budgets, the clock and
power plans and the design's hazards. Each finding has been fixed in the plan or the
Eufaula-RAC interface unless the table gives a reason.

Runs of the top-level testbench are named by their plusargs (``+test=NAME``). The bench is
being written, and no run of it or of the flow has been made yet, so all entries below are
still open.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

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
     - ``+test=one_400g`` (1 x 400G on 400G and 2 x 400G on 800G), ``+test=bad_calendar``
       (late words from a calendar that breaks the rule). Bench being written, not run.
   * - R2
     - A main reset while client 1 holds no credit and client 2 holds all 80. Granting
       nothing after the reset leaves client 1 waiting for good. Granting 80 lets client 2
       send 160 words, and 80 of them are lost.
     - High
     - ``clientK_credit_init`` is high during the reset and while a channel is disabled.
       The client clears its count, and the channel returns the whole pool when the signal
       falls.
     - ``+test=main_reset`` (mid-traffic, with a lane in the first cycle after the reset).
       Bench being written, not run.
   * - R3
     - The mapper has written k of N words of a bank when reading of that bank starts.
       Words k to N-1 are returned from the bank's contents of two superframes earlier as
       if they were new data.
     - High
     - Each bank counts the words written for its superframe. A read at or past the count
       returns stuff, is counted as an underrun, and the channel resynchronizes at the
       next superframe.
     - ``+test=stall`` (a client that stalls past the window, no byte repeated). Bench
       being written, not run.
   * - R4
     - Commit A is requested, and the shadow N and calendar entries of the next change B
       are written before A lands, so A goes live with part of B. A fabric reset before
       m+2 also cleared C, N, B and G before they were used.
     - High
     - A pending bit from the commit to the swap refuses shadow writes. The main domain
       copies the shadow registers into its staging registers inside the commit's
       handshake.
     - ``+test=rate_change`` (writes while pending are refused), ``+test=fabric_reset``
       (reset between commit and swap). Bench being written, not run.
   * - R5
     - After an even number of commits, a main reset clears the calendar select, and the
       recovery commit swaps in an older calendar than the one that was written for it.
     - High
     - A commit is refused until all 256 shadow entries were written since the last swap
       or main reset (``CAL_COMPLETE``).
     - ``+test=recommit`` (two commits, a main reset, a commit without a full rewrite is
       refused and one with it is accepted). Bench being written, not run.
   * - R6
     - ``frame_sync`` moves 100 cycles early and the timer is re-armed. Restarting at the
       pulse cuts superframe n short and loses the words of the other 156 cycles.
     - High
     - After a re-arm the timer finishes its superframe and holds at the boundary until
       the pulse, with no requests and ``line_valid`` low.
     - ``+test=sync_slip`` (pulse early and late, re-arm, no byte lost). Bench being
       written, not run.
   * - R7
     - A corridor 24 um tall must carry about 857 east-west nets at x = 400 um, against
       about 815 free M4 and M6 tracks, before any detour.
     - High
     - Corridor about 36 um tall (about 1,220 free tracks, 70% use) and partitions 117 um
       tall.
     - Global route of the top with the corridor's congestion map, no overflow. Flow being
       written, not run.
   * - R8
     - The pin of ``line_data[0]`` is about 185 um from the scheduler. Of the 352.9 ps
       that the output delay leaves, the partition keeps 237.3 ps, and 116 ps remain for a
       wire that needs 124 to 153 ps when repeated.
     - High
     - The line word is registered again in a top station beside its pins.
     - Flat timing of all ``line_data`` bits at SS, and the top's sign-off slack. Flow
       being written, not run.
   * - R9
     - Ten SRAMs in one row take 167.2 um of a 173 um channel and leave about 1 um per pin
       alley, where the SRAM input buffers need at least 4 um.
     - High
     - Two rows of mirrored pairs (about 112 x 88 um) with alleys of at least 4 um, each
       pair holding one slice of both banks.
     - Channel placement and global route, no overflow at the alleys (flow being written),
       and the floorplan check of macro orientation and keep-outs (script not written).
       Not run.
   * - R10
     - SRAM clocks budgeted 40 ps early put a flop at 320 ps and an SRAM at 240 ps within
       the tolerances, 80 ps apart and over the 60 ps skew limit. At FF the offset falls
       to about half.
     - High
     - SRAM clock pins are on the flop figure, and the SRAM input hold is met with hold
       buffers (about 90 um2 per channel).
     - The skew and clock-budget script on each partition (not written), and hold at FF in
       sign-off. Not run.
   * - R11
     - The channel outline of 173 x 127 um gave 7,800 / (21,971 - 7,022) = 52%
       utilization, not 58%.
     - Low
     - Outlines of 175 x 117 um (channel) and 135 x 117 um (scheduler), to be derived
       again from the first synthesis.
     - The utilization script on each partition. Script not written, not run.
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
     - ``+test=main_reset`` and ``+test=fabric_reset``, each with the reset during a
       pending commit. Bench being written, not run.
   * - S2
     - Two legal calendars with G = 1 (entry 255 is parity). The old one gives channel 0
       all four quarters of entry 254 and none of entries 0 to 2, and the new one all four
       of entry 0 and none of entries 252 to 254. Across the swap, entries 254, 255 and 0
       hold eight quarters where the buffer can supply six. Two words are late and 80
       bytes are lost.
     - High
     - Second part of the calendar rule. For any k the last k entries give each channel at
       most k quarters, so any legal calendar can follow any other.
     - ``+test=rate_change`` (swap between the two calendars, no late word) and
       ``+test=bad_calendar`` (a calendar that breaks only the second part is counted).
       Bench being written, not run.
   * - S3
     - The write window opened at the channel's first request is too late for a rate
       change. The old calendar gives channel 0 one quarter in each of entries 200 to 239,
       and the new one starts its N = 217 at entry 0. The window for m+2 then lasts only
       56 cycles. A channel that owns nothing in m+1 never opens its window.
     - High
     - The window opens on ``req_sof``, which the scheduler sends to each channel in each
       superframe.
     - ``+test=rate_change`` (the two calendars of the case) and ``+test=disable_enable``
       (a channel that owns nothing in m+1). Bench being written, not run.
   * - S4
     - A change from 1.6T to 800G disables channel 2 with 10 rows (50 words) in its FIFO.
       On re-enable the channel returns 80 credits. If the words are kept, the client can
       send 50 words too many. If they are cleared, 50 accepted words are lost.
     - High
     - A disabled channel keeps its FIFO and packer contents, accepts the lanes in flight
       and returns 80 credits less the words held when it is enabled again.
     - ``+test=disable_enable``. Bench being written, not run.
   * - S5
     - In an underrun the mapper has written 200 of 217 words when ``req_sof`` comes. The
       read of address 0 and the mapper's write of word 200 meet on one single-port bank.
     - High
     - ``req_sof`` closes the window of the bank that it starts to read. The written count
       freezes, no later write reaches that bank, and the unwritten bytes stay in order
       for the next bank.
     - ``+test=stall`` (underrun with the mapper still writing at ``req_sof``). Bench
       being written, not run.
   * - A1
     - A fabric reset clears ``FEC`` and ``CHAN_CFG_K`` but not the record of written
       calendar entries, which is in the main domain. A commit made afterwards is accepted
       and stages B = 0 with all channels disabled. B = 0 is outside its range, and the
       interface gives no outcome for an illegal B, G, N or C.
     - Medium
     - Software writes ``FEC`` and all four ``CHAN_CFG_K`` again after a fabric reset,
       before the next commit (Eufaula-RAC integration notes). The outcome of an illegal
       value is still open in the Eufaula-RAC interface.
     - ``+test=fabric_reset`` does not yet include a commit after the reset, and no run
       covers illegal values. Not written.
   * - A2
     - At 400G a channel needs 4.24 words per cycle, and 80 credits sustain that only over
       a credit loop of at most 80 / 4.24 = 18.9 cycles. The channel takes 4 of them, so a
       client that needs more than 14 cycles from a credit to the lane that spends it runs
       below rate and the channel underruns.
     - Medium
     - None in the design, because the pool is set by the 16-row FIFO. The limit is given
       to the client side in the Eufaula-RAC integration notes.
     - ``+test=workload`` if its client model uses a 14-cycle turn-around, to be confirmed
       when the bench is merged. Bench being written, not run.
   * - A3
     - The ``clk`` pin lies above ``u_sched``, where the top cannot place a buffer. The
       first 117 um of the trunk is one M7 wire across the scheduler (about 1.5 kohm and
       17 fF, about 13 ps).
     - Low
     - None needed. The scheduler routes only to M6, and the first trunk buffer is placed
       in the corridor below the pin. The 17 fF is stated as part of the pin load.
     - The skew and clock-budget script on the top. Script not written, not run.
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
       plain channels.
     - The floorplan check of pin sides (script not written), and placement and global
       route of the scheduler (flow being written). Not run.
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
     - The skew and clock-budget script on the top (not written), and the hold-buffer
       limit in the top's sign-off. Not run.
