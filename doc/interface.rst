Eufaula-RAC interface
=====================

Eufaula-RAC takes four credit-based client streams on its north edge and sends one
1,280-bit line word per cycle to the FEC encoder on its south edge. This document gives
everything that can be seen at the ports of ``rac_top`` and of its two partitions, and the
register map. The cycle-level rules that the testbench checks are stated here once. Timing
is given in cycles of ``clk`` (677.9 ps) unless a rule names ``fabric_clk``.

Conventions
-----------

A cycle is counted from the rising edge of ``clk``. "In cycle t" means that a registered
output holds the value after edge t, and that an input is sampled at edge t+1. Bit 0 is the
least significant bit. Byte b of a 320-bit word is bits ``[8b+7:8b]``. Quarter q of the line
word is ``line_data[320q+319:320q]``.

The build-time constant P (``SLOTS`` in ``rac_pkg``) is the number of byte slots in a
320-bit word. It is 8, 10, 20 or 40, so a slot is W = 40/P bytes. Every setting moves one
line word per cycle; P only sets the step of the data rate.

Top-level ports
---------------

All ports are synchronous to ``clk`` unless the table says otherwise. ``K`` is 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.475 GHz. In ``shift`` mode it carries the 200 MHz scan clock.
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock, 500 MHz, asynchronous to ``clk``. 200 MHz scan clock in ``shift`` mode.
   * - ``rst_n``
     - in
     - 1
     - async
     - Main-domain reset, active low, asynchronous at the pin.
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric-domain reset, active low, asynchronous at the pin.
   * - ``clientK_data``
     - in
     - 320
     - clk
     - Five 64-bit lanes. Lane i is bits ``[64i+63:64i]``.
   * - ``clientK_valid``
     - in
     - 5
     - clk
     - Bit i qualifies lane i. Any pattern is legal. Each valid lane uses one credit.
   * - ``clientK_credit``
     - out
     - 3
     - clk
     - Number of credits (64-bit words) returned in this cycle, 0 to 7.
   * - ``clientK_credit_init``
     - out
     - 1
     - clk
     - High while the channel is in reset or disabled. The client clears its credit count
       and sends nothing while it is high.
   * - ``line_data``
     - out
     - 1,280
     - clk
     - Line word. Overhead and idle quarters, and every quarter of a cycle with
       ``line_valid`` low, carry zeros.
   * - ``line_valid``
     - out
     - 1
     - clk
     - Low in FEC parity cycles, in cycles whose four quarters are idle, before the first
       calendar swap after a main reset, and while the timer holds.
   * - ``frame_sync``
     - in
     - 1
     - clk
     - One-cycle pulse that marks a superframe boundary. Input delay 370 ps.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs. ``ahb_hready`` is the bus's HREADY.
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs.
   * - ``irq``
     - out
     - 1
     - fabric
     - High while any enabled bit of ``IRQ_STATUS`` is set.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - Scan shift enable and test mode. Both are 0 in ``func`` mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44 each
     - shift
     - One pin pair for each scan chain (see Scan chains).

Client interface
----------------

Credits count 64-bit words. The pool of each channel is 80 words, which is the 16 rows of
its row FIFO. The client keeps a credit count. It adds ``clientK_credit`` every cycle and
subtracts one for each valid lane that it sends, and it never sends a lane without a
credit. While ``clientK_credit_init`` is high the client sets its count to 0 and sends
nothing. After ``clientK_credit_init`` falls, the channel returns the free part of the pool
through ``clientK_credit``, at most 7 credits a cycle: the whole pool of 80 after a main
reset, and 80 less the words that the channel still holds after a disable.

The channel keeps its own count of credits that the client holds. A valid lane that
arrives while that count is 0 is dropped and counted in ``DROP_COUNT_K``. A main reset voids
every credit that the client holds, also one returned before ``clientK_credit_init`` rises,
and a lane that spends one is lost. The channel's
count is never lower than the client's, because credits are counted when they leave and
words when they arrive, so a client that keeps the rule never loses a word.

