Eufaula-RAC plan
================

Eufaula-RAC is the transmit rate-adaptation controller and scheduler of a 1.6T coherent
DSP. Up to four client streams of up to 400G each come in from the MAC/PCS on the north
side, and one 1,280-bit line word per cycle goes out to the FEC encoder on the south side.
Line rates run from 400G to 1.6T in steps of 100G. The block runs at 1.475 GHz (677.9 ps)
in ASAP7 and has an AHB-Lite register port on a 500 MHz fabric clock. The DSP contains two
instances of it, one for each optical carrier.

We build it as four copies of the channel partition ``rac_channel`` (``u_channel0`` to
``u_channel3``), one scheduler partition ``rac_sched`` (``u_sched``) and a thin top
``rac_top``. The ports, the register map and the cycle rules that the testbench checks are
given in the Eufaula-RAC interface, and this plan does not repeat them.

Data flow
---------

Superframe and calendar
~~~~~~~~~~~~~~~~~~~~~~~

Line time is cut into superframes of 256 cycles (173.56 ns). A calendar of 256 entries,
one per cycle, names the owner of each of the four 320-bit quarters of that cycle's line
word. The owner is a channel, frame overhead or nobody (idle), and the codes are listed in
the Eufaula-RAC interface, section Calendar. A channel may own up to four quarters of one
entry. Each quarter that a channel owns carries that channel's next word, in calendar
order.

A line word at full rate carries 1,280 bits per cycle, which is 1,888 Gb/s. Lower line
rates are made with cycles whose four quarters are idle, where ``line_valid`` is low. Two
examples show the range.

* Four 400G clients on a 1.6T line. Each channel owns one quarter (quarter K for channel
  K) in 217 entries. Then 868 of the 1,024 quarters carry client words and 156 are left
  for FEC parity and overhead. With B = 32 and G = 2 (see below) there are 16 parity
  entries and 64 parity quarters, and the other 92 quarters are overhead.
* One 400G client on a 400G line. Only one entry in four (e = 0, 4, ..., 252) is valid.
  Channel 0 owns all four quarters of entries 0 to 212 in steps of four and one quarter of
  entry 216, which gives its 217 quarters, and the other quarters of the valid entries are
  overhead. The remaining entries are idle. Two 400G clients on an 800G line use the even
  entries in the same way, channel 0 in entries 0, 4, 8 and so on and channel 1 in entries
  2, 6, 10 and so on. These examples have no parity entries (G = 0).

FEC parity
~~~~~~~~~~

The encoder inserts parity in whole cycles. The scheduler counts blocks of B cycles, where
B divides 256, and treats the last G cycles of each block as parity. A parity entry issues
no request, ``line_valid`` is low, and its owner bytes are not counted. With B = 32 and G
= 2, for example, entries 30, 31, 62, 63 and so on up to 254 and 255 are parity, 16 in
all, which leaves 240 entries for data.

Rates, N and C
~~~~~~~~~~~~~~

Each channel is configured with two numbers. N is the number of quarters that it owns in
the non-parity entries of a superframe, and it sends words 0 to N-1 of each superframe. C
is the number of byte slots of those words that carry client data. A 320-bit word holds P
slots of W = 40/P bytes, where P is ``SLOTS`` in ``rac_pkg`` (40 now, which makes a slot
one byte).

A channel therefore carries 8 C W bits per superframe. A 400G client needs 400 Gb/s x
173.559 ns / 8 = 8,677.97 bytes per superframe. It is set to C = 8,678 and N = ceil(8,678
/ 40) = 217, which gives 400.002 Gb/s. The rate step is one slot per superframe, 46.1 Mb/s
at P = 40 and 230.5 Mb/s at P = 8. Whatever P is, the block moves one line word per cycle,
and P only sets this step. N is at most 240 so that one request and one return per cycle
are always enough for a channel. C is at most N P.

Sigma-delta mapping
~~~~~~~~~~~~~~~~~~~

The C data slots are spread over the N P slots of the superframe by the sigma-delta rule
of the Eufaula-RAC interface, section Line word. With r = (j C) mod (N P), slot j carries
data when r + C is at least N P. The next remainder is r + C - N P after a data slot and r
+ C after a stuff slot, and it restarts at 0 with each superframe. The first slot of a
superframe is therefore stuff whenever C is less than N P. ``chan_sigma_delta`` keeps r at
each word boundary and finds the P flags of a word with P parallel compares against the
values (k C) mod (N P) for k = 1 to P. These multiples can be worked out once when the
configuration changes. No division and no chain of P adders then has to fit in a cycle.

A small example with P = 8 (W = 5 bytes), N = 3 and C = 20 gives N P = 24 slots and four
stuff slots, at j = 0, 6, 12 and 18.

