=========================
dory-pdec design and plan
=========================

dory-pdec receives the uplink control information (UCI) of the NR physical uplink channels as
soft bits, undoes the polar rate matching and decodes every code block with a CRC-aided list
decoder of four paths (``LIST_SIZE`` = 4, up to eight by the parameter). A descriptor on the AHB-Lite port gives the payload length A and
the rate-matched length E of one UCI. The LLRs of that UCI arrive on the ingress port, eight
6-bit values a beat, and the decoded payload leaves on the result port, 32 bits a beat, with its
CRC status. The decoder, the matcher and eight SRAMs sit in the partition ``pdec_core`` on the
switched rail VDD_DEC. The host interface, the descriptor queue, the reliability table and the
port stages sit in an always-on strip on VDD_AON.

The core clock ``clk`` runs at 850 MHz (1.176 ns) and the fabric clock ``hclk`` at 400 MHz
(2.5 ns), asynchronous to each other. A codeword of N = 1,024 with K = 544 information and CRC
bits decodes in 5,235 cycles, within the 5,600-cycle target, and the LLRs of the next codeword are
matched while it decodes. The ports, registers and their timing are given in the interface
specification.

The reference model ``model/pdec_model.py`` implements this specification bit for bit and cycle
for cycle. Figures marked as model runs in this document come from it.


Function
========

Derived parameters
------------------

Every UCI is coded as TS 38.212 sections 6.3.1.2.1, 6.3.1.3.1, 6.3.1.4.1 and 6.3.1.5 give it for
polar-coded UCI, with the code of section 5.3.1 and the rate matching of section 5.4.1. Section
5.4.1.3 (coded-bit interleaving) is not undone here, because the stream arrives already
channel-deinterleaved. The block derives the following from (A, E), in integer arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Quantity
     - Rule
   * - C
     - 2 if A >= 1,013, or A >= 360 and E >= 1,088; otherwise 1
   * - A', filler
     - A' = ceil(A / C) x C. The filler A' - A is 0 or 1 and is a zero bit placed first in
       block 0.
   * - L (CRC length)
     - 11 (CRC-11) if A >= 20, else 6 (CRC-6)
   * - n_PC
     - 3 if A <= 19, else 0
   * - K
     - A' / C + L, the same for both blocks
   * - E_r
     - floor(E / C). Block r takes stream LLRs r x E_r to (r + 1) x E_r - 1. An odd E with C = 2
       leaves the last LLR unused.
   * - n_wm_PC
     - 1 if n_PC = 3 and E_r - K + 3 > 192, else 0
   * - n1
     - ceil(log2 E_r), reduced by one if 8 E_r <= 9 x 2^(n1 - 1) and 16 K < 9 E_r
   * - n2
     - ceil(log2 (8 K))
   * - N
     - 2^n with n = max(min(n1, n2, 10), 5)
   * - mode
     - repetition if E_r >= N, else puncturing if 16 K <= 7 E_r, else shortening

A descriptor is out of range, and its UCI fails, if A < 12, A > 1,066, E < 1, E > 8,192,
K + n_PC > E_r, or C = 1 with K > 544. A payload above 533 bits is therefore decoded only as two
blocks (A = 700 with E = 1,000 gives C = 1 and K = 711, and is rejected). With C = 2 and
A <= 1,066, K never exceeds 544.

The limit K + n_PC <= E_r is what makes the frozen set of section 5.3.1.2 exist. It is stricter
than K <= E_r only for A <= 19 with E_r = K, K + 1 or K + 2 (24 descriptors, all at N = 32 with
shortening), where fewer than K + 3 positions remain after pre-freezing.

CRC and parity-check bits
-------------------------

A block's bits c_0 to c_(K-1) are its payload bits followed by the CRC bits, most significant
remainder bit first, with a zero initial register and no scrambling. CRC-6 uses
g(D) = D^6 + D^5 + 1 and CRC-11 uses g(D) = D^11 + D^10 + D^9 + D^5 + 1 (TS 38.212 section 5.1).
A block passes when the CRC register run over all K decided bits ends at zero.

For A <= 19 three parity-check (PC) bits are placed as section 5.3.1.2 gives. The encoder and the
decoder keep a 5-bit cyclic register y that rotates left once for every bit index i from 0 to
N - 1. An information index takes the next c bit, a PC index takes y0, and either then updates
y0 to y0 XOR u_i. Frozen indices carry zero.

Frozen set and pre-freezing
---------------------------

The reliability sequence Q_0 to Q_1023 is TS 38.212 Table 5.3.1.2-1, read from the reliability
table in increasing reliability and restricted to entries below N. Before the information set is
chosen, positions are pre-frozen:

* puncturing: J(i) for i < N - E_r, and 0 to T - 1 with T = ceil(3N/4 - E_r/2) if E_r >= 3N/4,
  else T = ceil(9N/16 - E_r/4);
* shortening: J(i) for i >= E_r.

The K + n_PC most reliable positions that are not pre-frozen are taken. The n_PC - n_wm_PC least
reliable of them are PC positions. If n_wm_PC = 1, one more PC position is the one of smallest
row weight (fewest ones in its binary index) among the K most reliable taken positions, the most
reliable one on a tie. The remaining K positions carry the information and CRC bits.

Rate recovery
-------------

The sub-block interleaver of TS 38.212 section 5.4.1.1 maps y_i = d_J(i) with
J(i) = P(floor(32 i / N)) x N/32 + (i mod N/32), where P is Table 5.4.1.1-1. Stream LLR k of a
block (0 <= k < E_r) belongs to the interleaved position

* k mod N for repetition,
* k + N - E_r for puncturing,
* k for shortening.

The channel LLR of code bit d_j is the sum of the LLRs at y position J^-1(j). Repeated LLRs are
added in stream order with saturation to [-127, +127] after every addition, which is what the
matcher's 8-bit read-modify-write gives. Punctured positions y_0 to y_(N-E_r-1) hold 0 and
shortened positions y_(E_r) to y_(N-1) hold +127.

Quantization
------------

Ingress LLRs are 6-bit two's complement, and a positive LLR means that bit 0 is more likely.
Channel and internal LLRs are 8-bit two's complement in [-127, +127] and never take -128. Path
metrics are 16-bit unsigned and saturate at 65,535.

Result
------