A credit is returned for each word of a row once the mapper has written all of that row
into the buffer. The first credit after a word is accepted can appear 7 cycles after the
word's valid lane at the pins. Valid lanes are packed in arrival order and, within a
cycle, lane 0 first. Within a lane, byte 0 (bits ``[7:0]``) comes first. This gives the
channel's byte stream.

A 400G client needs 4.24 words a cycle, and a pool of 80 credits carries that over a credit
loop of at most 80 / 4.24 = 18.9 cycles. The channel's part of the loop, from a lane at the
pins to the credit that it frees, is about 9 cycles (the FIFO row waits for the mapper and
for the rest of its lanes), so a client at 400G must spend a credit at most 9 cycles after
it arrives at its pins. A slower client runs below its rate and the channel underruns.

Line word
---------

A superframe is 256 line cycles. Its calendar entry e (0 to 255) sets the owner of each
quarter of line cycle e. The line word of entry e of a superframe whose ``frame_sync``
pulse is high in cycle f leaves the pins in cycle f + 24 + e. The same offset holds for a
superframe that the timer starts by itself, counted from the cycle in which ``frame_sync``
would have been high.

Each quarter that a channel owns carries that channel's next 320-bit word, in calendar
order (entry, then quarter 0 to 3). A channel owns N quarters in the non-parity entries of
a superframe and so sends words 0 to N-1. Word w of a superframe holds P slots. Slot k of
word w has the superframe slot index j = wP + k and covers bytes kW to kW + W - 1. Slot j
carries data when

    floor((j + 1) C / (N P)) - floor(j C / (N P)) = 1

and stuff otherwise, so a superframe carries exactly C data slots. A data slot carries the
next W bytes of the channel's byte stream in order. A stuff slot carries W stuff bytes of
value ``0x55``. The sum restarts at j = 0 in every superframe.

A word that the mapper had not written when its superframe began (an underrun) carries
stuff in all P slots and is counted in ``UNDERRUN_COUNT_K``. The bytes that it would have
carried are kept in order and go in the next words that are written. A word that did not
reach the scheduler's buffer by its line cycle is sent as zeros and counted in
``LATE_COUNT_K``. An underrun word that arrives late counts in both ``UNDERRUN_COUNT_K`` and
``LATE_COUNT_K``.

Calendar
--------

Each calendar entry is 32 bits, one byte for each quarter. Byte q (bits ``[8q+7:8q]``)
holds the owner of quarter q.

.. list-table::
   :header-rows: 1

   * - Code
     - Owner
   * - ``0x00`` to ``0x03``
     - Channel 0 to 3
   * - ``0xFE``
     - Overhead: zeros in a valid word
   * - ``0xFF``
     - Idle: zeros, and a cycle of four idle quarters has ``line_valid`` low
   * - any other
     - Treated as idle, and counted in ``CAL_RULE_COUNT``

FEC parity cycles are the last G cycles of each block of B cycles. B divides 256, and
entry e is a parity cycle when (e mod B) is at least B - G. A parity entry is ignored, also
an unknown code in it: it issues no request, ``line_valid`` is low, and its owners are not
counted.

The calendar rule has two parts, with parity entries counted as empty.

1. Any k consecutive entries give each channel at most k + 3 quarters.
2. For every k, the last k entries of the superframe give each channel at most k quarters.

The second part lets any legal calendar follow any other at a swap. The scheduler checks
both while it reads the calendar. A breach is counted once for each superframe in
``CAL_RULE_COUNT``, and the words that it makes late are counted in ``LATE_COUNT_K``, at
most one a cycle, so a calendar that gives a channel more than 256 quarters in a
superframe can leave late words uncounted.
The number of quarters that a channel owns in the non-parity entries must equal its N.
Otherwise ``N_MISMATCH_COUNT_K`` is counted once at the end of that superframe.

Register map
------------

