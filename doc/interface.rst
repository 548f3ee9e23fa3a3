Interface
=========

dory-pdec decodes uplink control messages (UCIs). Software pushes one descriptor (A, E) for each UCI
over AHB-Lite, the demultiplexer sends the UCI's E channel LLRs on the ingress port, and the decoded A
payload bits leave on the result port. Every descriptor owns exactly one ingress stream and produces
exactly one result message, in descriptor order. The reliability sequence of TS 38.212, Table
5.3.1.2-1, is loaded over AHB-Lite into an always-on table before the first descriptor is decoded.

The block has two clocks. ``clk`` runs the port stages, the table, the power controller and the
decoder. ``hclk`` runs the AHB-Lite slave. The two are asynchronous. ``clk`` must run at least as fast as
``hclk``. Every crossing is described below in terms of what software and the stream ports observe.

Ports
-----

All ports sit on the north edge, from west to east in the order of the tables. The budget is the
external input or output delay, from the clock port, that the block meets at its own registers.

.. list-table:: Ingress
   :header-rows: 1
   :widths: 14 6 6 6 8 60

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - clk
     - 765 ps
     - A beat is offered.
   * - ``in_ready``
     - out
     - 1
     - clk
     - 765 ps
     - The block takes the beat offered in this cycle. Driven by a flop.
   * - ``in_llr``
     - in
     - 48
     - clk
     - 765 ps
     - Eight LLRs. Lane j is ``in_llr[6j+5:6j]``, 6-bit two's complement, positive for bit 0.
   * - ``in_first``
     - in
     - 1
     - clk
     - 765 ps
     - First beat of a UCI stream.
   * - ``in_last``
     - in
     - 1
     - clk
     - 765 ps
     - Last beat of a UCI stream.

.. list-table:: AHB-Lite
   :header-rows: 1
   :widths: 14 6 6 6 8 60

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``hclk``
     - in
     - 1
     - 
     - 
     - Fabric clock, 400 MHz.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - 1250 ps
     - Fabric reset, active low, asserted and released in step with ``hclk``. Hold it low for at least
       two ``clk`` cycles (one ``hclk`` cycle at the rated clocks).
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - 1250 ps
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - 1250 ps
     - Byte address within the block.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - 1250 ps
     - Transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1250 ps
     - Write when 1.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - 1250 ps
     - Only 2 (word) is accepted.
   * - ``ahb_hburst``
     - in
     - 3
     - hclk
     - 1250 ps
     - Ignored. Every beat of a burst is decoded as a single transfer.
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - 1250 ps
     - Ignored.
   * - ``ahb_hmastlock``
     - in
     - 1
     - hclk
     - 1250 ps
     - Ignored.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - 1250 ps
     - Write data, sampled in the last data-phase cycle.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - 1250 ps
     - Previous transfer on the bus has completed.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - 1250 ps
     - Read data. Driven by flops.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 1250 ps
     - Transfer completes in this cycle. Driven by a flop.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1250 ps
     - ERROR when 1. Driven by a flop.

.. list-table:: Power and core clock
   :header-rows: 1
   :widths: 14 6 6 6 8 60

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - Core clock, 850 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - Core reset, active low. Synchronized inside. Hold it low for at least two ``clk`` cycles.
   * - ``pwr_req``
     - in
     - 1
     - clk
     - 470 ps
     - Request for VDD_DEC on.
   * - ``pwr_good``
     - in
     - 1
     - clk
     - 470 ps
     - VDD_DEC is in regulation. Sampled by a plain flop, so the power manager drives it from ``clk``.
   * - ``pwr_ack``
     - out
     - 1
     - clk
     - 470 ps
     - The decoder runs (1), or it is clamped and held in reset so that VDD_DEC may be removed (0).

.. list-table:: Scan
   :header-rows: 1
   :widths: 14 6 6 6 8 60

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - both
     - 10 ns
     - Shift enable. Also holds every clock gate open.
   * - ``scan_mode``
     - in
     - 1
     - both
     - static
     - Test mode. Forces the clamps transparent so that shift passes from the decoder.
   * - ``scan_in``
     - in
     - 16
     - both
     - 10 ns
     - Chain inputs. Chains 0 to 13 are in the decoder, chain 14 holds the ``clk`` flops of the
       always-on logic, chain 15 its ``hclk`` flops.
   * - ``scan_out``
     - out
     - 16
     - both
     - 10 ns
     - Chain outputs. Bits 13:0 pass through the clamps and then an AND with ``scan_mode``, so they are 0
       in functional mode.