The decoded payload of a UCI is a_0 to a_(A-1): the payload bits of block 0 without its filler
bit, followed by those of block 1. The result is ceil(A/32) beats with ``res_data[j]`` =
a_(32b + j) in beat b and zeros beyond A. ``res_last`` marks the last beat. ``res_crc_ok`` is 1 on
the last beat when every block passed its CRC, and 0 on every other beat.

Streams and failed UCIs
-----------------------

Every descriptor, valid or not, owns exactly one stream, which starts with a beat carrying
``in_first`` and ends with a beat carrying ``in_last``. A valid stream is ceil(E/8) beats long, and
lanes beyond E in its last beat are ignored. A UCI fails if its descriptor is out of range, if
``in_last`` comes early or late, or if ``in_first`` appears inside the stream. A failed UCI still
consumes its stream through its ``in_last`` and answers with exactly one beat: ``res_data`` = 0,
``res_last`` = 1, ``res_crc_ok`` = 0. The REJECTS register counts failed UCIs.

After any reset of the ``clk`` domain the ingress stage discards beats until one arrives with
``in_first`` = 1, and accepts that beat as the first beat of the descriptor at the queue head.
This keeps framing when upstream still holds the tail of a stream that was cut by the reset.


Decoding algorithm
==================

Tree and node kinds
-------------------

The decoder walks the polar factor tree of N leaves depth first. A node at level s has 2^s
leaves and the root is at level n. Nodes of level 3 (eight leaves, group g = leaf / 8) are
decoded by a register-based unit inside each path, and larger nodes by stage steps on the path
memories. Node kinds follow from the mask:

* rate-0: no information or PC leaf;
* rate-1 group: a level-3 node whose eight leaves are all information leaves;
* mixed group: any other level-3 node that is not rate-0.

Rate-0 nodes are pruned and rate-1 nodes are decoded whole, the reduction of the tree that A Polar
Code Decoder Framework for Highest Throughput (section II) describes as merging rate-0 and rate-1
nodes into their parents. A rate-1 node of M leaves takes min(7, M) path splits at every list size.
The decoder keeps M <= 8: an all-information subtree larger than a group is decoded as its rate-1
groups, one after the other. Merging a larger node would save splits, but its LLRs would no longer
fit the 64-bit group register of a path, its sort would run over M magnitudes, and its u transform,
CRC and history updates would take M bits at once inside the survivor loop. Held at eight, all of
them stay within one 64-bit word of a path, and the cycle counts below still meet the target.
Splitting min(7, M) times, and not min(L - 1, M), decodes a rate-1 node exactly for any list of
eight or fewer and keeps the cycle count a function of the mask alone, so that it does not change
with the list size.

List size
---------

The list size is the parameter ``LIST_SIZE`` of ``pdec_core``, accepted from 4 to 8. It sets the
number of path units, path memories and sorter candidates, and nothing else: the schedule, the
cycle counts and the ports are the same at every size. The first synthesis counted 115,771 cells in
the partition at a list of 8 and 65,425 at a list of 4 (run record list-size), against an estimate of
about 50,000 cells for the whole block. ``LIST_SIZE`` is 4, the accepted size nearest the
estimate, so the partition holds four path memories and the block nine SRAMs. A list of 8 elaborates
and passes the same benches, with vectors generated at that size.

A leaf or node lies before the first information bit when its last leaf index is below the
smallest information position. PC positions do not count as information here.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operation
     - Definition
   * - f(a, b)
     - sign(a) sign(b) min(\|a\|, \|b\|), with sign(0) = +
   * - g(a, b, u)
     - sat127(b + a) if u = 0, sat127(b - a) if u = 1
   * - h(x)
     - 1 if x < 0, else 0
   * - penalty
     - \|x\| when the decided bit differs from h(x), else 0
   * - rate-0 penalty
     - the sum of \|x\| over the node's LLRs x < 0, added with saturation

Survivor selection
------------------

A split offers two candidates for every valid slot p: c = 2p keeps u = h(x) at metric PM, and
c = 2p + 1 takes u = 1 - h(x) at metric sat(PM + \|x\|). Candidate c beats d if c is valid and d
is not, or both are valid and m_c < m_d, or m_c = m_d and c < d. The rank of c is the number of
candidates that beat it. A valid candidate of rank below the list size L survives into slot
rank_c and takes a copy of the whole path state of slot c >> 1. Decoding starts with slot 0
valid alone, so survivors always fill slots 0 to V - 1.

Group processing
----------------

A mixed group walks its eight leaves in order with successive cancellation inside the group.
The level-2 LLRs come from f or g of (a_k, a_(k+4)), the level-1 LLRs from f or g of
(l2_k, l2_(k+2)), and the leaf LLR from f or g of the two level-1 values, with the partial sums of
the bits that the path has decided in the group. A frozen leaf decides u = 0, a PC leaf decides
u = y0 of the path, and either adds its penalty. An information leaf is a split.

A rate-1 group orders its positions by \|a_i\| ascending, lower index first on a tie. Split j
(j = 0 to 6) offers, for every path, to keep or to flip position order[j] at a cost of
\|a_order[j]\|. Then beta = h(a) XOR flips and u = beta G_8, that is u_w is the XOR of beta_j over
every j with (j AND w) = w. The eight bits u_0 to u_7 then enter the CRC, PC and history state in
order.

Both kinds end with a finalize step that writes the group's beta (the eight code bits of the
group in the x domain) to the partial-sum memory.

Path state
----------

Every path holds a 16-bit metric, an 11-bit CRC register (CRC-6 uses the low six bits), the PC
register, and a 72-bit history register with a count of the decided information bits in order.
After a finalize, when the history register holds 64 bits or more, the oldest 64 are written as
one row of the decision history and leave the register. A block of K = 544 fills eight rows and
leaves a 32-bit tail in the register.

At the end the best path is the valid slot whose CRC register is zero and whose metric is the
smallest, the lower slot on a tie. If no path passes, the path of smallest metric is taken and
the block fails its CRC.


Schedule and cycle costs
========================

The schedule is a function of the mask alone, and so is its cycle count. It starts at the root
and visits every node of level s >= 4 that is not rate-0. For each child, left then right, it
does the following:

* a rate-0 child before the first information bit is skipped at no cost, and its beta is zero;
* otherwise an F step (left child) or a G step (right child) computes the child's LLRs from the
  node's own, reading the channel memory at the root and the path memory of level s below it;