.. list-table::
   :header-rows: 1

   * - Word
     - Slots 0 to 7 (D data, S stuff)
     - Data bytes
   * - 0
     - S D D D D D S D
     - 30
   * - 1
     - D D D D S D D D
     - 35
   * - 2
     - D D S D D D D D
     - 35

The 400G channel above has N P = 8,680 and C = 8,678. Its two stuff slots are j = 0 (word
0, slot 0) and j = 4,340 (word 108, slot 20). A data slot takes the next W bytes of the
channel's byte stream in order, and a stuff slot carries W bytes of ``0x55``
(``STUFF_BYTE``).

The channel path
~~~~~~~~~~~~~~~~

In each channel, ``chan_ingress`` registers the client bus, checks each valid lane against
the credits that the client holds and returns credits. ``chan_packer`` packs the accepted
64-bit lanes into 320-bit rows, and ``chan_fifo`` holds 16 rows. ``chan_mapper`` takes
bytes from the head of the FIFO, places them into the data slots that ``chan_sigma_delta``
marks, and writes the finished word into ``chan_buffer``.

The buffer has two banks of 256 x 320 bits and is a ping-pong by superframe. While the
scheduler's requests read superframe n from one bank at addresses 0 to N-1, the mapper
writes superframe n+1 into the other. The banks are single-port SRAMs. Because the two
sides always use different banks, a read does not meet a write. The mapper's write window
for a bank opens when ``req_sof`` starts the reading of the other bank, and it closes when
the next ``req_sof`` starts reading this one. The scheduler sends ``req_sof`` to each
channel in each superframe, whether or not the channel owns a quarter, so an enabled
channel always gets a full superframe of 256 cycles to write its N words.

Each bank keeps a count of the words written for its superframe. A read at or past that
count is an underrun. It returns a word of stuff, raises ``ev_underrun`` and cannot send
an old superframe's data again. The bytes that the missing words would have carried stay
in the FIFO and go into the next words written. The byte stream is delayed but keeps its
order. At 400G the margin is large. The mapper needs 217 rows in a window of 256 cycles,
the client can deliver up to one row per cycle, and the FIFO usually starts the window
with up to 16 rows already waiting.

Requests and returns
~~~~~~~~~~~~~~~~~~~~

The scheduler reads each calendar entry about 16 cycles before its line cycle and issues
the requests of each channel in calendar order, at most one per cycle per channel. A
request travels through one top station to the channel, reads the SRAM and comes back
through one top station. The word reaches the scheduler's input register 6 cycles after
the request register (edges 0 to 6 in the Eufaula-RAC interface, section Request and
return timing). The bound is 9 cycles, which leaves 3 spare. If placement shows that a hop
misses timing, a second station is added to all request and return paths at once and not
to one alone, because the scheduler relies on the same return count for all four channels.

Returned words wait in a four-word buffer per channel (``sched_request``) until their line
cycle, where ``sched_xbar`` puts them into their quarters. This buffer gives the first
part of the calendar rule. A channel returns one word per cycle and can have at most four
waiting. In any k consecutive entries it can therefore supply the four that were waiting
plus one for each of the next k - 1 cycles, which is k + 3 words. A word that is not in
the buffer by its line cycle is sent as zeros and counted as late.

The second part of the rule (the last k entries of a superframe give each channel at most
k quarters) makes any legal calendar safe to follow any other. The last a entries of the
old calendar then hold at most a quarters of a channel and the first b entries of the new
one at most b + 3, so a window of a + b entries across the seam holds at most a + b + 3.
The same argument covers the wrap from entry 255 to entry 0 of one calendar. Without this
part, an old calendar that gives channel 0 all four quarters of entry 254 and a new one
that gives it all four quarters of entry 0, with entry 255 as parity, would put eight
quarters into three entries where the buffer can supply six.

Credits
~~~~~~~

Each channel has a pool of 80 credits of one 64-bit word, which is the 16 rows of its FIFO
(``CREDITS`` and ``FIFO_ROWS`` in ``rac_pkg``). The protocol, with
``clientK_credit_init``, is given in the Eufaula-RAC interface, section Client interface.
``clientK_credit_init`` is high while the channel is in reset or disabled. The client
clears its count and sends nothing, and when the signal falls the channel returns the free
part of the pool at up to 7 credits a cycle. After a main reset that is all 80, which
takes 12 cycles.