In shift mode both clock ports carry the 100 MHz scan clock and ``scan_en`` and ``scan_mode`` are 1.
``scan_mode`` must be 0 in functional operation.

.. list-table:: Result
   :header-rows: 1
   :widths: 14 6 6 6 8 60

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``res_valid``
     - out
     - 1
     - clk
     - 530 ps
     - A result beat is offered. Driven by a flop.
   * - ``res_ready``
     - in
     - 1
     - clk
     - 530 ps
     - The receiver takes the beat offered in this cycle.
   * - ``res_data``
     - out
     - 32
     - clk
     - 530 ps
     - 32 payload bits. Driven by flops.
   * - ``res_last``
     - out
     - 1
     - clk
     - 530 ps
     - Last beat of a UCI result. Driven by a flop.
   * - ``res_crc_ok``
     - out
     - 1
     - clk
     - 530 ps
     - On the last beat, every code block of the UCI passed its CRC. 0 on other beats.

Registers
---------

The slave decodes ``ahb_haddr[11:0]``. Every register is 32 bits wide and is accessed by word
transfers only (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0). Bits not listed read 0 and are ignored on
write.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:0] 0x50444543
   * - 0x004
     - STATUS
     - RO
     - see below
   * - 0x008
     - DESC
     - WO
     - [10:0] A, [29:16] E. A write pushes one descriptor.
   * - 0x00C
     - TBL_CTRL
     - WO
     - [0] load_start, [1] load_done
   * - 0x010
     - DEC_CYCLES
     - RO
     - [12:0] decoder cycles of the last decoded codeword, [31] inverts at every update
   * - 0x014
     - REJECTS
     - RO
     - [15:0] number of failed UCIs, saturating at 0xFFFF
   * - 0x400 to 0xBFC
     - TABLE
     - RW
     - Word i (offset 0x400 + 4i, i = 0 to 511) holds entry 2i in [9:0] and entry 2i+1 in [25:16].

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 16 8 66

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - table_valid
     - 0
     - The table holds a complete load and masks may be built from it.
   * - [1]
     - load_active
     - 0
     - A load has been started and not yet closed.
   * - [2]
     - pwr_ack
     - 0
     - Copy of the ``pwr_ack`` port.
   * - [3]
     - core_busy
     - 0
     - A UCI is inside the decoder or its result has not yet left the decoder. A failed UCI counts
       until its failed beat has left the decoder and a mask build begun for it has ended. Such a build
       never waits for a table load.
   * - [4]
     - clk_in_reset
     - 1 during ``rst_n``
     - The ``clk`` side is in reset. DESC, TABLE and TBL_CTRL accesses get ERROR.
   * - [11:8]
     - entries
     - 0
     - Descriptors in the queue (0 to 8).
   * - [12]
     - full
     - 0
     - The queue holds 8 descriptors. A DESC write gets ERROR.

Bits 0 to 3 are synchronized from the ``clk`` domain and lag it by two or three ``hclk`` cycles,
except that a TBL_CTRL write completes only after bits 0 and 1 show its effect. ``entries`` counts a
descriptor from the cycle its DESC write completes until the decoder has taken the first beat of its
stream, and a slot freed by the decoder appears two or three ``hclk`` cycles later.

DEC_CYCLES and REJECTS are reset by ``hresetn`` and kept through ``rst_n``. The table contents are
reset by neither.

AHB-Lite behaviour
------------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 at a rising edge of
``hclk`` (the end of the address phase). The data phase begins in the following cycle. Register
transfers complete in the first data-phase cycle with no wait state. TABLE and TBL_CTRL transfers
insert wait states (``ahb_hreadyout`` = 0) until the ``clk`` side has carried them out, which gives a
data phase of 5 to 7 ``hclk`` cycles (4 to 6 wait states). TABLE transfers wait longer while a mask
build holds the table. TBL_CTRL transfers do not. A DESC write inserts wait states only in the case
described under "First access after a reset".

An ERROR response takes two cycles: ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then ``ahb_hresp``
= 1 with ``ahb_hreadyout`` = 1. A transfer with an ERROR response has no effect. The conditions are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Condition, checked at the end of the address phase
     - Response
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0
     - ERROR
   * - Address outside the map (0x018 to 0x3FC, 0xC00 to 0xFFC)
     - ERROR
   * - Write to ID, STATUS, DEC_CYCLES or REJECTS
     - ERROR
   * - Read of DESC or TBL_CTRL
     - ERROR
   * - DESC write while the queue is full
     - ERROR, descriptor dropped
   * - DESC, TABLE or TBL_CTRL access while STATUS.clk_in_reset is 1
     - ERROR