* a rate-0 child after the first information bit takes its step but writes nothing, and each
  path adds the child's rate-0 penalty;
* a group child goes into the group unit, and a larger child is written to the path memory of
  level s - 1 and visited in turn.

After both children, a COMBINE step forms the node's partial sums, except at the root and on the
right-most spine of the tree (nodes whose last leaf is N - 1), whose partial sums are never read.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Step
     - Cycles
     - Note
   * - start
     - 2
     -
   * - F or G step of a node at level s
     - 2^(s-3) + 4
     - 2^(s-3) reads, also for a rate-0 child
   * - frozen or PC leaf of a mixed group
     - 1
     -
   * - information leaf of a mixed group
     - 3
     - one split
   * - rate-1 group
     - 23
     - sort 1, seven splits of 3, finalize 1
   * - finalize of a mixed group
     - 1
     -
   * - COMBINE of a node at level s
     - 2^(s-3) + 3
     - 2^(s-4) words, each read twice
   * - history row
     - 8
     - one word for each slot
   * - end
     - 4
     - best path and hand-off

Worst case for N = 1,024 and K = 544
------------------------------------

A bound that ignores the mask adds every possible step. For N = 1,024 the F and G steps of all
nodes of levels 4 to 10 add up to 2,808 cycles, the COMBINE steps of every node off the spine to
1,002, and the groups to at most 9 x 128 + 2 x 544 = 2,240 (a group costs 9 + 2i cycles for i
information bits, two fewer when it is rate-1). With 64 cycles of history rows and 6 for start
and end this gives 6,120 cycles, above the target. The real masks of TS 38.212 prune much of it,
because each rate-0 subtree costs a single step and the low-reliability end of the tree is
skipped until the first information bit. The count is therefore taken from the masks
themselves.

The model run ``pdec_model.py cycles 533 1087`` gives the schedule of the throughput case, and
``pdec_model.py worst 544 1024`` searches every E that gives N = 1,024 with K = 544. The worst
mask is a shortened one at E_r = 871 (A = 533, E = 871, and the same blocks for A = 1,066 with
E = 1,742).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term (count, cycles)
     - A = 533, E = 1,087 (repetition)
     - A = 533, E = 871 (shortening)
   * - start and end
     - 6
     - 6
   * - F and G steps into live children
     - 195, 2,380
     - 194, 2,374
   * - steps into rate-0 children
     - 13, 98
     - 15, 124
   * - mixed groups (leaves and finalize)
     - 44, 748
     - 46, 814
   * - rate-1 groups
     - 46, 1,058
     - 43, 989
   * - COMBINE
     - 99, 881
     - 102, 904
   * - history rows
     - 8, 64
     - 8, 64
   * - total
     - 5,235
     - 5,275

``pdec_model.py sweep`` covers every supported (A, E). Its largest count is 5,275, so every
codeword the block accepts decodes within 5,600 cycles. The range of each N is below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 30 35

   * - N
     - largest E_r
     - fewest cycles, at (A, E)
     - most cycles, at (A, E)
   * - 32
     - 36
     - 114, (12, 21)
     - 143, (21, 32)
   * - 64
     - 72
     - 182, (12, 42)
     - 324, (53, 64)
   * - 128
     - 144
     - 294, (12, 73)
     - 705, (117, 128)
   * - 256
     - 8,192
     - 480, (12, 145)
     - 1,518, (245, 256)
   * - 512
     - 8,192
     - 876, (22, 289)
     - 3,243, (501, 512)
   * - 1,024
     - 8,192
     - 1,798, (54, 577)
     - 5,275, (1,066, 1,742)

The decoder counts the cycles of every codeword from start to end and exports the count as
``dec_cycles``, which the DEC_CYCLES register shows. A list of four to eight paths gives the same
counts (A = 359 with E = 8,192 takes 4,299 cycles at every list size).


Microarchitecture
=================

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Unit
     - Level
     - Role
   * - ``pdec_uci_ctrl``
     - partition
     - takes descriptors, derives the parameters, checks ranges, sequences mask builds,
       matching, decoder starts and results, and answers failed UCIs
   * - ``pdec_matcher`` and ``pdec_channel_mem``
     - partition
     - rate recovery into the two channel memories, with the decoder's reads taking priority
   * - ``pdec_maskgen``
     - partition
     - reads the reliability table and writes the next codeword's mask into a free buffer of
       the mask store
   * - ``pdec_decoder``
     - partition
     - tree scheduler, one path unit per path, crossbar, survivor sorter, CRC and PC state, history
       writer, mask store, path, partial-sum and history memories
   * - ``pdec_result``
     - partition
     - reads the best path's rows and tail, drops the filler bit, joins two blocks and emits the
       result beats
   * - port stages, queue, table controller, power controller, clamps
     - top
     - always-on logic in the strip

Codewords move through a pipeline of four stages that overlap. The mask generator builds the mask
of the next codeword into the second mask buffer and the matcher writes its LLRs into the second
channel slot while the current codeword decodes. The result unit reads the previous codeword from
the other half of the history memory. A codeword does not start while the history half it would
use is still being read.

Partition ports
---------------