The pool also sets how long the credit loop may be. A 400G client needs 8,678 / 8 =
1,084.75 words per superframe, 4.24 words per cycle, and 80 credits sustain that over a
loop of at most 80 / 4.24 = 18.9 cycles. The first credit for a lane comes 7 cycles after
the valid lane at the channel's pins, and a row's credits wait for the mapper and for the
rest of the row's lanes, which makes the channel's part of the loop about 9 cycles. That
leaves the client up to 9 cycles from a credit at its pins to the lane that spends it. At
14 cycles the pool carries about 1,330 Gb/s of the four clients' 1,600.

Counters and fill monitors
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions report events on single-cycle outputs, and the top counts them in
saturating 16-bit counters of the main domain, which also set the matching ``IRQ_STATUS``
bit. The registers are listed in the Eufaula-RAC interface, section Register map.

.. list-table::
   :header-rows: 1

   * - Counter
     - Source
     - Counts
   * - ``DROP_COUNT_K``
     - ``ev_drop`` of ``u_channelK``
     - 0 to 5 lanes per cycle, dropped for lack of credit
   * - ``UNDERRUN_COUNT_K``
     - ``ev_underrun`` of ``u_channelK``
     - Words returned as stuff because the mapper had not written them
   * - ``LATE_COUNT_K``
     - ``ev_late[K]`` of ``u_sched``
     - Words sent as zeros because they missed their line cycle
   * - ``N_MISMATCH_COUNT_K``
     - ``ev_n_mismatch[K]`` of ``u_sched``
     - Superframes whose calendar did not give channel K its N
   * - ``CAL_RULE_COUNT``
     - ``ev_rule`` of ``u_sched``
     - Superframes that broke either part of the calendar rule or held an unknown code
   * - ``SLIP_COUNT``
     - ``top_timer``
     - ``frame_sync`` pulses out of phase

The fill monitors take ``fifo_fill`` of each channel and keep the present fill, the lowest
and the highest since the last main reset or the last read of ``FILL_K``. A lowest fill
near 0 shows a client close to underrun, and a highest fill of 16 shows that the client
was held back by credits.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - Channel
     - ``chan_ingress``
     - Client port registers near the north edge, the count of credits that the client
       holds, lane drops (``ev_drop``), credit return and ``client_credit_init``
   * - Channel
     - ``chan_packer``
     - Packs the accepted lanes, lane 0 first, into 320-bit rows of five words
   * - Channel
     - ``chan_fifo``
     - Row FIFO of 16 rows in flops, with ``fifo_fill``, returning a credit for each word
       that leaves for the mapper
   * - Channel
     - ``chan_sigma_delta``
     - Data or stuff flag of each of the P slots of a word, from C, N and the remainder
   * - Channel
     - ``chan_mapper``
     - Fills data slots from the FIFO and stuff slots with ``0x55``, owns the write window
       and the written count of each bank
   * - Channel
     - ``chan_buffer``
     - Two banks of five ``sram_256x64`` wrappers, bank swap on ``req_sof``, read port,
       underrun detection and the bank multiplexer before ``ret_data``
   * - Scheduler
     - ``sched_calendar``
     - Active and shadow calendars in two ``sram_256x32`` wrappers, shadow writes from
       ``cal_wr_*``, reads about 16 cycles ahead of line time
   * - Scheduler
     - ``sched_request``
     - Requests in calendar order with ``req_sof`` per superframe, four-word return buffer
       per channel, late-word detection
   * - Scheduler
     - ``sched_gap``
     - FEC block counter, parity cycles, overhead and idle quarters, ``line_valid``
   * - Scheduler
     - ``sched_xbar``
     - Puts each buffered word into its quarter and zeros elsewhere, line register
   * - Scheduler
     - ``sched_sequencer``
     - Latches the staged configuration on ``commit``, swaps the calendars at m+2
       (``swap_done``, ``cal_select``), checks both parts of the calendar rule and each
       channel's N
   * - Top
     - ``top_ahb_regs``
     - AHB-Lite slave, fabric registers, shadow registers, IRQ and error responses
   * - Top
     - ``top_cdc``
     - Handshake for main-domain accesses and the commit, staging registers, pending bit,
       record of written calendar entries, status copies between the domains
   * - Top
     - ``top_timer``
     - Superframe timer, ``frame_sync`` check and re-arm, ``sf_start`` and ``commit``
       broadcast
   * - Top
     - ``top_error_counters``
     - Saturating event counters and their interrupt events
   * - Top
     - ``top_fill_monitor``
     - Fill monitors of the four FIFOs
   * - Top
     - ``top_station``
     - Pipeline registers on the long top wires, placed by location
   * - Top
     - ``top_reset_sync``
     - Reset synchronizers of both domains, and the synchronous ``rst_n`` sent to the
       partitions through stations

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_256x64``,
``sram_256x32``, ``clock_gate``, ``sync_bit`` and ``reset_sync``), so the kit's cells
appear in those files only.

Rate change
-----------