A TABLE or TBL_CTRL transfer, or a DESC write, that is still in wait states when the ``clk`` side
enters reset also ends with ERROR. Reads of ID, STATUS, DEC_CYCLES and REJECTS work whatever the state
of the ``clk`` side.

Descriptor queue
----------------

The queue holds 8 descriptors in always-on logic, in the order written. A DESC write that completes
with OKAY always adds exactly one descriptor. The values of A and E are not checked on entry. A
descriptor reaches the ``clk`` side at most 4 ``clk`` cycles after its DESC write completes. With the
port stage free and no stream open, ``in_ready`` rises at the latest at the fourth ``clk`` edge after
the ``hclk`` edge that completes the write. The descriptor at the head is taken by the decoder
together with the first beat of its stream. Queued descriptors are kept while the decoder is powered
down.

Table load
----------

Table entry i is Q_i of TS 38.212, Table 5.3.1.2-1 (i = 0 to 1023). A load runs as follows.

1. Write TBL_CTRL with load_start = 1. table_valid becomes 0 and load_active becomes 1.
2. Write the 512 TABLE words in any order.
3. Write TBL_CTRL with load_done = 1. If load_active is 1, table_valid becomes 1. load_active
   becomes 0 in either case.

A reset of either domain clears table_valid and load_active. A load_done that finds load_active at 0
(because it had no load_start, or a reset came after the load_start) leaves table_valid unchanged (0
after a reset or a load_start), so that a partly written table is never used. A TBL_CTRL write with
both bits set acts as load_start followed by load_done. A write with neither bit set has no effect.

A TABLE write stores bits [25:16] and [9:0] of the write data, and a TABLE read returns them with
every other bit 0. A TABLE access waits while a mask build holds the table. TABLE writes do not
change table_valid, so software rewrites the table only inside a load. The table keeps its contents
through both resets and through power-down of the decoder, but only a completed load sets
table_valid.

Ingress stream
--------------

A beat is transferred in each ``clk`` cycle in which ``in_valid`` and ``in_ready`` are both 1.
``in_ready`` comes from a flop and can stay 1 in consecutive cycles, so the port takes one beat every
cycle. The source must hold a beat until it is taken.

The port signals go straight into a register stage, and a taken beat reaches the stage's three-beat
buffer, and the decoder, one cycle later. ``in_ready`` for the next cycle is decided from the registered
state for each beat that the port may take in the current cycle, and the port signals only select
among those terms at the ``in_ready`` flop.

The stream of a UCI carries its E LLRs in ceil(E/8) beats. LLR k is lane (k mod 8) of beat floor(k/8).
The first beat carries ``in_first`` = 1 and the last ``in_last`` = 1 (both on a single-beat stream).
Lanes beyond E in the last beat are ignored.

``in_ready`` is 1 only when all of the following hold:

* the ``clk`` side is not in reset,
* the decoder is powered (``pwr_ack`` = 1), or a power-down is waiting for a stream that has already
  started,
* the port stage has space, which depends on the decoder taking beats,
* a stream is in progress, or the queue holds a descriptor that no started stream has claimed.

When no stream is in progress, the next beat taken starts a stream and claims the oldest unclaimed
descriptor. The stream ends with the beat that carries ``in_last``. A stream fails, and its UCI gets a
failed result, if its first beat lacks ``in_first``, if a later beat carries ``in_first``, or if it
has a beat count other than ceil(E/8). A failed stream is still consumed up to and including its
``in_last`` beat, so the next beat starts the next descriptor's stream.

After a reset of the ``clk`` side, and after a loss of ``pwr_good``, the port stage resynchronizes.
It takes and discards beats (subject to the conditions above) until a beat with ``in_first`` = 1
arrives, and that beat starts a stream normally.

Results
-------

A result beat is transferred in each ``clk`` cycle in which ``res_valid`` and ``res_ready`` are both
1. ``res_valid``, ``res_data``, ``res_last`` and ``res_crc_ok`` come from flops, are held until the beat
is taken, and a new beat can follow in every cycle. Beats of one message can be several cycles apart.
For a two-block UCI the beats that hold only block 0's bits leave before block 1 is decoded.

A UCI with payload bits a_0 to a_(A-1) gives ceil(A/32) beats, in descriptor order. Beat b carries
``res_data[j]`` = a_(32b+j), with 0 in bit positions beyond A. ``res_last`` is 1 on the last beat.
``res_crc_ok`` on the last beat is 1 only if every code block of the UCI passed its CRC, and it is 0
on every other beat. For a two-block UCI, a_0 is the first payload bit of block 0 after its filler
bit.