Registers are 32 bits wide, at word-aligned byte addresses on ``ahb_haddr``. Only word
accesses (``ahb_hsize`` = 2) are accepted. Reserved bits read 0, and writes to them are
ignored. The domain column says where the register lives.
A main-domain access waits for a handshake across the clock domains. It has 6 wait
states, 6 or 7 when it follows another main-domain access back to back, and at most 9 when
the synchronizers resolve late. A fabric-domain access has one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - fabric
     - ``0x52414301``
   * - ``0x004``
     - ``CTRL``
     - WO
     - main
     - Bit 0 ``COMMIT``: request a rate change. Bit 1 ``REARM``: re-arm the superframe
       timer. Writing 0 to both does nothing. Reads give ERROR.
   * - ``0x008``
     - ``STATUS``
     - RO
     - fabric
     - Bit 0 ``COMMIT_PENDING``. Bit 1 ``MAIN_RESET``: the main domain is in reset. Bit 2
       ``LOCKED``: the timer follows ``frame_sync``. Bit 3 ``SLIP``: a ``frame_sync`` came
       out of phase, cleared by ``REARM``. Bit 4 ``HOLD``: the timer waits at a boundary
       for ``frame_sync``. Bit 5 ``CAL_COMPLETE``: all 256 shadow entries were written
       since the last swap or main reset. Bit 6 ``CAL_SELECT``: which calendar memory is
       active. Bits 0 to 6 are copies from the main domain, so a main reset clears
       ``COMMIT_PENDING`` once the reset has been copied across. Each copy follows its
       main-domain bit within at most 3 fabric cycles (2 as a rule). ``MAIN_RESET`` reads 1
       at most 3 fabric cycles after ``rst_n`` falls, and 0 at most 5 fabric cycles after
       the main reset ends (Resets). ``LOCKED`` reads 0 from a
       slip or a ``REARM`` until the timer next starts with ``frame_sync``. ``HOLD`` also
       reads 1 while the timer waits for its first ``frame_sync`` after a main reset.
   * - ``0x00C``
     - ``IRQ_STATUS``
     - RW1C
     - fabric
     - Bit 0 drop, bit 1 underrun, bit 2 late word, bit 3 calendar rule, bit 4 N mismatch,
       bit 5 sync slip. A bit is set by each event that its counter counts, also once the
       counter has saturated, at most 5 fabric cycles after the count (3 or 4 as a rule).
       An event that follows an earlier one of the same bit within 23 cycles of ``clk``
       waits for that one's handshake and sets the bit at most 14 fabric cycles after its
       count.
   * - ``0x010``
     - ``IRQ_ENABLE``
     - RW
     - fabric
     - Enables for the bits of ``IRQ_STATUS``.
   * - ``0x014``
     - ``FEC``
     - RW shadow
     - fabric
     - Bits ``[8:0]`` B (1 to 256, dividing 256). Bits ``[23:16]`` G (less than B).
   * - ``0x020`` + 4K
     - ``CHAN_CFG_K``
     - RW shadow
     - fabric
     - Bit 31 ``ENABLE``. Bits ``[29:16]`` C, data slots per superframe, at most N P.
       Bits ``[7:0]`` N, quarters per superframe, at most 240.
   * - ``0x080`` + 4K
     - ``DROP_COUNT_K``
     - RO
     - main
     - Lanes dropped for lack of credit. 16 bits, saturating.
   * - ``0x090`` + 4K
     - ``UNDERRUN_COUNT_K``
     - RO
     - main
     - Words sent as stuff because the mapper had not written them. 16 bits, saturating.
   * - ``0x0A0`` + 4K
     - ``LATE_COUNT_K``
     - RO
     - main
     - Words sent as zeros because they were late. 16 bits, saturating.
   * - ``0x0B0`` + 4K
     - ``N_MISMATCH_COUNT_K``
     - RO
     - main
     - Superframes whose calendar did not give channel K its N. 16 bits, saturating.
   * - ``0x0C0``
     - ``CAL_RULE_COUNT``
     - RO
     - main
     - Superframes that broke the calendar rule or held an unknown owner code. 16 bits,
       saturating.
   * - ``0x0C4``
     - ``SLIP_COUNT``
     - RO
     - main
     - Out-of-phase ``frame_sync`` pulses. 16 bits, saturating.
   * - ``0x0D0`` + 4K
     - ``FILL_K``
     - RO
     - main
     - Row FIFO fill of channel K in rows. Bits ``[4:0]`` now, ``[12:8]`` lowest and
       ``[20:16]`` highest since the last main reset or the last read of this register.
       Lowest and highest cover the fill up to the cycle before the read, so now can lie
       one row outside them.
   * - ``0x400`` to ``0x7FC``
     - ``CALENDAR[e]``
     - WO
     - main
     - Shadow calendar entry e = (address - 0x400) / 4. Reads give ERROR.