``pdec_core`` has one parameter, ``LIST_SIZE`` (4 to 8). The top leaves it at its default of 4, so a
list of another size is set on the partition itself.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 64

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``core_rst``
     - in
     - 1
     - clk
     - Synchronous reset, active high, from the power controller.
   * - ``scan_en``
     - in
     - 1
     - clk
     - Shift enable. Also holds every clock gate open.
   * - ``scan_mode``
     - in
     - 1
     - clk
     - Test mode. Not used inside the partition.
   * - ``scan_in``
     - in
     - 14
     - clk
     - Inputs of chains 0 to 13.
   * - ``scan_out``
     - out
     - 14
     - clk
     - Outputs of chains 0 to 13. Tied to 0 in the RTL until the flow stitches the chains.
   * - ``desc_valid``
     - in
     - 1
     - clk
     - The queue head holds a descriptor whose stream has started, given on ``desc_a`` and ``desc_e``.
   * - ``desc_a``
     - in
     - 11
     - clk
     - A of the head descriptor.
   * - ``desc_e``
     - in
     - 14
     - clk
     - E of the head descriptor.
   * - ``desc_pop``
     - out
     - 1
     - clk
     - One-cycle pulse. The head descriptor was sampled at the edge that raised it, and the queue
       drops it. A descriptor is taken only while ``llr_valid`` is 1.
   * - ``llr_valid``
     - in
     - 1
     - clk
     - A beat is offered by the ingress port stage.
   * - ``llr_data``
     - in
     - 48
     - clk
     - Eight LLRs, lane j in bits [6j+5:6j].
   * - ``llr_first``
     - in
     - 1
     - clk
     - First beat of a stream.
   * - ``llr_last``
     - in
     - 1
     - clk
     - Last beat of a stream.
   * - ``llr_ready``
     - out
     - 1
     - clk
     - The partition takes the beat offered in this cycle. It rises only after the matcher has
       started on the stream's descriptor.
   * - ``res_valid``
     - out
     - 1
     - clk
     - A result beat is offered. It is held with the beat's data until the beat is taken.
   * - ``res_data``
     - out
     - 32
     - clk
     - 32 payload bits.
   * - ``res_last``
     - out
     - 1
     - clk
     - Last beat of a UCI result.
   * - ``res_crc_ok``
     - out
     - 1
     - clk
     - On the last beat, every code block of the UCI passed its CRC.
   * - ``res_ready``
     - in
     - 1
     - clk
     - The result port stage takes the beat offered in this cycle.
   * - ``tbl_lock``
     - out
     - 1
     - clk
     - Table request, held for a whole mask build. It falls without a grant if the build's UCI has
       failed.
   * - ``tbl_grant``
     - in
     - 1
     - clk
     - The table belongs to the partition. The table controller raises it only while table_valid is
       1 and no TABLE or TBL_CTRL access is pending, and holds it until ``tbl_lock`` falls.
   * - ``tbl_rd_en``
     - out
     - 1
     - clk
     - Read of the table word at ``tbl_rd_addr``, issued only while ``tbl_grant`` is 1.
   * - ``tbl_rd_addr``
     - out
     - 8
     - clk
     - Table word j, which holds entries 4j to 4j + 3.
   * - ``tbl_rd_data``
     - in
     - 64
     - clk
     - The word read, entry 4j + i in bits [16i+9:16i]. It is sampled in the second cycle after the
       one with ``tbl_rd_en`` = 1 (a read latency of two cycles).
   * - ``core_busy``
     - out
     - 1
     - clk
     - A UCI taken by the partition, its mask build or its result is still inside the partition.
   * - ``dec_cycles``
     - out
     - 13
     - clk
     - Decoder cycles of the last decoded codeword.
   * - ``dec_cycles_valid``
     - out
     - 1
     - clk
     - One-cycle pulse for each decoded codeword, in the cycle in which ``dec_cycles`` first shows
       its count.
   * - ``uci_reject``
     - out
     - 1
     - clk
     - One-cycle pulse for each failed UCI, once its stream has been consumed.

Stage step
----------

A stage step reads two parent words for every output word, words w and w + 2^(s-4) of the node.
Every path unit has four f/g elements, so it turns each pair of 64-bit words into eight output
LLRs in two cycles, at the rate at which the words arrive. From the first read to the last
write-back a step takes its 2^(s-3) read cycles plus four: one for the memory's read latency, one
for the crossbar register, one for the f/g elements and one for the write. A G step reads the
left child's partial sums from the partial-sum memory in the same cycles. The root's reads come
from the channel memory. Its words w and w + N/16 are in the same bank, so it reads one word a
cycle and leaves the other bank free for the matcher.

Survivor loop
-------------

An information leaf takes three cycles. The first forms each path's leaf LLR in its group unit
and the two candidate metrics. The second compares the sixteen candidates pairwise (16-bit
compares) and forms each rank. The third moves the surviving path states into their new slots
and updates CRC, PC and history registers. The next leaf's LLR depends on the decision, so the
loop cannot be pipelined further. A frozen or PC leaf needs no selection and takes one cycle.

Path copy
---------

A surviving path copies its parent's state by pointer. Every path keeps one 3-bit LLR pointer for
each memory level 4 to n - 1 (the slot whose memory holds its LLRs at that level), one 3-bit beta
pointer for each level 3 to n - 1 (the slot that holds its completed left child), and one 3-bit
row pointer for each history row. A copy moves the pointers, the metric, CRC, PC and history
registers and the group unit's registers in the third cycle of the loop. LLR words never move.
A step reads through the pointer of its level and writes the path's own memory, then sets its own
pointer. Note that the root's G step needs the beta pointer of level n - 1 (level 9 at
N = 1,024), because the left half of the tree is completed before the right half starts.

Crossbar
--------

Each path unit takes the read data of the memory that its pointer for the current level names.
This is an L:1 multiplexer of 64 bits for each of the L paths, registered once, between
the L path memories and the path units.

Hand-off
--------

The end step selects the best path and hands its row pointers, its history register, the number
of full rows and the CRC result to the result unit. The history half then belongs to the result
unit until it has read it.


Memory maps
===========

Channel memories
----------------

Two single-port 128x64 memories hold the channel LLRs of two codewords. Decoder word w (LLRs
d_(8w) to d_(8w+7), LLR i of the word in bits 8i+7:8i) of codeword slot c lives in memory
(w AND 1) at address 64c + (w >> 1). N = 1,024 fills 64 words of each memory. The layout is leaf
aligned: a node of 8m leaves occupies whole words, so every stage read is a whole word.

Path memories
-------------

Each path has a two-port 128x64 memory. Level s (4 <= s <= n - 1) of the path's current node
occupies words 2^(s-3) to 2^(s-2) - 1, eight LLRs a word as in the channel memories. Words 0 and
1 are unused, because level 3 lives in the group unit's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Words
   * - 9
     - 64 to 127
   * - 8
     - 32 to 63
   * - 7
     - 16 to 31
   * - 6
     - 8 to 15
   * - 5
     - 4 to 7
   * - 4
     - 2 and 3

Partial-sum memory
------------------

A two-port 128x64 memory holds the partial sums (x-domain bits) of all eight slots in place.
Word g covers leaf group g, byte p (bits 8p+7:8p) belongs to slot p and bit i of the byte to leaf
8g + i. A finalize writes one word with every slot's byte. A COMBINE of a node whose children are
at level t reads, for each word w of the left range, the left word and the right word, and writes
the left word with byte p = left byte of slot ptr_beta_p[t] XOR right byte of slot p. A rate-0
left child reads as zero. A rate-0 right child reads as zero and its words are written as zero.
After a node completes, its partial sums are wholly in the path's own byte.