Software writes the shadow registers and all 256 shadow calendar entries, then sets
``CTRL.COMMIT``. The main domain checks the request, copies the shadow registers into its
staging registers, sets its pending bit and answers OKAY (Eufaula-RAC interface, section
Rate change). Call T the cycle in which the timer's next superframe start leaves the
timer, m that superframe and f the cycle of its ``frame_sync`` pulse. The change then runs
as follows when the timer does not hold.

#. Cycle T. ``commit`` leaves the timer together with ``sf_start`` of m.
#. Cycle T+3. Both reach all five partitions in the same cycle through equal chains of two
   top stations and the partition's port register. Each partition latches the staged
   values as its next configuration and keeps using the old one.
#. First ``req_sof`` after the commit (start of reading m). The mapper opens the window of
   m+1 and writes it with the old C, N and enable.
#. Cycle T+256. The timer starts m+1, and the partitions see it at T+259.
#. Second ``req_sof`` after the commit (start of reading m+1). The bank of m+1 closes, and
   the mapper writes the words of m+2 with the new C, N and enable. A channel whose enable
   changes moves ``clientK_credit_init`` in this cycle.
#. Cycle T+515. The scheduler starts m+2. It swaps the calendar memories, issues the
   requests of m+2 from the new calendar, restarts the FEC block counter with the new B
   and G and pulses ``swap_done``. The swap clears the pending bit.
#. Cycle f + 512 + 24. The first line word of the new configuration leaves the pins.
#. A few fabric cycles after the swap the cleared pending bit has crossed, and
   ``COMMIT_PENDING`` reads 0.

From the OKAY the timer can take up to 256 cycles to reach its next start, and the change
reaches the pins within about 256 + 512 + 24 = 792 cycles (0.54 us) while the timer is
locked.

We let the change take effect at m+2 so that each unit switches on a boundary that comes a
full superframe after the commit reached it. The mapper switches on ``req_sof`` of m+1 and
the scheduler on its start of m+2. Neither depends on the few cycles between the commit
and the first requests of m. A second station added later to all paths would not move the
effect either. The rate change never drops a byte, because the FIFO, the packer and the
mapper keep their contents across it.

Pending state
~~~~~~~~~~~~~

The pending bit lives in the main domain, in ``top_cdc`` with the staging registers, and
only the swap or a main reset clears it. The fabric side shows it as ``COMMIT_PENDING``
and refuses shadow writes while it is set. A calendar write therefore cannot meet the
swap. We keep it there because each domain can be reset alone.

* A main reset clears the staging registers, so it must clear the pending bit too. If the
  bit stayed set, the swap that would clear it would not come, and all later shadow writes
  and commits would be refused until a fabric reset.
* A fabric reset must not clear it. The main domain still swaps at m+2, and software that
  saw the bit clear would rewrite the shadow calendar meanwhile, so the swap would
  activate a mixture of two calendars. After a fabric reset the fabric side therefore
  holds any access with wait states until its copy of the main status is valid (at most 6
  fabric cycles), and a commit that was staged still lands.

Disable and enable
~~~~~~~~~~~~~~~~~~

A disabled channel keeps the contents of its FIFO and packer, and only a main reset clears
them. Lanes that the client sent before it saw ``clientK_credit_init`` rise are covered by
credits and accepted. When the channel is enabled again it returns 80 credits less the
words that it still holds. For example, a change from 1.6T to 800G disables channel 2
while 10 rows (50 words) wait in its FIFO. On the next enable it returns 30 credits.
Returning 80 would let the client send 50 words more than the FIFO can take, and clearing
the FIFO would lose 50 words that were accepted.

A disable lasts at least three superframes, because the commit that enables the channel
again can only be made after the first one's swap. Any lane still in flight has arrived
long before the channel zeroes its count and returns credits.

Superframe timer
----------------

After a main reset the timer starts a superframe with the first ``frame_sync`` and then
every 256 cycles by itself, checking each later pulse against that phase. A pulse out of
phase sets ``SLIP`` and is counted but not followed. After ``CTRL.REARM`` the timer
finishes its superframe and holds at the boundary until the next pulse. It stretches a
superframe and never cuts one, because a cut would lose the remaining words of all
channels. While it holds no request is issued and ``line_valid`` is low, and a commit
staged during the hold goes with the start that ends it.

Resets
------

Each domain can be reset alone (Eufaula-RAC interface, section Resets). Both resets are
asynchronous at the pins and are synchronized in ``top_reset_sync``. The main reset
reaches the partitions as a synchronous ``rst_n`` through stations, and all flops except
the synchronizer stages reset synchronously, because the kit has no scan flop with an
asynchronous reset. The clocks must therefore run while a reset is asserted.