Counters are cleared by a main reset only. Every other address, a read of a write-only
register, a write to a read-only register and any access that is not a word give ERROR.
The IRQ bits, ``IRQ_ENABLE`` and the shadow registers are cleared by a fabric reset.

Accesses that give ERROR
~~~~~~~~~~~~~~~~~~~~~~~~

On top of the cases above, these accesses get the two-cycle ERROR response and change
nothing.

.. list-table::
   :header-rows: 1

   * - Access
     - Refused while
   * - Write to ``FEC``, ``CHAN_CFG_K`` or ``CALENDAR``
     - ``COMMIT_PENDING`` is 1
   * - Write to ``CTRL`` with ``COMMIT`` set
     - ``COMMIT_PENDING`` is 1, ``MAIN_RESET`` is 1, ``CAL_COMPLETE`` is 0 in the main
       domain, whose own record decides even where the ``STATUS`` copy still reads 0, or the
       shadow
       registers hold an illegal setting: B that does not divide 256 (B = 0 included), G not
       less than B, or an enabled channel with N above 240 or C above N P
   * - Any access to a main-domain register
     - ``MAIN_RESET`` is 1, the main domain is in reset at the rising edge of ``fabric_clk``
       that takes the address, or ``rst_n`` falls less than 3 fabric cycles after that edge,
       one more for each wait state above 6 that the access would have without the reset.
       An access during which ``rst_n`` falls later ends as it would without the reset, and
       took effect before it. A fall that misses the setup time of the last edge counted can
       give either.

While ``fabric_rst_n`` is low the slave puts no transfer into effect. It drives
``ahb_hresp`` low from the first rising edge of ``fabric_clk`` after the pin falls, and each
transfer presented while the pin is low is held for two wait states and then ends OKAY with
no effect. The pin is synchronized inside the block, and in the first fabric cycles after it
rises the main domain's status has not yet been copied across. An access that starts in that
time, from the first cycle after the rise, is held with wait states until the copy is valid
(at most 6 fabric cycles), and then completes as above. A transfer sampled at the first
rising edge of ``fabric_clk`` after the pin rises is held and served like the others,
provided that the rise meets the setup time of that edge.

Rate change
-----------

Software writes ``FEC``, ``CHAN_CFG_K`` and all 256 ``CALENDAR`` entries, then writes
``CTRL.COMMIT``. The request crosses to the main domain, which refuses it (ERROR) unless
every shadow entry was written since the last swap or main reset and no commit is pending.
Otherwise the main domain copies the shadow registers into its staging registers, sets its
pending bit, and the write completes with OKAY. The staging copy is made at most 32 main
cycles before the OKAY response.

The superframe timer sends ``commit`` with its next superframe start. Call that superframe
m. The commit reaches all five partitions in the same cycle, 3 cycles after the timer.
The new configuration takes effect at superframe m + 2, with nothing of m or m + 1 changed.

.. list-table::
   :header-rows: 1

   * - When
     - What happens
   * - Timer start of m
     - ``commit`` leaves the timer with the start of m.
   * - 3 cycles later
     - Every partition latches the staged values as its next configuration.
   * - Channel, second ``req_sof`` after the commit (start of reading m + 1)
     - The mapper writes the words of m + 2 with the new C, N and enable. A change of
       enable changes ``clientK_credit_init`` in this cycle.
   * - Scheduler, start of m + 2
     - The calendar memories swap, the requests of m + 2 follow the new calendar, the
       FEC block counter uses the new B and G, and the pending bit clears.
   * - Pins, cycle f + 24 of m + 2
     - The first line word of the new configuration.