Decision history
----------------

A two-port 128x64 memory holds two codewords in halves of 64 words. Row r of slot p in half h is
address 64h + 8r + p. A row is written one word a slot in eight cycles. The result unit reads
row r of the best path at 64h + 8r + ptr_row[r], then takes the tail from the handed-off
register.


Rate matcher
============

The matcher writes whole 64-bit words, because the channel memories have no write mask. It keeps
an eight-lane holding register and rotates the stream so that its writes start on y positions
that are multiples of eight. For block r the rotation is (N - E_r - r E_r) mod 8 for puncturing
and (-r E_r) mod 8 otherwise. A punctured codeword such as A = 300 and E = 972 needs a rotation
of 4, and without it every beat would straddle two words.

For N >= 256 a sub-block holds N/32 >= 8 positions, so every aligned group of eight y positions
is one decoder word. The first pass over the codeword writes one word a beat (8 LLRs a cycle),
and each later repetition pass reads, adds with saturation and writes it back (4 LLRs a cycle).
The words before the first stream LLR of a punctured codeword are written as zeros, and the
words after the last of a shortened codeword as +127, with the partial word at each boundary
merged in the holding register.

For N <= 128 a sub-block holds fewer than eight positions and an aligned group of eight y
positions touches up to two decoder words, partly each. The matcher then reads, merges and
writes both words, at most four memory cycles a beat, after it has written the fill value into
every word of the slot (N/8 writes). Such codewords are short, so they still match faster than
they decode:

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - N
     - beats, at most
     - matching cycles, at most (N/8 + 4 per beat)
     - fewest decode cycles of any codeword
   * - 32
     - 5
     - 24
     - 114
   * - 64
     - 9
     - 44
     - 182
   * - 128
     - 18
     - 88
     - 294

The first beats of a stream wait in the ingress port stage while the descriptor's parameters are
derived. With the matcher idle, the fourth beat is taken 13 cycles after the first, and the stated
rates hold from then on.

While a codeword is matched, the root steps of the codeword being decoded win the channel
memories for at most N/4 cycles of that codeword's N. The next codeword is therefore matched
before the current one finishes decoding in every pairing: at worst 88 + 8 = 96 cycles against a
114-cycle decode at N = 32, and 88 + 256 = 344 against at least 1,798 at N = 1,024.

For long repetitions the UCI rate is set by the ingress and not by the decoder. At E = 8,192 the
stream is 1,024 beats and the matcher needs about 1,920 memory cycles (128 writes and seven
passes of 128 read-modify-writes), against 4,299 decode cycles at A = 359. At a low rate such as
A = 54 with E = 8,192 the decode is shorter than the stream itself.


Reliability table
=================

The table holds Q_0 to Q_1023 of TS 38.212 Table 5.3.1.2-1 in the always-on 256x64 memory, word
j holding entries 4j to 4j + 3 in 16-bit fields with bits 9:0 used. The host writes it over
AHB-Lite (TABLE, two entries a word) through a ``clk``-domain write port, and the mask generator
reads it. The sequence is an outside data set, so it is loaded at run time and is never part of
the design.

A table-valid flag and a load-active flag in the ``clk`` domain guard its use. A load-start write
clears valid and sets load-active. A load-done write sets valid only if load-active is set, and
clears load-active. A reset of either clock domain clears both. A mask is built only while valid
is set, and the mask generator holds the table from the first read to the last, so a table write
waits for the mask in progress and a later mask waits for the load to end. Every mask therefore
comes from one complete table. Both flags can be read in the STATUS register.


Floorplan and clocking
======================

Die and regions
---------------

The first floorplan comes from an estimate of 50,000 cells, about 6,300 um2 with scan flops, and
4,234 um2 of SRAM (ten two-port 128x64 of 8.36 x 33.6 um, two single-port 128x64 of
16.72 x 21.6 um and the 256x64 table of 16.72 x 42.0 um). At the starting utilization of 52%,
taken as a flat figure over both levels, the core is 20,260 um2, and a 3:2 outline gives a die of
174 x 116 um. The strip is the north fifth of the die (174 x 23.2 um) and the partition the
south four fifths (174 x 92.8 um).

The outline was redrawn from the synthesis of route-2 at a list of 4: 95,439 partition cells and
4,765 top cells, with scan flops 12,651 um2, and 3,110 um2 of SRAM need 30,310 um2 at 52%, which
is the outline's upper bound. The largest 3:2 die within it gives 212.598 x 141.75 um, a strip of
212.598 x 28.35 um and a partition of 189.27 x 113.4 um beside the table. The derivation and the
partition's own starting figure are in the physical design document.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Region
     - Area (um2)
     - Contents (um2)
     - Starting utilization
   * - strip
     - 4,037
     - 470 of cells, 702 of table
     - 29%
   * - partition
     - 16,147
     - 5,830 of cells, 3,531 of SRAM
     - 58%
   * - die (flat)
     - 20,184
     - 10,534
     - 52%

The utilization is measured by the project's own script, because sign-off's figure at the top
counts the partition as one macro (about 86%). The floorplan is redrawn from the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region or macro
     - Placement
   * - strip
     - from west to east: ingress stage, AHB-Lite slave and queue, power controller and clamps,
       result stage, table controller, each under its own ports
   * - reliability table
     - in R0 (16.72 x 42.0 um) against the north-east corner, reaching about 14 um below the
       strip, its pins facing west into a 6.1 um channel beside the partition
   * - partition
     - under the strip from the west edge to the table's channel, its signal pins on its north
       edge
   * - channel memories
     - north-west of the partition, beside the matcher and under the ingress stage
   * - path memories
     - a row along the south edge of the partition, in mirrored pairs whose pin edges face a
       shared channel
   * - partial-sum and history memories
     - east end of the partition, beside the result unit
   * - path units, crossbar, sorter
     - centre of the partition, above the path memory row

All 222 ports are on the north edge: ingress at the west end, then AHB-Lite, power, scan and the
result port, which ends west of the table, with ``clk`` near the middle. The partition's signals
use M1 to M6 and its power pins are on M7. The top's signals use M1 to M7 in the strip, and M8
and M9 carry only power.