The synchronizer sits beside the reset pin in the top region, and its output would have
to cross the whole strip in one cycle to every flop that it resets. Instead it feeds one
register for each group of consumers, placed beside the group: the timer, the crossings,
the counters, the fill monitors, the swap station, each eighth of the line station, and
the head of each partition's reset chain. Every consumer is then one cycle further from
the synchronizer than it would be without the stage, so the groups keep their order.

The groups enter reset within three cycles of each other but leave it up to four cycles
apart, so a main reset must last long enough for all of them to be in reset together. A
pulse of one or two cycles at ``rst_n`` would release the line station before the
scheduler had been reset, and the scheduler's last words would reach the pins. The main
synchronizer therefore keeps its output low until the reset is eight cycles old, counted
from its fall by a short history of its own output. A longer pulse is released two cycles
after the pin rises, as a plain synchronizer releases it. The
counters' event registers have no reset, so that a lane dropped in the first cycle after
the reset ends still reaches the counters when they leave reset a cycle later.
``clientK_credit_init`` still rises within the 6 cycles after ``rst_n`` falls that the
interface allows, which every testbench run with a main reset checks.

A main reset disables all channels with ``clientK_credit_init`` high, clears the FIFOs,
the staging registers, the pending bit, the calendar select and the record of written
shadow entries, and holds ``line_valid`` low until the first swap. Software must then
rewrite all 256 calendar entries and commit. The full rewrite is needed because the
calendar select is cleared while the memories keep their contents. The memory that is
shadow after the reset may then hold an older calendar, and a commit without a full
rewrite could activate it.

A fabric reset clears the registers, the IRQ bits and the fabric side of each crossing,
and traffic goes on with the active configuration. It also clears the shadow ``FEC`` and
``CHAN_CFG_K`` registers, while the record of written calendar entries lives in the main
domain and survives. A commit of an illegal setting is refused (Eufaula-RAC interface,
section Accesses that give ERROR), so a commit straight after a fabric reset gets ERROR
because B is 0. Software must still write ``FEC`` and all four ``CHAN_CFG_K`` again
before its next commit. Writing ``FEC`` alone is not enough, because zeros in
``CHAN_CFG_K`` are a legal setting that disables every channel.

Floorplan
---------

The outline is a 6:1 strip between the client MAC/PCS (north) and the FEC encoder (south).
From west to east it holds the top region, ``u_channel0``, ``u_channel1``, ``u_sched``,
``u_channel2`` and ``u_channel3``, and a top corridor runs along the south edge under all
of them. The plan's first estimate was a strip of about 930 by 155 um with partitions
117 um tall, which the table below works through. The strip that the flow now uses,
886.9 by 148.5 um with partitions 110.2 um tall and a corridor of 34.4 um, is derived from
the utilization measured at RTL freeze (see Outlines). Six rows along the north core edge,
above the partitions, hold a buffer for each client port (the port band).

.. list-table::
   :header-rows: 1

   * - Across the strip (west to east)
     - Width (um)
   * - Top region, full height
     - 25
   * - ``u_channel0``, ``u_channel1``, ``u_channel2``, ``u_channel3``
     - 4 x 175 = 700
   * - ``u_sched``
     - 135
   * - Plain channels between the partitions and beside the top region, at most 12 um
     - 5 x 12 = 60
   * - Total, with about 5 um of margin at each end
     - 920 + 10 = 930

``u_channel2`` and ``u_channel3`` are mirrored about the y axis, so the return port of
each channel faces the scheduler. ``u_channel1`` and ``u_channel2`` reach the scheduler
across their plain channels, and ``u_channel0`` and ``u_channel3`` through the corridor,
about 250 um. Besides those buses the corridor holds the stations, the fill monitors and
the clock trunk.

Outlines
~~~~~~~~

Utilization is standard-cell area over core area less macro area. We estimate the cell
area at about 0.13 um2 per cell, a figure that the first synthesis will replace. The kit's
256x64 SRAM macro is 16.72 x 42 um and its 256x32 macro 8.36 x 42 um.

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells (estimate)
     - Cell area
     - Outline
     - Macro area
     - Utilization
   * - ``rac_channel``
     - 60,000
     - 7,800 um2
     - 175 x 117 = 20,475 um2
     - 10 x 702.2 = 7,022 um2
     - 7,800 / 13,453 = 58%
   * - ``rac_sched``
     - 65,000
     - 8,450 um2
     - 135 x 117 = 15,795 um2
     - 2 x 351.1 = 702 um2
     - 8,450 / 15,093 = 56%
   * - ``rac_top``
     - 20,000
     - 2,600 um2
     - Top region and corridor
     -
     -