``COMMIT_PENDING`` reads 1 from the OKAY response until the swap has been copied across.
Every shadow write stays refused for that whole time, so a calendar write never meets
the swap. A change never drops a byte that a channel accepted: the row FIFO, the packer
and the mapper keep their contents across it.

Superframe timer
----------------

After a main reset the timer waits for the first ``frame_sync`` and starts a superframe
with it. Then it starts one every 256 cycles by itself and checks each ``frame_sync``
against that phase. A pulse in any other cycle sets ``SLIP``, counts in ``SLIP_COUNT``,
and is not followed. A write of ``CTRL.REARM`` clears ``SLIP``. The timer then finishes its
current superframe, holds at the boundary (``HOLD`` is 1) until the next ``frame_sync``,
and starts there. From the ``REARM`` write to the boundary, ``frame_sync`` is ignored. A
superframe is only ever stretched, never cut. During the hold no request is issued and
``line_valid`` is low. A commit that is staged during a hold goes with
the start that ends the hold.

Resets
------

Each domain can be reset alone. Each reset pin may be low for as little as one cycle of
its own clock. When ``rst_n`` falls in cycle f and rises in cycle r of ``clk``, the main
reset ends in cycle r + 2 or f + 8, whichever is later, so a short pulse resets the main
domain for eight cycles. Cycle counts from a pin's edge in this section hold when the edge
meets the setup time of the ``clk`` edge that samples it, and start one cycle later
otherwise.

A main reset clears every partition and the top's main-domain logic. All channels become
disabled, ``clientK_credit_init`` is high from at most 6 cycles after ``rst_n`` falls until the
channel is enabled again, and ``line_valid`` is low and ``line_data`` zero from at most 2
cycles after ``rst_n`` falls until the first calendar swap after the reset.
``frame_sync`` is ignored from cycle f to the cycle in which the main reset ends, and the
first pulse that the timer can take is in the cycle after it. The row FIFOs, the staging
registers, the pending bit, the calendar select and the record of written shadow entries
are cleared.
The fabric registers keep their values. Until the main domain's reset has been copied
across, ``MAIN_RESET`` is 1 and main-domain accesses get ERROR. Software must then rewrite
all 256 shadow entries and commit again. The timer waits for the next ``frame_sync``.

A fabric reset clears the registers, the IRQ bits and the fabric side of every crossing.
Traffic goes on with the active configuration, and a staged commit still lands and swaps.
A crossing recovers when either side alone is reset.

A client lane in the first cycle after the main reset ends is dropped and counted, because
the client holds no credit then. An AHB access in the first cycle after the fabric reset
ends is held with wait states as described above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write to a shadow register or the calendar while a commit is pending
     - ERROR, nothing written.
   * - Calendar write against the swap
     - Cannot meet: writes are refused from the OKAY of the commit until the swap is seen.
   * - Client lane against a credit return in the same cycle
     - Both count. The channel's count rises by the credits sent and falls by the lanes
       accepted.
   * - AHB access whose address is taken during the main reset
     - ERROR for main-domain registers. Fabric registers work.
   * - AHB access during the fabric reset
     - Held for two wait states, then OKAY with no effect.
   * - Request against the bank swap in a channel
     - ``req_sof`` and ``req_valid`` in one cycle: the request reads word 0 of the new bank.
   * - Mapper write against ``req_sof``
     - ``req_sof`` closes the window of the bank that it starts to read. The written count
       freezes, no later write reaches that bank, and the mapper goes on with the other.
   * - Commit against ``frame_sync``
     - The commit goes with the next superframe start, whether it follows ``frame_sync`` or
       the timer's own count, and waits during a hold.
   * - Two commits
     - The second is refused while the first is pending.

Partition ports
---------------

Every partition port is registered inside the partition. Widths follow ``rac_pkg``.