The first plan placed the table rotated R90 inside the strip. Rotated, its 24 nm M4 pins lie on
its south edge, where neither an M4 wire in the preferred direction nor a via reaches them
(DRT-0073 at the top's global routing). Two 128x64 halves then stood in the strip unrotated, but
the specification's power limits name the 256x64 macro, so the table now follows the floorplan's
fallback: R0 at the east end, with the partition narrowed by the table's width, the die's margin
and the channel (23.3 um). The part of the top's core under the table's channel is kept free of
cells. The narrowed partition starts near 68%.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns
     - decoder, matcher, port stages, table controller, power controller
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite slave, queue write side, register file
   * - scan
     - 10 ns
     - shift on both clock pins in scan mode

Setup uncertainty is 35 ps and hold uncertainty 8 ps. The ingress inputs and ``in_ready`` have
765 ps of external delay, the result port 530 ps, the power handshake 470 ps and AHB-Lite
1,250 ps. Since the ingress budget leaves about 375 ps inside the block, ``in_valid``, ``in_llr``,
``in_first`` and ``in_last`` go straight into flops of the ingress port stage, and the only logic behind
them is the selection among five precomputed terms at the ``in_ready`` flop. The two clocks meet in the descriptor queue (an asynchronous FIFO), the table access
path, the status and count registers and the reset synchronizers, and every crossing goes
through the two-flop synchronizer wrapper ``pdec_sync``.

``clk`` enters near the middle of the north edge. The top's tree serves the strip's flops and the
partition's clock pin. Inside the partition the tree builder runs from the pin with clock wires
estimated on M5 and a BUFx12 tree, because a hand-built trunk leaves the gated branches
unbalanced on this kit. SRAM clock pins are disconnected before tree synthesis and joined to the
register tree afterwards. The top's flops are balanced to the partition's pin-to-flop insertion
delay from its Liberty view plus the top's own delay to the pin.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Clock target
     - Value
   * - skew within each level
     - 40 ps
   * - insertion delay inside the partition at SS
     - 300 ps
   * - skew between strip port flops and partition boundary flops (flat timing)
     - 50 ps

Every register bank that holds its value for more than a few cycles sits behind a kit ICG cell
in the ``pdec_clock_gate`` wrapper, with ``scan_en`` on its test enable. ``core_rst`` forces every
partition gate open, so that every partition flop sees clock edges while it is held in reset.


Power and isolation
===================

Rails and domains
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Rail
     - Serves
     - Feed
   * - VDD_DEC
     - ``u_core`` (PD_DEC): matcher, decoder, eight SRAMs
     - bumps alternating with VSS over the partition, M8 and M9 straps of the top, partition
       grid M1 to M7
   * - VDD_AON
     - top (PD_AON): strip logic and table
     - two bumps in the strip, M8 and M9 straps over the strip
   * - VSS
     - both, shared and joined in metal
     - bumps alternating with VDD_DEC

Both rails are 0.7 V. The UPF (``power/dory_pdec.upf``, IEEE 1801-2013) has the two power domains,
a power state table with VDD_DEC on or off, and isolation on every PD_DEC output with the clamps as
existing cells, named as in the flat top netlist. VDD_DEC is switched off chip, so the block holds
no power switch, no level shifter and no retention. No tool on this machine reads the whole UPF:
OpenROAD's ``read_upf`` accepts only a subset and checks no names. ``tests/power/check_upf.py``
therefore checks that every name the UPF uses exists in the RTL and the final netlist, that every
partition output has exactly one clamp of the right kind, and that each clamp takes its partition
output and the isolation signal.

Clamps
------

A clamp is a kit AND2 (``AND2x2_ASAP7_75t_R``, clamp to 0) or OR2 (``OR2x2_ASAP7_75t_R``, clamp to
1, for active-low signals) in the strip, on every partition output, scan outputs included. Its
enable comes from a flop of the power controller and is forced inactive while ``scan_mode`` is 1,
so that scan shift passes through. Every partition output is driven by a flop that ``core_rst``
resets, so the outputs are known in the cycle the clamps open.

Sequences
---------

Power-up starts when ``pwr_req`` is high and waits for ``pwr_good``. The power controller then
holds ``core_rst`` with the clock running for 16 cycles, releases the clamps while ``core_rst`` is
still held, releases ``core_rst`` one cycle later and raises ``pwr_ack``.

Power-down starts when ``pwr_req`` falls while the partition is on. No new descriptor is taken,
every UCI whose stream has started is finished and its result delivered, and when the core is
idle the clamps close, ``core_rst`` is asserted and ``pwr_ack`` falls. Queued descriptors stay in
the always-on queue. If ``pwr_good`` falls while the partition is on, the clamps close and
``core_rst`` is asserted at once, results in flight are lost and ``pwr_ack`` falls.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``clk`` logic reset: queue emptied (read side directly, write side through its copy in
       the ``hclk`` domain), table valid and load-active cleared, ingress resynchronizes on
       ``in_first``, result stage emptied, partition reset and clamped, ``pwr_ack`` low. The
       power-up sequence restarts if ``pwr_req`` and ``pwr_good`` are high. DESC, TABLE and
       TBL_CTRL accesses get an ERROR response while it lasts.
   * - ``hresetn`` alone
     - ``hclk`` logic reset, used directly as a synchronous reset so that a transfer in the first
       cycle after it is taken. Through its synchronized copy the queue is emptied and table valid
       and load-active are cleared. UCIs already inside the partition finish and deliver their
       results.
   * - ``core_rst``
     - partition reset, a power controller flop that is 1 whenever the ``clk`` domain is in
       reset, the rail is off or the partition is powering up

IR drop
-------

The IR target is 3% per rail at 1.25 times the peak load, which is 2.4% at the peak load that
sign-off simulates (back-to-back N = 1,024 codewords from 8,192 LLRs, full list, with a table
load). The drops of the two levels add, so the top is allowed 2.1% (14.7 mV, bumps to partition
pins) and the partition 0.3% (2.1 mV, pins to cells). VDD_AON exists only at the top. SRAM power
for IR is 1.4 mW for each two-port memory, 1.0 mW for each single-port 128x64 and 1.2 mW for the
table, 16 mW of SRAM on VDD_DEC in all.

Bump map
--------

Bumps are on a 50 um pitch, with 16 um square pads that sign-off takes as feed points on the M9
straps under each pad. Coordinates are pad centres from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Row (y, um)
     - Rail
     - x (um)
   * - 106.5 (strip)
     - VDD_AON
     - 43.5, 130.5
   * - 60 (partition)
     - VDD_DEC
     - 12, 112
   * - 60 (partition)
     - VSS
     - 62, 162
   * - 10 (partition)
     - VSS
     - 12, 112
   * - 10 (partition)
     - VDD_DEC
     - 62, 162

Four columns at 50 um fit the 174 um width with 12 um margins, and two rows fit the 92.8 um of
the partition. VDD_DEC and VSS alternate in both directions, so the VDD_DEC bumps of a row are
100 um apart and each serves about 4,000 um2 of the partition. The two VDD_AON bumps stand a
quarter of the strip's length from each end. Their row is placed 46.5 um above the partition's
upper row, so that the nearest partition bump is 50 um away. A VSS bump between them would be
only 43.5 um from each, so the strip has none, and its VSS current returns through the shared
straps to the partition's VSS bumps. With VDD_DEC bumps 100 um apart in a row, the top's 2.1%
share needs M8 and M9 straps far denser than the kit's stock grid. An IR run of the floorplan
grid with the SRAM powers and an estimate for the logic confirms the grid before placement.


Scan
====

The design has full scan in 16 chains, shifted at 100 MHz, and no chain crosses a rail.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Flops
   * - 0 to 13
     - partition flops, balanced by flop count
   * - 14
     - the top's ``clk`` flops
   * - 15
     - the top's ``hclk`` flops

The partition declares ``scan_in[13:0]``, ``scan_out[13:0]``, ``scan_en`` and ``scan_mode`` in its
RTL, with ``scan_out`` tied to 0 until the chains are stitched. The top drives
``scan_out[13:0]`` from the partition's outputs through their clamps and then an AND with
``scan_mode``, so that they are 0 in functional mode, and ties ``scan_out[15:14]``
in RTL. The project's own script swaps flops for scan flops after the floorplan and stitches the
chains by location after global placement, because the flow's scan_replace fails on ASAP7. No
chain ends on the first stage of a synchronizer, and every partition chain ends on a flop that
``core_rst`` clears, so that the partition's scan outputs are known when the clamps open (since commit
eb20459). In scan mode the clamp enables are forced
inactive and ``scan_en`` opens every clock gate through its test enable.