The first synthesis came out far below the estimates: 33,430 cells per channel, 23,833 in
the scheduler and 11,901 at the top, 169,454 in all at P = 40. The outlines that the flow
now uses are derived from the placed cell area (scan flops, scan enable tree and design
repair included) at the target utilization, with both partitions of one height and the
strip at 6:1. The derivation is in the run record "First placement of every level".

.. list-table::
   :header-rows: 1

   * - Block
     - Placed cell area
     - Outline
     - Placed utilization
   * - ``rac_channel``
     - 6,864 um2
     - 178.5 x 109.1 um
     - 59.5%
   * - ``rac_sched``
     - 5,035 um2
     - 92.8 x 109.1 um
     - 56.9%
   * - Strip
     -
     - 882.1 x 147.4 um (5.98:1), corridor 36.1 um, plain channels 11.8 to 12.0 um
     -

At RTL freeze the outline was derived once more in the same way, from the placed cell
area of the frozen RTL (7,041 um2 in the channel and 5,116 um2 in the scheduler), in the
run record "RTL freeze and the derived outline". This is the fixed outline.

.. list-table::
   :header-rows: 1

   * - Block
     - Outline at RTL freeze
     - Utilization placed / routed
   * - ``rac_channel``
     - 179.604 x 110.16 um
     - 58.8% / 63.1%
   * - ``rac_sched``
     - 93.312 x 110.16 um
     - 56.6% / 61.8%
   * - Strip
     - 886.896 x 148.50 um (5.97:1), corridor 34.38 um and a port band of six rows
     -

In each channel the ten SRAMs form a block of about 112 x 88 um on the return-port side,
in two rows of mirrored pairs (three pairs, then two). A pair holds slice k of both banks,
with the pin edges (M4, on the west side of the macro) facing each other across an alley
at least 4 um wide. An alley of 4 x 42 um holds the 2 x 74 SRAM inputs of its pair with
about two hold buffers each (296 buffers, about 17 um2) and the slice's bank multiplexer,
which leaves most of its 168 um2 for routing. Three pairs need 3 x (2 x 16.72 + 4) = 112.3
um, and two rows need 2 x 42 + 4 = 88 um. A single row of ten would use 167.2 of the 175
um and leave about 1 um per alley. The mapper lies north of the SRAM block and beside it,
and the client port registers lie along the north edge.

Corridor
~~~~~~~~

The partitions route M1 to M6 and the top M1 to M7. The top can therefore cross a
partition only north to south on M7. East-west top wires run in the corridor or a plain
channel, and the busiest cut is beside the scheduler. East of it the corridor carries
about 850 nets.

.. list-table::
   :header-rows: 1

   * - Nets crossing the corridor east of ``u_sched``
     - Count
   * - Line word bits whose pins lie east of the scheduler (151.5 of the 465 um of line
       pins, x 1,280)
     - 417
   * - Request and return of ``u_channel3`` (320 + 1 + 2)
     - 323
   * - Configuration, events, reset and scan of ``u_channel2`` and ``u_channel3`` from the
       top region
     - about 106
   * - Total
     - about 850

The west side is similar (491 line bits and the 323 nets of ``u_channel0``, with part of
the control entering the scheduler through the plain channel), so we size for about 860 on
each side. These nets use the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um
pitch).

.. list-table::
   :header-rows: 1

   * - Corridor height
     - M4 tracks
     - M6 tracks
     - Less about 7% for power straps
     - Use at 860 nets
   * - 24 um
     - 500
     - 375
     - about 815
     - over 100%
   * - 36 um
     - 750
     - 562
     - about 1,220
     - about 70%

A 36 um corridor keeps the use near 70%, which leaves room for detours around the stations
and for the clock trunk.

Pins
~~~~

Client pins sit directly above their channel, whose port registers are near its north
edge. The line pins lie in the middle half of the south edge, and the AHB, ``frame_sync``,
reset and scan pins on the west edge beside the top region. The ``clk`` pin is at the
centre of the north edge, above the scheduler. The Eufaula-RAC integration notes give the
order.

Timing budgets
--------------

Every partition port is registered inside the partition. In the scheduler the
configuration values (``cfg_*``) and five strobes (``sf_start``, ``commit``,
``cal_wr_valid`` and the return valids) reach registers through the registers' own enable
multiplexer, which is the only logic in front of them. The path between a port register
and its pin gets 35% of the period (237.3 ps), and the top wire with its station gets the
other 65% (440.6 ps). A hop to the far channels fits easily, since even 250 um of repeated
wire costs at most about 210 ps.