``rac_channel``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Main clock and the synchronous main reset from the top's stations.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan enable and test mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains, stitched after placement.
   * - ``client_data``, ``client_valid``
     - in
     - 320, 5
     - From the top pins.
   * - ``client_credit``, ``client_credit_init``
     - out
     - 3, 1
     - To the top pins.
   * - ``sf_start``, ``commit``
     - in
     - 1 each
     - Superframe start and commit, from the top's stations.
   * - ``cfg_enable``, ``cfg_c``, ``cfg_n``
     - in
     - 1, 14, 8
     - Staged configuration of this channel, latched on ``commit``.
   * - ``req_valid``, ``req_sof``
     - in
     - 1 each
     - Word request and superframe start of the request stream.
   * - ``ret_data``, ``ret_valid``
     - out
     - 320, 1
     - Returned word, 2 cycles after the request at the channel's pins.
   * - ``ev_drop``
     - out
     - 3
     - Lanes dropped in this cycle.
   * - ``ev_underrun``
     - out
     - 1
     - An underrun word was returned.
   * - ``fifo_fill``
     - out
     - 5
     - Row FIFO fill, 0 to 16.

``rac_sched``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - as the channel
     -
     -
   * - ``sf_start``, ``commit``
     - in
     - 1 each
     - As the channel.
   * - ``cfg_fec_block``, ``cfg_fec_parity``
     - in
     - 9, 8
     - Staged B and G, latched on ``commit``.
   * - ``cfg_n0`` to ``cfg_n3``
     - in
     - 8 each
     - Staged N of each channel, latched on ``commit``, for the N check.
   * - ``cal_wr_valid``, ``cal_wr_addr``, ``cal_wr_data``
     - in
     - 1, 8, 32
     - Write to the shadow calendar memory.
   * - ``reqK_valid``, ``reqK_sof``
     - out
     - 1 each
     - Requests to channel K.
   * - ``retK_data``, ``retK_valid``
     - in
     - 320, 1
     - Returns from channel K.
   * - ``line_data``, ``line_valid``
     - out
     - 1,280, 1
     - Line word, to the top's station beside the pins.
   * - ``swap_done``
     - out
     - 1
     - One-cycle pulse when the calendar memories swap.
   * - ``cal_select``
     - out
     - 1
     - Which calendar memory is active.
   * - ``ev_late``
     - out
     - 4
     - One bit for each channel: a late word in this cycle.
   * - ``ev_rule``
     - out
     - 1
     - A superframe broke the calendar rule.
   * - ``ev_n_mismatch``
     - out
     - 4
     - One bit for each channel, at the end of a superframe.

Request and return timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Every request path has one top station in each direction, so the return count is the same
for all channels.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - Scheduler request register
   * - 1
     - Top station
   * - 2
     - Channel input port register
   * - 3
     - The SRAM captures address and enable
   * - 4
     - Channel return port register, after the bank multiplexer
   * - 5
     - Top station
   * - 6
     - Scheduler input register

The scheduler issues at most one request a cycle to each channel. It sends ``req_sof`` to
every channel at the start of each superframe's requests, after any request still owed
from the previous superframe, whether or not the channel owns a quarter. It sends
``req_sof`` also before the first swap after a main reset, when no calendar is active and
no request is issued. A channel answers every request with ``ret_valid``.

A request whose word cannot reach the buffer by its line cycle is still issued in calendar
order, so the channel's read pointer stays in step, and its word is dropped on return. The
scheduler keeps up to 251 owed requests for each channel, and a calendar that owes more
drops the newest, which are late in any case.

Scan chains
-----------

There are 44 chains. ``scan_in[8K+i]`` and ``scan_out[8K+i]`` serve chain i of ``u_channelK``
(K = 0 to 3), bits 32 to 39 the scheduler, bits 40 and 41 the top's ``clk`` domain and bits
42 and 43 its ``fabric_clk`` domain. Chains are stitched by location after placement.
ASAP7's scan flop has only an inverted output, so the data at ``scan_out`` may be inverted
against ``scan_in``; the scan shift simulation states each chain's length and polarity.