``tests/scan/run.sh`` simulates shift on a gate netlist of either level. It traces every chain
backwards from its ``scan_out`` through buffers, clamps, gates opened by ``scan_mode`` alone and each
scan flop's SI to its ``scan_in``,
takes the inversion of each stage from the Liberty functions (SDFH has only QN), and requires the
traced order to equal the stitch's listing, every scan flop to be on a chain and every chain to
stay on one clock. Icarus then shifts a flush and a pseudo-random sequence through all chains at
once with ``scan_mode`` and ``scan_en`` high, and every ``scan_out`` must give its input delayed by
the traced length with the traced parity. At the top the partition's own netlist is linked in
place of the macro, so the chains are shifted across the boundary and through their clamps. Cell
models are generated at run time from the kit's Liberty functions. The simulation has no delays
and no capture cycle, so shift hold is left to sign-off's timing in the shift mode.
``--broken swap``, ``cut`` and ``enable`` run the check on a copy with two chains crossed, a chain
cut or one flop's scan enable tied low, and pass only when the check fails.


Verification plan
=================

Reference model
---------------

``model/pdec_model.py`` implements the functions of this specification: ``derive``, ``build_mask``,
``channel_buffer``, ``decode``, ``encode_uci`` and ``result_beats``, and the whole-UCI helpers for a
stream of beats, failed UCIs included. Its decoder follows the schedule of this document and
counts cycles with the same costs, and the RTL must agree with it bit for bit in the channel
buffer, the mask, the decoded bits and the CRC result, and exactly in the cycle count of every
codeword. The polar
sequence comes from py3gpp 0.6.0 (``py3gpp.helper.frozen_pos_table``), installed from
``model/requirements.txt``.

``tests/model/test_model.py`` (pytest) checks the model against second sources where one exists:

* CRC-6 and CRC-11 against polynomial long division and py3gpp's ``nrCRCEncode``;
* the derived parameters of hand-worked descriptors, including out-of-range ones;
* information and PC positions against py3gpp's ``generate_5g_ranking`` where nothing is
  pre-frozen;
* the polar transform against ``nrPolarEncode`` and repetition against ``nrRateMatchPolar``;
* zero code bits at every shortened position, which checks the pre-frozen set;
* the channel buffer against py3gpp's sub-block interleaver, and saturation after every
  repetition;
* round trips from payload through ``encode_uci`` and noiseless LLRs to the result beats, for 30
  chosen and 30 random descriptors in every mode, N = 32 to 1,024 and both block counts;
* equal cycle counts at list sizes 4 and 8, and equal to the schedule's count of the mask;
* at most 5,600 cycles at A = 533, E = 1,087;
* one failed beat for each kind of out-of-range descriptor and for a stream one beat short or
  long.

Test vectors
------------