The line word is the exception. Its far pins are about 185 um from the scheduler. With an
output delay of 305 ps and 20 ps of uncertainty, a register in the scheduler would have
677.9 - 305 - 20 = 352.9 ps to the pin. The partition keeps 237.3 ps of it, which leaves
116 ps for the top wire against 124 to 153 ps for 185 um of repeated wire at SS. So the
line word is registered again in a top station beside its pins. The client buses need no
such station because the partition itself touches the pins.

.. list-table::
   :header-rows: 1

   * - Port group
     - External budget
     - Left for the inside path
   * - ``clientK_data``, ``clientK_valid``
     - Input delay 270 ps
     - 677.9 - 270 - 20 = 387.9 ps to the channel's port register
   * - ``clientK_credit``, ``clientK_credit_init``
     - Output delay 305 ps
     - 352.9 ps from the channel's port register
   * - ``line_data``, ``line_valid``
     - Output delay 305 ps
     - 352.9 ps from the station beside the pins
   * - ``frame_sync``
     - Input delay 370 ps
     - 287.9 ps to the timer's input register
   * - ``ahb_*``
     - 1.0 ns each way at 2 ns
     - 2,000 - 1,000 - 60 = 940 ps

The client inputs have no minimum delay outside, and their registers in the channel sit
behind the whole top trunk, about 200 ps of clock at FF that the client's launch does not
share. The 5% derates on that trunk and the offset between the channel's registers and
the top's mean arrival take up to 45 ps of hold at FF. The top's client wires carry only
the port buffer in the band above the channel, so the channel closes this hold itself: its
constraints take the client inputs 30 ps early (``set_input_delay -min -30``). The hold
cells that this adds are two to three times slower at SS than at FF, so the same paths
lose setup at SS. Flat timing counts the client inputs from the mean of every register,
partitions included, which lies about 23 ps later at SS than the top's own mean, so the
window is bounded by flat setup at SS on one side and by the top's own hold at FF on the
other. Windows of 33 to 36 ps left flat setup short (run record "Hold repair without
padding"), and 30 ps is kept.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Setup corner
     - SS, 0.63 V, 100 C, with 5% OCV
   * - Hold corners
     - SS and FF
   * - Clocks
     - ``clk`` 677.9 ps and ``fabric_clk`` 2 ns in ``func``, both 5 ns in ``shift``
   * - Uncertainty
     - Setup 20 ps (``fabric_clk`` 60 ps), hold 8 ps
   * - Insertion delay
     - At most 640 ps from the ``clk`` pin to any flop or SRAM clock pin
   * - Skew
     - 60 ps in a partition, 120 ps across the hierarchy, 40 ps aimed at port registers
   * - Clock budget
     - Met within 20 ps in each partition
   * - Utilization
     - 58% in ``rac_channel``, 56% in ``rac_sched``
   * - SLVT cells
     - At most 28% of cells
   * - Hold buffers
     - Under 7% of cell area at each level
   * - Static IR drop
     - 2.5% per rail, split as below
   * - Fixed latencies
     - Return at most 9 cycles (6 planned), commit at most 4 cycles after the timer (3
       planned)
   * - Throughput
     - 1,600 Gb/s of payload in the sustained workload

Timing is closed per partition and also flat across both levels with extracted parasitics.
The SRAM timing models of the kit are typical only (0.7 V, 25 C, with a flat 50 ps hold).
All SRAM figures at SS or FF in this plan and in the runs are estimates.

Clocks
------

The ``clk`` pin is at the centre of the north edge. Its first segment crosses ``u_sched``
on M7 to the corridor, about 117 um with no buffer, since the top cannot place cells over
a partition. At about 12.5 ohm and 0.15 fF per um that is 1.5 kohm and 17 fF, about 13 ps.
A trunk of placed buffers then runs east and west along the corridor to a clock pin on the
south edge of each partition and to the top's flops. The trunk now lies in the lower part
of the corridor, clear of the channel buses, which lengthens the pin's wire to about
138 um and adds a short run up to each partition's pin (clock budget document, section
"Trunk").

Each partition has a clock budget with two figures, insertion delay to flops and to SRAM
clock pins, met within 20 ps. The plan started from 300 ps in a channel and 240 ps in the
scheduler, with a trunk of about 200 ps. The routed top's trunk came out at about 285 ps
to a channel pin at SS, since the channels lie up to 330 um from the root, and the
channel's budget is now 280 ps, which its routed tree meets. The measured figures of
every level and the runs that made them are in the clock budget document (section
"Measured figures").

.. list-table::
   :header-rows: 1

   * - Partition
     - Flops and SRAMs
     - Top trunk (SS)
     - Latest flop (SS)
   * - ``rac_channel``
     - 280 ps (first 300 ps)
     - about 285 ps
     - about 600 ps
   * - ``rac_sched``
     - 240 ps
     - about 320 ps
     - about 600 ps