A failed UCI returns exactly one beat with ``res_data`` = 0, ``res_last`` = 1 and ``res_crc_ok`` = 0,
and increments REJECTS. A UCI fails if its descriptor is out of range (A below 12 or above 1066, E
below 1 or above 8192, or more information and CRC bits than its code block can carry) or if its
stream fails as described above. A failed UCI needs no mask and is answered without waiting for a
table load, in descriptor order.

DEC_CYCLES is written once for every decoded codeword (twice for a two-block UCI), with the number of
decoder cycles from the start to the end of that codeword. Bit 31 inverts with each update, so that
software can detect a new value. An update reaches the register within about 20 ``clk`` cycles of
the end of the codeword, and if several codewords end within that time only the last is shown. A
failed UCI is counted in REJECTS when its stream has been consumed, which can be before its failed
beat leaves, and the count reaches the register as a DEC_CYCLES update does.

Power handshake
---------------

``pwr_req`` and ``pwr_good`` are sampled into port flops at every rising edge of ``clk``. In the
sequences below, edge 0 is the rising edge at which the port flops first capture the new value, and
edge n is the n-th rising edge after it. A register output changes just after its edge.

.. list-table:: Power-up (``pwr_req`` = 1 and ``pwr_good`` = 1 captured at edge 0, decoder off)
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Edge
     - clamps
     - core reset
     - ``pwr_ack``
     - Note
   * - 0
     - on
     - held
     - 0
     - 
   * - 1 to 16
     - on
     - held
     - 0
     - 16 cycles of decoder reset with the clock running and the rail good
   * - 17
     - released
     - held
     - 0
     - clamps open while the reset is still held
   * - 18
     - released
     - released
     - 1
     - ``in_ready`` may rise at this edge

If ``pwr_req`` or ``pwr_good`` is captured low before edge 18, the sequence stops, the decoder stays
clamped and in reset, and it restarts from edge 0 when both are captured high again.

Power-down starts when ``pwr_req`` = 0 is captured at edge 0 while ``pwr_ack`` is 1. From edge 1
``in_ready`` is 0 except for streams that have already started, and the descriptors behind them stay
in the queue. Every started stream is taken in full, and each of its UCIs is decoded and delivered to
the result port stage. At the first edge D at which the decoder has been idle (no stream open, no beat
in the port stage, STATUS.core_busy = 0) for two cycles, the clamps close. At edge D+1 the decoder
reset is asserted and ``pwr_ack`` falls. Result beats already in the result port stage are delivered
normally afterwards. If ``pwr_req`` returns to 1 before edge D, the power-down is cancelled.

If ``pwr_good`` = 0 is captured at edge 0 while the decoder is powered up or powering up, the clamps
close, the decoder reset is asserted and ``pwr_ack`` falls, all at edge 1. Every UCI inside the
decoder is lost together with its descriptor, descriptors claimed by streams that had started are
removed from the queue, and the ingress stage resynchronizes. A result message with a beat in the
result port stage or already delivered is completed, after the beats already there, by one beat with
``res_data`` = 0, ``res_last`` = 1 and ``res_crc_ok`` = 0. Unclaimed descriptors stay in the queue.

While the decoder is off every decoder output is held at 0 by the clamps, so ``in_ready`` is 0, no
result beat enters the result port stage and STATUS.core_busy reads 0.

Resets
------

``rst_n`` resets the ``clk`` side. It passes a two-flop synchronizer, after which the ``clk`` side
signals the reset to the ``hclk`` side and stays in reset until the ``hclk`` side has acknowledged.
STATUS.clk_in_reset is 1 from two or three ``hclk`` cycles after the synchronizer asserts until the
handshake has completed, 6 to 8 ``hclk`` cycles after ``rst_n`` rises. The ``clk`` side leaves reset
at about the same time, and the power-up sequence follows. If ``hresetn`` is held low at the same
time, the ``clk`` side leaves reset only after ``hresetn`` rises.

``hresetn`` resets the ``hclk`` side directly, with no synchronizer, and its copy reaches the ``clk``
side through a two-flop synchronizer.