``model/gen_vectors.py`` writes the vectors of the top-level testbench into ``build/vectors`` at
build time, with a fixed seed. They contain the polar sequence and are never committed. Noisy
LLRs come from BPSK over AWGN, scaled by 8 and quantized to 6-bit two's complement with
saturation.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content (first line: the number of entries that follow, in hex)
   * - ``S_desc.hex``
     - one DESC word per UCI, E in bits 29:16 and A in bits 10:0
   * - ``S_llr.hex``
     - one beat a line, 50 bits: ``in_first``, ``in_last``, ``in_llr[47:0]``
   * - ``S_res.hex``
     - one expected result beat a line, 34 bits: ``res_crc_ok``, ``res_last``, ``res_data[31:0]``
   * - ``S_cyc.hex``
     - the expected decode cycles of each codeword in order, two for a two-block UCI and none
       for a failed UCI
   * - ``S_cases.txt``
     - a readable line for each UCI
   * - ``table.hex``
     - 512 words for TABLE offsets 0x400 + 4i, entry 2i in bits 9:0 and 2i + 1 in bits 25:16

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Set S
     - UCIs
   * - workload
     - four of A = 359, E = 8,192 (N = 1,024 from eight repetitions, Es/N0 -4 dB) back to back
       for peak power, then four of A = 533, E = 1,087 (Es/N0 1 dB) for throughput. Every one
       passes.
   * - seg
     - two-block UCIs: (361, 1,100), (1,013, 2,000), (1,066, 8,192), (700, 1,500) and
       (400, 1,101), odd and even A, one odd E
   * - ratematch
     - E mod 8 not 0 in every case, listed as (A, E, N, mode): (12, 30, 32, shortening),
       (12, 33, 32, repetition), (12, 45, 64, puncturing), (20, 60, 64, shortening),
       (12, 100, 128, puncturing), (40, 90, 128, shortening), (30, 140, 128, repetition),
       (50, 203, 256, puncturing), (100, 300, 512, puncturing), (100, 390, 512, puncturing),
       (200, 301, 512, shortening), (100, 550, 512, repetition), (300, 972, 1,024, puncturing),
       (533, 1,001, 1,024, shortening). Both rules for T are used.
   * - pc
     - A = 12 to 19 with n_wm_PC = 0 and 1, including E = 212 and 213 at A = 17 on either side
       of the limit, at Es/N0 1 dB
   * - noisy
     - eight codewords at low Es/N0 where the CRC picks a path other than the one of smallest
       metric (four) or no path passes (four)
   * - illegal
     - A = 11, A = 1,067, E = 0, E = 8,193, K > E_r (100, 100), C = 1 with K > 544 (700, 1,000),
       K + n_PC > E_r (12, 19), and (100, 300) with ``in_last`` one beat early and one beat late.
       A valid UCI follows each failed one.
   * - short
     - four small UCIs for the reset and power runs

Testbench runs
--------------

The self-checking top-level testbench is written from this specification and the interface
specification by an engineer other than the RTL's author. It loads the table, pushes the
descriptors, drives the streams with random gaps on ``in_valid`` and ``res_ready``, and compares
every result beat and every DEC_CYCLES update with the vectors. Its runs cover:

* the workload with a concurrent table load, printing ``FIGURE codeword_cycles N``, the longest
  interval between the last result beats of consecutive codewords in steady state over both
  parts;
* ``res_ready`` held low across a whole decode;
* each reset alone in mid-traffic (``rst_n`` in the middle of a stream and in the middle of a
  table load, ``hresetn`` with UCIs inside the partition), with an access in the first cycle
  after each reset ends and the next codeword checked against the model;
* power-down with streams in progress, power-up with queued descriptors, and ``pwr_good``
  falling while on;
* the error responses of the register file.

The project's own scripts cover the scan shift through every chain, a four-state run in Icarus
(partition outputs and state unknown for 2,000 cycles, no unknown at any always-on output or
flop, and the next codeword after wake equal to the model), the clamp check on the routed
netlist, flat timing across both levels, utilization, the SLVT share (35% at most), skew and
insertion delay, and the IR maps of each rail. The ``signoff`` command checks the testbench on
RTL and netlists, coverage, mutants, equivalence, clock-domain crossings, timing, physical checks
and IR drop.

Four-state run
--------------

The four-state run shows that an unknown partition cannot reach the always-on logic and that the
partition restarts from any state. It runs in Icarus Verilog (``tests/fourstate/run.sh``). Icarus
cannot elaborate the partition's SystemVerilog, so the partition is simulated from its yosys-slang
elaboration, the front end of synthesis, written out as word-level Verilog, while the always-on
logic is simulated from its RTL. Scan and the mapped cells of the flow are therefore outside this
run.

The testbench loads the table, decodes UCI 2 of the short set, powers the partition down with
``pwr_req`` and then drops ``pwr_good``. Every partition output, register and clock-gate latch is
then forced to X for 2,000 ``clk`` cycles and every partition memory word is set to X, while a
descriptor and its stream wait in the queue. The forces are released as ``pwr_good`` and
``pwr_req`` return. In the cycle in which the clamps open (after edge 17) every partition output
must be known, every partition strobe 0 and every partition clock gate open. UCI 3 is then
decoded, and its result beats and DEC_CYCLES must equal the vectors.

From the end of the ``clk``-side reset, no top-level output and no clamped partition output may
be X or Z at a falling edge of either clock, and no always-on flop, clock-gate latch or output may
take X or Z in a VCD of the always-on hierarchy. The flop list comes from the elaboration of the
top with the partition and the SRAMs as black boxes, and every flop of a generic synthesis of the
same top must be on it. The run must reject each of the following copies of the RTL, which
``FOURSTATE_MUTANT`` selects.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Defect
   * - clamp_busy
     - ``core_busy`` bypasses its clamp
   * - clamp_from_core
     - the clamp enable also depends on a partition output
   * - clamp_early
     - the clamps open at edge 1 of the power-up
   * - gate_reset
     - one partition clock gate is not opened by ``core_rst``
   * - no_reset
     - ``res_valid`` is not reset by ``core_rst``

STATUS bits 12:8 read X in simulation until the ``clk``-side reset handshake ends, about 10 ns
after ``hresetn`` rises, because the queue's read pointer is cleared by that handshake. The run
starts its checks after the handshake.

Flat timing and clock report
----------------------------

``tests/flow/flat_timing.sh`` times both levels flat in OpenSTA, one session for each mode and
corner: both final netlists, the top linked with the partition's netlist, the top's SPEF and then
the partition's under ``u_core``, and the top's SDC of the mode. Every loaded net must carry
parasitics. ``tests/flow/flat_constraints.tcl`` reads the SDC as written, with two additions that
a flat session needs: the partition's 10% cell derate on its typical-only SRAM views, and the
mean clock arrival of the port budgets taken over the top's own registers, as it is when the top
is timed alone. It reports setup and hold at SS and FF in both modes and lists the worst paths
across the partition's pins.

``tests/flow/clock_report.tcl`` runs in the functional sessions. It reports the clock arrival at
every register of each level and clock (the midpoint of early and late arrival, so the derates do
not count as skew), the insertion delay inside the partition, and the skew between the strip's
port-stage flops and the partition's boundary flops, against the working targets of 40 ps within
a level, 300 ps of insertion at SS and 50 ps across the boundary.

IR maps
-------

``tests/power/ir_sum.py`` reads sign-off's node voltages of both levels. For each rail it adds
the worst drop of the partition (pins to cells) and of the top (bumps to the partition's pins, or
to the cells for VDD_AON), scales the sum by 1.25 from the simulated peak load, and compares it
with 3% of 0.7 V. It writes one map a rail and level as PNG.