The trunk adds delay on the short branch to the scheduler, so that all five partitions and
the stations are clocked together, with their mean arrivals about 555 ps from the pin at
SS and the latest flop inside the 640 ps limit. The skew limits follow from the budgets.
Inside a partition the flops lie within 60 ps. Two
partitions can each miss their budget by 20 ps and the trunk adds about 20 ps of its own,
so two flops in different partitions lie within 60 + 2 x 20 + 20 = 120 ps. A port register
and the top station beside it differ by the partition's 20 ps and the trunk's 20 ps, so we
aim at 40 ps there, which keeps hold on the partition-to-station hops cheap.

The SRAMs are clocked on the flop figure and not early. An offset of 40 ps would put a
flop at 320 ps and an SRAM at 240 ps within the tolerances, 80 ps apart and over the 60 ps
limit, and the offset shrinks to about half at FF, where hold matters. We meet the SRAMs'
50 ps input hold with about two hold buffers on each of the 740 SRAM inputs of a channel
(ten macros with 64 data, 8 address, write enable and chip enable). That is 1,480 buffers
of 0.058 um2, about 90 um2, against the channel's hold-buffer limit of 7% x 7,800 = about
550 um2.

``fabric_clk`` enters on the west edge and clocks only the top region. Clock gates are
``clock_gate`` wrappers around the kit's ICG cell, with the test enable on ``scan_en``.

Power
-----

The static IR-drop limit of 2.5% per rail is shared between the levels, because a cell in
a partition sees the drop of the top grid and of the partition's straps in series. We give
2.0% to the top grid and 0.5% to each partition, which at 0.7 V is 14 mV and 3.5 mV. Power
runs on M8 and M9 at the top and drops to the partitions' M6 straps. The top is fed only
at these bump sites on M9, not over the whole grid, to keep the analysis to the real
current paths.

.. list-table::
   :header-rows: 1

   * - Bump sites
     - Position (um)
     - Pins
   * - 30 columns by 5 rows, ``VDD`` where column and row add up to an even number
     - x = 29.563 (i + 0.5), i = 0 to 29; y = 29.7 (j + 0.5), j = 0 to 4
     - A 16 um square pad of ``VDD`` or ``VSS`` on M9 at each site, 75 of each, feeding the
       M9 straps of its net that pass under it

The first plan had six pairs of sites 155 um apart. That pitch dropped far more than the
top's 2.0% share on M9, which is thin, so the sites follow a checkerboard at about 30 um;
the grid stage writes them for the sign-off's power sources. Over each partition the top
lays M7 pairs 5.4 um apart with vias at every crossing of the partition's M6 pin straps,
M8 straps right over the pin straps, and M9 straps at a fifth of the bump pitch, so that
three straps of a net pass under each pad (run record "Power grid of the top over the
partitions").

The SRAMs are taken at 1.5 mW per ``sram_256x64`` and 0.8 mW per ``sram_256x32``. That is
15 mW in each channel (21 mA at 0.7 V), 1.6 mW in the scheduler and 61.6 mW for all 42.
The cells' power comes from the activity of the sustained workload run.

Test
----

Every flop is a scan flop except the flops of the synchronizer modules (``sync_bit`` and
``reset_sync``), which stay out of the chains because their first stage samples an
asynchronous input. The flow finds them by module in the RTL's hierarchy, not by name. There are 44 chains
(Eufaula-RAC interface, section Scan chains). Each channel copy and the scheduler have
eight, and the top has two in each clock domain, so no chain mixes clocks. Chains are
stitched by location after the first global placement, and no chain ends on a
synchronizer's first stage. The partitions declare ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]`` in their RTL so that LEF and RTL agree.

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` and
``test_mode`` are 0. In ``shift`` both clock pins carry the 200 MHz shift clock.

Verification
------------

The top-level testbench is self-checking and is written from the Eufaula-RAC interface,
not from the RTL. It checks each line word against a reference model, each credit, the
return latency and the commit landing, and it demaps the line stream to show that no byte
is lost or repeated. Its sustained workload runs four 400G clients on a 1.6T line and
prints the throughput. The partitions are tested in place through the top. The cases that
each run covers are listed in the Eufaula-RAC design review.

Status
------

The RTL is frozen at commit 956075d, and the outline was derived from the utilization
measured on it (section "Outlines"). After the freeze an RTL change needs a reason from a
report, a review or a failing test, and its commit and run record give that reason. The
one change since is the staged release of the main reset (section Resets), for the setup
miss on the synchronizer's output in the top's sign-off (run record "Top closure: port
band, reset release and the clock by branch"). The
estimates of 0.13 um2 per cell and of the cell counts in the plan's first tables were
replaced by the first synthesis.