Both clocks must run while either reset is applied, because each side completes its part of the reset
through the other. At power-on both resets are asserted together.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - Item
     - ``rst_n`` alone
     - ``hresetn`` alone
     - Power-down or loss of ``pwr_good``
   * - Queued descriptors
     - All discarded.
     - Discarded, except those claimed by streams that had started when the ``clk`` side saw the
       reset.
     - Kept. A loss of ``pwr_good`` removes only descriptors of started streams.
   * - UCIs inside the decoder
     - Lost. No result.
     - Decoded and delivered. A UCI whose mask is not yet built waits for the next completed load.
     - Power-down: finished and delivered. Loss of ``pwr_good``: lost.
   * - Result port stage
     - Emptied. ``res_valid`` falls.
     - Unaffected.
     - Power-down: unaffected. Loss of ``pwr_good``: a begun message is completed as a failed beat.
   * - Ingress stream
     - The stream in progress is abandoned, and the port stage resynchronizes on ``in_first``.
     - Unaffected.
     - Power-down: started streams are taken in full. Loss of ``pwr_good``: resynchronizes.
   * - Table contents
     - Kept.
     - Kept.
     - Kept.
   * - table_valid, load_active
     - Cleared.
     - Cleared.
     - Unchanged.
   * - TABLE or TBL_CTRL transfer in wait states
     - Ends with ERROR. A TABLE write may or may not be stored.
     - Abandoned by the reset. The access is still carried out on the ``clk`` side, and the next
       TABLE or TBL_CTRL transfer waits until it has been.
     - Unaffected, apart from waiting for a mask build.
   * - DEC_CYCLES, REJECTS
     - Kept. An update in flight may be lost.
     - Cleared. An update in flight may be lost.
     - Kept.
   * - Power state
     - Decoder clamped and reset, ``pwr_ack`` = 0. Power-up restarts after the reset if ``pwr_req``
       and ``pwr_good`` are high.
     - Unaffected.
     - See above.

First access after a reset
--------------------------

After ``hresetn`` rises, a transfer whose address phase ends at the first ``hclk`` edge with
``hresetn`` = 1 is decoded normally. A DESC write there is accepted. It completes with no wait state,
unless every queue slot still holds a descriptor that the reset discards. It then waits until the
``clk`` side has freed a slot, which takes a few ``hclk`` cycles, or longer if a started stream's
descriptor ahead of them has not yet been taken by the decoder. A TABLE or TBL_CTRL transfer waits
until any access cut by the reset has been carried out.

After ``rst_n``, the first DESC, TABLE or TBL_CTRL transfer whose address phase ends at the first
``hclk`` edge at which STATUS.clk_in_reset would read 0 is accepted. On the ``clk`` side the power
controller samples ``pwr_req`` and ``pwr_good`` from the first cycle out of reset (edge 0 of the
power-up), and the ingress port takes its first beat once ``in_ready`` rises.

After power-up, ``in_ready`` may rise at the edge at which ``pwr_ack`` rises, and a beat offered in
that cycle is taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Table access and mask build
     - The table controller serves one request at a time in arrival order. An AHB TABLE access and a
       mask build request that arrive in the same cycle are served AHB first. A mask build starts
       only while table_valid is 1 and keeps the table until the mask is complete. TABLE reads and
       writes wait (wait states) meanwhile, so every mask comes from one complete table.
   * - TBL_CTRL and mask build
     - TBL_CTRL acts at once. A load_start during a mask build clears table_valid, and the mask in
       progress completes from the unchanged table. The next mask build waits for the load_done.
   * - Matcher read-modify-writes and decoder first-stage reads
     - They meet inside the decoder on a channel memory. The decoder read wins and the matcher waits.
       The order does not change any result, and the wait can only slow the ingress port.
   * - DESC write and a pop at full queue
     - A write whose address phase ends while STATUS.full is 1 gets ERROR, even if the decoder frees
       a slot in the same cycle.
   * - DESC write and ``rst_n``
     - A descriptor written with OKAY before STATUS.clk_in_reset rises is lost with the rest of the
       queue. Writes while it is 1 get ERROR.
   * - DESC write and ``hresetn``
     - Writes before the reset are discarded as listed above. Writes after it are kept.
   * - First beat of a stream and ``hresetn``
     - A stream whose first beat is taken at the ingress port before the reset reaches the ``clk``
       side (two or three ``clk`` cycles) keeps its descriptor. No new stream starts until the
       discarded descriptors have left the queue.
   * - Ingress stream and power-down
     - A stream starts only while ``pwr_ack`` is 1 and no power-down is pending. Once started it is
       always taken in full before the decoder powers down.
   * - TABLE write and ``rst_n`` or ``hresetn``
     - See the reset table. Because both resets clear load_active, a load cut by either reset must be
       restarted with load_start.
   * - Result port and resets
     - ``hresetn`` never affects the result port. ``rst_n`` empties it. A loss of ``pwr_good`` ends a
       begun message with a failed beat.
