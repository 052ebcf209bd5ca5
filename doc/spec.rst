Ailanthus-DIR specification
===========================

Ailanthus-DIR is the sharer-tracking coherence directory of a CXL 3 memory
device that up to 16 hosts share over two x16 ports. Every decoded M2S request
looks up its line in one of four directory banks. The bank grants the line at
once, or defers the request while back-invalidate snoops (BISnp) ask the other
holders to give it up, or asks the requester to retry. A transaction tracker
holds the back-invalidates in flight and collects their responses (BIRsp). The
block is built in ASAP7 for a 1.2 GHz core clock, with about 275,000 cells and
37 SRAM macros.

What is seen at the ports and registers is specified in "Ailanthus-DIR
interface", and the channels between the levels in "Partition interfaces".
This document describes how the design is built to meet them: its structure,
floorplan, clocking and the budgets behind each.

Structure
---------

The block has three levels. The four banks and the tracker are hardened once
and placed as macros in the top, whose own logic we call the hub.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``ailanthus_dir``
     - top
     - hub: request input, decode, bank hash and fence filter, per-bank
       ingress queues, two reorder buffers, result merge, APB register block,
       fence controller, reset synchronizers
   * - ``dir_bank``
     - ``u_bank0`` to ``u_bank3``
     - 16 ways by 256 sets, eight ``fakeram_256x128`` data macros and one
       ``fakeram7_256x32`` replacement macro, six-stage lookup pipeline
   * - ``txn_tracker``
     - ``u_tracker``
     - 256 BI-IDs, one ``fakeram_256x64`` record macro, outstanding-response
       masks in flops, a BISnp queue per host, two BISnp link arbiters,
       sweep control

The block has 4 x (8 + 1) + 1 = 37 macros.

Operation
---------

Lookups
~~~~~~~

A request enters on ``req0`` or ``req1`` and is registered in the hub. The
hub decodes it, drops it if its host is not live, picks the bank by the XOR
fold of the line address, reserves an entry in the link's reorder buffer and
queues the lookup for the bank. The hub holds four credits per bank, one for
each entry of the bank's input queue.

A bank reads a whole set (16 entries, 1,024 bits) from its eight data macros,
corrects every entry, compares every tag, decides the outcome and writes the
whole set back. The macros are single-ported, so a bank alternates read slots
and write slots and takes one operation per slot pair. An operation is a
lookup, a completion from the tracker or a sweep step. Banks 0 and 3 read in
even cycles and banks 1 and 2 in odd cycles, so at most two banks finish an
operation in any cycle.

The bank's result goes to the reorder buffer entry that the hub reserved.
Results leave each link in request order. The outcomes are listed in
"Ailanthus-DIR interface", section Directory behaviour.

Back-invalidates
~~~~~~~~~~~~~~~~

When a read meets other holders, the bank marks the line pending, takes the
BI-ID token that the tracker gave it in advance and sends the tracker an
allocation with the snoop mask. The result is DEFER with that BI-ID. The
tracker writes the completion record into its macro, sets the outstanding mask
(the snoop mask ANDed with the live hosts) and queues one BISnp for each
snooped host. Each BIRsp clears its host from the mask.

When a mask is empty and the hub has reported that the DEFER left its result
link (or was dropped there), the tracker reads the record and sends a
completion to the bank. The bank clears the pending mark, installs the grant
and emits COMPLETE. A DEFER counts as sent once it enters the result port, so
its completion, and snoops of the line for later requests, may come while it
still waits for ``res*_ready``. The COMPLETE always leaves after it. A
victim (chosen when a read misses in a full set) takes the same path, but its
completion only writes the way invalid and emits nothing. The pending mark is
the only guard on a line with snoops in flight, so the tracker never searches
by address.

Fences and sweeps
~~~~~~~~~~~~~~~~~

A write to ``FENCE`` clears the host's live bit at once. The hub then waits
for that host's lookups in flight to reach the reorder buffer and starts a
sweep. While any fence sweeps, each bank gives one slot pair in three to a
sweep step, which reads a set, ANDs every sharer vector with the live hosts
and writes the set back. Each bank keeps its own sweep pointer, which never
restarts, and a fence is acknowledged once every bank has stepped through all
its sets since that fence started. Every completion also masks the vector it
installs with the live hosts, so a completion that lands behind the sweep
cannot put the fenced host back.

Directory entry
---------------

An entry is 57 data bits (``entry_t`` in ``dir_pkg``) and seven check bits,
stored as one 64-bit word. At 16 ways two ways share one 128-bit macro word,
way ``w`` in macro ``w / 2`` at bits ``[64 * (w % 2) +: 64]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - ``pending``
   * - [2:1]
     - ``state`` (0 I, 1 S, 2 E, 3 POISON)
   * - [18:3]
     - ``sharers``
   * - [56:19]
     - ``tag`` (line address above the set index, upper bits zero below
       16 ways)
   * - [63:57]
     - check bits ``c[6:0]``

The check bits form an odd-weight-column (Hsiao) SEC-DED code. Data bit ``i``
(counting from 0) has as its column the ``i``-th of the 57 seven-bit values of odd weight of at
least three, in ascending order, and check bit ``j`` has the column
``2**j``. The syndrome is the XOR of the columns of all set bits. A zero
syndrome is clean, an odd-weight syndrome names the one bit to flip, and a
non-zero even-weight syndrome is uncorrectable. All 64 odd-weight values are
used, so there is no unused syndrome to handle. Each of the seven rows covers
31 data bits and its check bit, so every syndrome bit is a 32-input
XOR, five levels of two-input gates. The all-zero word is a correct codeword that holds an invalid entry, and it
is what the reset initialization writes.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - input queue, four entries, one per credit
   * - B1
     - issue decision: compare the candidates' set index with the operations
       not yet written back, pick held sweep step, sweep turn, completion or
       lookup, drive macro enables and address, return the credit
   * - B2
     - macro read, syndromes of all ways, registered
   * - B3
     - correct all ways, compare tags, hit, free and eligible vectors,
       registered
   * - B4
     - select the hit way, decide the action, build the new entry, update the
       pseudo-LRU word, form the tracker allocation
   * - B5
     - encode all ways, result and allocation registers, write back in the
       next write slot

An operation that reads at edge ``k`` writes at edge ``k + 5``, so the next
operation on the same set can read at ``k + 6`` at the earliest. B1 therefore
holds an operation whose ``set[7:0]`` matches either of the two operations
read in the last two read slots. Comparing ``set[7:0]`` also covers the
replacement word, which at fewer ways holds the trees of several sets. There
is no bypass.

The priority in B1 is held sweep step, sweep turn, completion, lookup. A sweep
step that the interlock holds takes the first read slot after the write-back,
and the sweep's own turns stay where they were, so a held step never delays
the steps after it.

Transaction tracker
-------------------

The tracker owns 256 BI-IDs and gives each bank one free BI-ID as a token.
Allocations arrive at up to two per cycle, because banks of one phase finish
together, and pass a four-entry allocation queue ahead of the single macro
port. A bank gets its next token only after its last allocation has left that
queue, so the queue can never overflow.

Each host has a BISnp queue of four full messages (address, BI-ID and opcode,
56 bits). Each allocation adds at most one message to each host's queue. The
tracker hands out a token only while every host queue has more free entries
than there are tokens out and allocations queued, so no allocation ever finds
a queue full. Two link arbiters drain the queues round robin under each link's
credits, with the link of each host taken from ``LINK_MAP``. Queued messages
to a host that is not live are discarded, and a count per host of snoops sent
and not answered drives ``snoop_idle``.

The outstanding masks (256 x 16 flops) are written by the four BIRsp ports in
the same cycle and are ANDed with ``live_hosts`` every cycle. A BI-ID is freed
only when the hub reports that its completion left the result link or was
dropped there, silent completions included.

Hub
---

The hub registers every west port. Each bank has an ingress queue of 12
lookups ahead of its four credits, bypassed when empty. Each link has a
reorder buffer of 32 results and a completion queue of 8. The merge sends a
waiting completion ahead of the in-order head. The output stage drops and
counts any result whose host is not live, and reports a dropped DEFER to the
tracker as it reports a sent one. The APB block forwards every core-register
access through one request and acknowledge handshake, and the single copy of
each control register lives in the core domain.

Sizes and floorplan
-------------------

Area of each level
~~~~~~~~~~~~~~~~~~

The area of a level is its cell estimate times its average cell area, plus its
macros, divided by the starting utilization. The average cell area follows
from the share of flops, because a scan flop (``SDFHx1``, 0.365 um²) is three
to four times a logic cell. The logic cells average about 0.10 um² in the
banks, whose correction and select trees are mostly ``XOR2xp5`` and ``AO22x1``
(0.131 um²), and about 0.085 um² elsewhere. For a bank, 11% flops give
0.11 x 0.365 + 0.89 x 0.10 = 0.13 um².

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Flops
     - Average cell
     - Cell area
     - Macro area
     - Utilization
     - Area needed
     - Outline
   * - ``dir_bank``
     - 48,000
     - 5,300 (11%)
     - 0.13 um²
     - 6,240 um²
     - 11,587 um²
     - 62%
     - 28,753 um²
     - 200 x 145 um (61.5%)
   * - ``txn_tracker``
     - 50,000
     - 9,100 (18%)
     - 0.14 um²
     - 7,000 um²
     - 702 um²
     - 64%
     - 12,035 um²
     - 60 x 200 um (64.2%)
   * - hub
     - 33,000
     - 11,900 (36%)
     - 0.18 um²
     - 5,940 um²
     - none
     - not set
     - 5,940 um²
     - 9,420 um² of the hub column (63%)

The macro areas come from the LEF sizes. A bank holds eight ``fakeram_256x128``
at 16.72 x 84 um (1,404.48 um² each) and one ``fakeram7_256x32`` at
8.36 x 42 um (351.12 um²), 11,586.96 um² in all. The tracker's
``fakeram_256x64`` is 16.72 x 42 um (702.24 um²).

The flop counts follow from the registers of the plan. A bank carries about 254 flops per
way through B2 to B5 (71 read and syndrome bits, 62 corrected bits and flags,
57 decided bits, 64 write bits), 4,064 for 16 ways, and about 1,250 more in
the input queue, operation pipe, replacement word, result and allocation
registers. The tracker has 4,096 mask flops, 3,584 in the snoop queues and
about 1,400 in flags, the allocation queue and counters. The hub has 5,312 in
the reorder buffers, 3,744 in the ingress queues, 1,328 in the completion
queues and about 1,500 in port registers, the APB block and counters.

The specification's planned synthesis sizes (96,000 cells per bank, 100,000
for the tracker and 66,000 for the top) are twice these estimates.

The first synthesis of the full RTL at ``WAYS = 16`` gave far fewer cells in
the banks than these estimates. The bank needs no 1,024-bit write register (the
new-entry register holds until the write edge and feeds the encoders), and one
payload register serves two stages, because operations enter every other
cycle. The table gives the synthesis of the present RTL (``make synth`` at ``a6edcda``) and
the outlines that the layout flow derives from it at the starting utilization.

.. list-table:: Cells at synthesis (WAYS = 16)
   :header-rows: 1

   * - Level
     - First synthesis
     - Present RTL
     - SLVT
     - Outline (die)
     - Starting utilization
   * - ``dir_bank`` (each)
     - 17,906
     - 18,061
     - 3.2%
     - 201.2 x 117.7 um
     - 62.3%
   * - ``txn_tracker``
     - 67,917
     - 75,365
     - 8.9%
     - 81.1 x 227.9 um
     - 64.3%
   * - hub (top's own cells)
     - 31,512
     - 30,732
     - 2.8%
     - 544 x 340 um die
     - not set
   * - all levels
     - about 171,000
     - 178,341
     - 5.6%
     -
     -

``WAYS`` can only shrink the design (at 8 ways a bank has about 10,900 cells,
at 4 ways about 7,100), so 16 is the setting nearest the planned 275,000. The
tracker grew from its first synthesis when the requester count per host was
added to the fence acknowledgement (see "Fences" in the interface
specification).

With 18,000 cells the bank's band under the macro row is only 30 um high at
62%, so the replacement macro closes the macro row at the hub end and the pair
channels are 12.5 um wide. The tracker is 81.1 um wide, not 60 um, because its
global routing overflowed at 72 um (3,981 tracks) where the west link and bank
0 data fan out. A tracker that wide cannot stand in a 70 um hub column, and
the outline below follows from that.

Die outline
~~~~~~~~~~~

The die is a 1.6:1 rectangle, long west to east. Its width is set by the
two bank rows and the column between them, and its height follows from the
ratio.

Every bank has its interface pins at the end of its hub-facing edge next to
the channel between the bank rows, so all four pin groups lie within about
50 um of mid-height. The tracker (227.3 um high) covers that height wherever
it stands in the column, so the banks' wires to the hub must pass it. With
12 um plain channels beside it, global routing found 1,729 nets crossing the
column there against about 1,100 free tracks on M3, M5 and M7 (over the
tracker the top has M7 alone). Each side of the tracker therefore gets a
28 um strip that holds hub logic next to the bank pins and carries the
wires up to the hub. The run records give the arrangements that were tried.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Total
   * - west to east
     - 2 (margin) + 201.2 (bank 0 or 2) + 28 (strip) + 81.1 (tracker) + 28
       (strip) + 201.2 (bank 1 or 3) + 2 (margin)
     - 543.5 um, 544 um
   * - north to south
     - 544 / 1.6
     - 340 um

Two bank rows and the channel between them take 247.4 um of the 340 um, and
the rows stand at mid-height. The strip north of the rows (about 44 um)
carries the requests from the west edge and the results to the east edge
straight into and out of the hub, and the hub core fills the column above
the tracker. The strip south of the rows is empty but for the tracker. The
die area is 184,960 um², against 149,940 um² in the plan.

.. list-table:: Placement (origin at the south-west corner of the die)
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``u_bank0``
     - (2.1, 176.0)
     - 201.2 x 117.7
     - N
   * - ``u_bank1``
     - (340.8, 176.0)
     - 201.2 x 117.7
     - FN
   * - ``u_bank2``
     - (2.1, 46.3)
     - 201.2 x 117.7
     - FS
   * - ``u_bank3``
     - (340.8, 46.3)
     - 201.2 x 117.7
     - S
   * - ``u_tracker``
     - (231.1, 2.0)
     - 81.1 x 227.3
     - FS

::

   340 +--------------+------------------------+--------------+
       |   requests  ->      hub core        ->   results     |
   294 +--------------+                        +--------------+
       | bank 0  (N)  |  strip  +-------+ strip| bank 1  (FN) |
       | pins south   |         |       |      | pins south   |
   176 +--------------+         |       |      +--------------+
  west   BISnp, BIRsp           |  trk  |        (channel)    east
   164 +--------------+         |  FS   |      +--------------+
       | bank 2  (FS) |         |       |      | bank 3  (S)  |
       | pins north   |         |       |      | pins north   |
    46 +--------------+         |       |      +--------------+
       |                        |       |                     |
     0 +--------------+---------+-------+------+--------------+
       0            203       231     312     341            544

The placement figures are the floorplan's, rounded to 0.1 um. The
tracker's origin sits on a multiple of 0.432 um, so that its north pins lie
on the top's M5 tracks, and the rows on the M4 tracks of the bank pins.

Inside a bank
~~~~~~~~~~~~~

In a bank the eight data macros stand in one row along the die-edge side, in
facing pairs, an ``FN`` macro (pins east) beside an ``N`` macro (pins west).
Each pair shares a channel of 15 um that holds the logic of its four ways:
read registers, correction, tag compare, encode and write registers. A pair
takes 16.72 + 15 + 16.72 = 48.44 um, and four pairs take 193.76 um of the
bank's 200 um. The row is 84 um deep, which leaves a band of 61 um between the
row and the bank's channel-side edge. The decision logic, the input queue and
the ``fakeram7_256x32`` lie in that band, nearest the hub-facing edge. Only
the hit flags, the selected entry and the new entry cross between pairs.

Each data macro has about 267 signal pins on one 84 um edge (every 0.288 um,
six M4 tracks). Pin access there is the first limit of the bank, so it is
judged at global route before anything else.

Channels and pins
~~~~~~~~~~~~~~~~~

Over a bank the top has only vertical M7, so the west and east signals run
outside the banks on the horizontal layers M2, M4 and M6. The tracks come
from the technology LEF pitches.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 12 um
   * - M2
     - 0.036 um
     - 333
   * - M4
     - 0.048 um
     - 250
   * - M6
     - 0.064 um
     - 187
   * - all three
     -
     - 770

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Count
     - Tracks used
   * - west, north strip (about 44 um)
     - ``req*`` 2 x 82
     - 164
     - 6% of about 2,800
   * - west, channel between banks 0 and 2
     - ``bisnp*`` 2 x 74, ``birsp*`` 2 x 50
     - 248
     - 32% of 770
   * - east, north strip (about 44 um)
     - ``res*`` 2 x 98
     - 196
     - 7% of about 2,800
   * - north, above the hub
     - ``apb_*`` 90, ``scan_*`` 33, ``clk``, ``rst_n``
     - 125
     - under 10% of M5 over the column

The requests and results use the strips north of the bank rows, which lead
straight into the hub. Through the channel between the rows they met the
banks' wires in the strips beside the tracker, and global routing
overflowed there. BISnp and BIRsp stay in the channel mouth, level with the
tracker's west pins. The top puts no supply straps of its own on M2 to M6
outside the hub.

A bank has 403 pins on M4 of its hub-facing edge, two tracks apart over
42 um at the channel end. One track apart in 30 um, they took every M4 track
at the bank's edge, and the top's global routing overflowed beside it. The
tracker has about 1,050 pins. Those to the banks (about 170 per bank) are on
its west and east edges, level with the pins of banks 2 and 3, and those to
the hub on its north edge, on M5.

Timing
------

Stage timing at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 833.3 ps with 25 ps of setup uncertainty. The estimates below
use the SS Liberty at 0.63 V and 100 C (LVT, about 30 ps input slew) and the
platform's wire parasitics. Cells and wires carry a 5% late derate. The
macros have only a typical view, so their delay carries 10% in place of it.

.. list-table:: Delays used
   :header-rows: 1

   * - Item
     - Delay
   * - macro clock to ``rd_out`` (all three macros)
     - 218 ps, 240 ps with the 10% derate
   * - macro setup (``addr_in``, ``ce_in``, ``we_in``, ``wd_in``)
     - 50 ps
   * - scan flop ``SDFHx1`` clock to output, setup
     - 69 ps, 25 ps
   * - ``XOR2xp5``, ``NAND2xp5``, ``AOI22xp5``, ``AND2x2``
     - 40, 27, 30, 30 ps
   * - repeated wire on M4 or M5 (20 ohm/um, 0.18 fF/um), ``BUFx6f`` every
       80 um
     - about 43 ps per segment

.. list-table:: Stage estimates
   :header-rows: 1

   * - Stage
     - Path
     - Logic and wire
     - With derate
     - Setup and uncertainty
     - Slack
   * - hub decode
     - flop, bank hash (23-input XOR, five levels), live check, ingress
       bypass, 100 um
     - 460 ps
     - 483 ps
     - 50 ps
     - 300 ps
   * - B1 issue
     - flop, set compare (120), pick (60), address and enable mux (70),
       190 um to the farthest macro (150)
     - 470 ps
     - 494 ps
     - 75 ps (macro)
     - 264 ps
   * - B2 read
     - macro (218), syndrome of 32 inputs (200), 20 um
     - 438 ps
     - 471 ps
     - 50 ps
     - 312 ps
   * - B3 correct
     - flop, syndrome match (80), correct (40), 38-bit tag compare (140),
       qualify (40)
     - 370 ps
     - 389 ps
     - 50 ps
     - 394 ps
   * - B4 decide
     - flop, hit fan-out (50), select in the pair (70), across the bank and
       merge (170), action decode (160), new entry (60)
     - 580 ps
     - 609 ps
     - 50 ps
     - 174 ps
   * - B5 encode
     - flop, back across the bank (130), way merge (40), encode (200)
     - 440 ps
     - 462 ps
     - 50 ps
     - 321 ps
   * - write slot
     - write register to macro pins
     - 90 ps
     - 95 ps
     - 75 ps (macro)
     - 663 ps
   * - west input
     - 330 ps outside, port buffer, 200 um of channel
     - 140 ps
     - 147 ps + 330 ps
     - 50 ps
     - 306 ps
   * - east output
     - flop, 245 um in three segments, port buffer into 10 fF
     - 230 ps
     - 242 ps
     - within 388 ps
     - 146 ps

The B1 decision is the path that the floorplan must protect. It starts from
the input queue head, compares four candidates' set indexes against the two
operations in flight and fans the chosen address and enables out to nine
macros along 190 um. Keeping the decision logic next to the hub-facing end of
the macro row and buffering the address along the row leaves it about 260 ps.

The B2 budget rests on the macros' typical-only view, so it is an estimate
until the placed runs time it. The SEC-DED code keeps every syndrome bit to
five XOR levels. A Hamming code with an overall parity bit would need six for
that bit.

The east outputs have 833.3 - 420 - 25 = 388 ps, about 390 ps, for clock to
output. A result output register in the hub's east strip drives about 250 um
of wire to the east edge. The estimate leaves about 145 ps. If the placed figure falls short, one of
the spare latency cycles pays for a register at the east edge. Port budgets count from the mean clock arrival at the port
registers, so those registers must sit near the mean of the top's tree.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
the setup uncertainty in, is +26.2 ps in the bank, +25.0 ps in the tracker
and -25.8 ps at the top. All three levels route with no router violation.
At sign-off the bank has +56.4 ps setup and +9.8 ps hold, and the tracker
+40.7 ps and +1.0 ps. The top first missed setup by 33.4 ps, because
``res1_ready`` was the load enable of about 100 result port registers, behind
the input budget of 420 ps and the port buffer that every port needs. The
result port now keeps its two words in a ring of two entries, which load
from the output stage alone and leave through a multiplexer that a read
pointer selects, so the ready reaches only the valid bits, the pointer and
the completion report. The top then meets setup and hold at sign-off. The
run records give each run.

Port budgets of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so a port path is a
register, at most a buffer and the wire to the edge (about 150 ps). A path
between two partitions (a bank and the tracker) shares the period between the
sending side, the top's wire and the receiving side. For the budgets of both
partitions to add up, the output delay of the sender plus the input delay of
the receiver must be at least the period plus the wire. With one figure for
all ports, each budget must therefore exceed half the period. A budget of 40%
outside each way would let two partitions each use 60% and fail together.

We set the input and output delay of every partition port to 60% of the
period (500 ps). Each side then has 40% less uncertainty (308 ps) inside,
about twice what a registered port needs, and the top's wire between two
partitions gets the remaining 20% (167 ps). That covers about 300 um of
repeated wire, and the longest bank-to-tracker run is about 150 um. Between
the hub and a partition, the hub side gets 60%, which is ample for its
register and wire. The flat timing script checks the real sums across the
levels.

Latency
-------

The request is accepted at edge 0, the end of cycle 0, and cycle ``n`` ends
at edge ``n``. Each row gives the edge at which the request or its result is
captured.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - hub request input register
   * - 1
     - decoded, hashed and filtered, ingress queue (bypassed when empty)
   * - 2
     - bank B0 input queue
   * - 3
     - B1 decision into the macros (their read)
   * - 4 to 7
     - B2, B3, B4, B5
   * - 8
     - hub reorder buffer (bypassed at its head)
   * - 9
     - result port entry, ``res*_valid`` high in cycle 10

Ten cycles are planned against the specification's 13. A lookup that reaches
B1 in a write slot of its bank waits one cycle, so without contention the
latency is 10 or 11 cycles depending on the bank's phase.

The phases count from reset. Number the rising edges of ``clk`` from the first
edge at which ``rst_n`` is sampled high, which is edge 0. Without contention a
lookup accepted at an even edge then takes 10 cycles in banks 0 and 3 and 11 in
banks 1 and 2, and one accepted at an odd edge takes 11 cycles in banks 0 and 3
and 10 in banks 1 and 2, on either link. Two lookups accepted at the same edge
on both links therefore leave together when their banks share a phase, and the
one in the bank that reads first leaves one cycle ahead otherwise. The worst
``idle_latency_cycles`` is therefore 11, and two cycles stay in reserve for a
register on the west-to-east haul or for timing fixes.

Throughput
----------

Four banks at one operation per slot pair give exactly two lookups per cycle,
which is also what two request links can offer. The testbench's sustained
workload (``test=workload``, figure ``lookups_per_cycle``, limit 1.95) is the
design's peak case. Both links offer a request every cycle, each link streams
sequential lines, and each host uses its own lines, so nothing defers. Four
sequential lines differ only in ``addr[1:0]``, so the XOR fold maps them to
the four banks once each. In four cycles each bank then receives two lookups,
which is its capacity, and the four credits per bank cover the credit loop of
about five cycles (three lookups at one per two cycles). The 2.5% below 2.0
covers the pipeline fill and drain of a finite run.

With random addresses the rate is lower, because the link heads are in order.
When several lookups in a row go to one bank, its ingress queue fills, the
link whose head needs that bank stalls, and other banks sit idle. A cycle
count of this arbitration (two in-order heads, 12 ingress entries and four
bank entries per bank, same-set waits over 256 sets, 32-entry reorder
buffers) gives 1.83 to 1.86, so about 1.85 is expected. Deeper queues bring
it no higher than about 1.87, because 32 reorder-buffer entries then bound
the lookups in flight. Every
DEFER or victim also costs its completion a slot pair, so the rate falls
further as a run defers more. ``test=random,seed=1`` reports the rate under
its own figure, with no limit.

While a sweep runs, lookups get two slot pairs in three, or 1.33 per cycle.

Sweep time
----------

A sweep step takes one slot pair in three, so a bank sweeps a set every six
cycles. A pass over 256 sets takes 256 x 6 = 1,536 cycles against
256 x 8 = 2,048 at the specification's limit of eight cycles per set. A held
step costs its set at most four cycles and never shifts the later turns, so a
pass takes at most 1,536 cycles plus the first turn (up to 6 cycles), one held
step at the end (4) and the reports to the tracker and hub (about 4), or
about 6.05 cycles per set. The testbench reports ``sweep_cycles_per_set`` for
every fence at full load (``test=fence``), worst fence, limit 8.

Power and IR drop
-----------------

The specification allows 2% static drop on each rail. The levels' drops add,
so we give 1% to each partition (within its M1 to M6 grid, from its M6 pins)
and 1% to the top (from its M7 straps to the partitions' pins and its own
cells). On the nominal 0.7 V supply, 1% is 7 mV. The IR analysis uses the
specification's macro power: 6 mW for a ``fakeram_256x128``, 4 mW for the
``fakeram_256x64`` and 3 mW for a ``fakeram7_256x32``. A bank's macros alone
take 8 x 6 + 3 = 51 mW and all 37 take 208 mW, so a bank's grid is densest
along its macro row. Cell activity comes from ``test=workload``.

The power check adds the same macro figures to each instance as a fixed
draw, and the macro Liberty adds 1.345 pJ on each clock edge, about 3.2 mW a
macro when it is clocked every cycle. The bank's macro clock gates (section
Clock gating) take that part down to the slots that use a macro. The
specification's goals are at most 78 mW for a bank and 345 mW for the die on
the sustained workload.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 833.3 ps (1.2 GHz)
     - everything but the APB interface
   * - ``apb_pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the APB interface and its half of the handshake
   * - both, in scan shift
     - 10 ns
     - every chain

``clk`` enters at the centre of the north edge, so the root of the top's tree
is above the hub. The top's tree reaches the hub registers and the clock pin
of each partition, and each partition builds its own tree from its pin. A
partition tree of this size in LVT, with clock wires on M5, is expected to
have about 300 ps of insertion delay. The top balances its tree so that the
registers on both sides of a partition port see the clock within the
specification's port skew, taking each partition's insertion delay from its
timing model. The only crossings between the clocks are the APB handshake and
the core-reset status, each through a two-flop synchronizer.

Resets
------

``rst_n`` and ``apb_presetn`` are active low and asserted asynchronously. Each
has its own two-flop synchronizer, which asserts at once and releases two
edges after the input rises. The hub carries the core reset to the partitions
through two register stages, each partition registers it once more, and the
hub's own logic uses a copy delayed by the same three stages. Every level
therefore leaves reset in the same cycle. Flops reset synchronously, because
ASAP7's scan flops have no asynchronous reset, and only the synchronizers
reset asynchronously. The hub ANDs its port valid and ready outputs, and the
``bisnp*_credit`` and ``birsp*_valid`` inputs, with the core synchronizer's
output, so they stop in the cycle in which ``rst_n`` falls, before the
pipeline flops take their reset.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - What it must clear
     - Time
   * - ``rst_n``
     - core side: synchronizer, three distribution stages and the synchronous
       reset taking effect (5 core cycles)
     - 4.2 ns
   * - ``rst_n``
     - APB side: sampling on ``apb_pclk`` (1 cycle), its two-flop
       synchronizer (2), and the APB side dropping its request and ending an
       access in progress with PSLVERR (1), so that the core never sees a
       stale request after its reset
     - 40 ns
   * - ``apb_presetn``
     - APB flops taking the reset (2 APB cycles) and the core side seeing the
       request drop and returning to idle (4 core cycles)
     - 23.3 ns

Each reset must be held low for at least 40 ns, 48 core cycles or four APB
cycles. One length serves both resets.

After ``rst_n`` rises, the synchronizer releases in 2 cycles and the
distribution takes 3. Each bank then writes its 256 rows in write slots, one
every two cycles (512 cycles), and the ready flags take 2 more cycles to reach
the request links. ``req*_ready`` rises about 520 cycles after ``rst_n``.

Scan
----

Scan is mux-D with 16 chains, stitched by placement inside each level, and the
partitions' chains are brought out to top ports. The lengths below are those
of the routed layouts, as the scan shift check traces them.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Flops per chain
   * - 0, 1
     - ``u_bank0``
     - 2,080
   * - 2, 3
     - ``u_bank1``
     - 2,080
   * - 4, 5
     - ``u_bank2``
     - 2,080
   * - 6, 7
     - ``u_bank3``
     - 2,080
   * - 8 to 11
     - ``u_tracker``
     - 3,468
   * - 12 to 15
     - hub
     - 3,352

The longest chain takes 3,468 shift cycles, about 35 us at 100 MHz. In shift
mode both clocks run at 10 ns in phase and ``scan_en`` is 1. The APB clock
tree is about 320 ps shorter than the core's at SS, so a step from an APB
flop to a core flop would miss hold by that much. The APB-domain flops
therefore close hub chain 15, after its core flops, and its one step between
the domains runs from core to APB and is timed as a synchronous path in
shift mode. No chain ends on a synchronizer's first
stage. The reset synchronizers are not scanned.

Clock gating
------------

Clock gates are ASAP7 ICG cells behind the ``dir_clock_gate`` wrapper, with
their test enable on ``scan_en`` so that every gated clock runs during shift.
Each gate serves one register group and is enabled by that group's write:
each pipeline stage's registers per pair channel by the stage's valid bit,
queue and reorder-buffer entries by their writes, the tracker's masks in
groups of 16 entries by a response, an allocation or a change of the live
hosts, and configuration registers and counters by their writes. The ICG enable
needs about 50 ps of setup at SS.

Each of a bank's nine macros has a gate of its own, because the macro Liberty
charges 1.345 pJ on every edge of ``clk`` whatever ``ce_in`` and ``we_in``
say. A macro is clocked only in a slot that reads or writes it, and its
``ce_in`` is high only in such a slot.

- Read slot: the gates of every depth row that a waiting lookup, completion or
  sweep step could read, and the replacement macro's. The gate sits ahead of
  the macro's clock pin, so its enable is due earlier than ``ce_in`` and comes
  from flops (the read-slot flag, the candidates' valid bits and their sets),
  not from the B1 choice. It may clock a row that B1 then leaves unread. At 16
  ways every data macro is clocked whenever anything waits.
- Write slot: a data macro is clocked where one of its two ways in the written
  row has a write cause, registered in B4 from the pass's flags. The causes
  are the operation's target way, a way that loses a swept host (or turns
  invalid in the sweep), a corrected way (the scrub), a way found
  uncorrectable and written as POISON, and the way that armed error injection
  flips. Initialization writes every macro. The replacement macro is written
  on a grant and at initialization, the only cases in which its word changes.
- Idle slots clock no macro.

On the sustained workload a lookup clocks eleven macro edges (nine to read,
the target's data macro and the replacement macro to write) where it clocked
eighteen. The macro gates have their test enable tied low and their enable
forced low by ``scan_en``, so no macro is clocked in shift. In capture and in
function they follow their enables. The macros stay outside the scan
chains.

Sizing parameter
----------------

``WAYS`` in ``dir_pkg`` sets the ways per bank, 16 as planned, and the sets
deepen to keep the capacity (``SETS = 4096 / WAYS``). Because the set index
and the macro rows must be whole powers of two, the accepted values are 4, 8
and 16. The row of a set becomes narrower and deeper, the eight data macros
stay, and the lookup rate does not change.

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - ``SETS``
     - Set index
     - Macros across a set
     - Macro rows (``set`` bits selecting)
     - Bank cells (estimate)
   * - 16
     - 256
     - ``addr[7:0]``
     - 8
     - 1
     - 48,000
   * - 8
     - 512
     - ``addr[8:0]``
     - 4
     - 2 (``set[8]``)
     - 32,000
   * - 4
     - 1024
     - ``addr[9:0]``
     - 2
     - 4 (``set[9:8]``)
     - 24,000

About two thirds of a bank's cells scale with the ways (correction, compare,
encode and the per-way registers). At 4 ways a bank has about
48,000 x (1/3 + 2/3 x 1/4) = 24,000 cells and the block about
4 x 24,000 + 83,000 = 179,000, a third fewer. The macros set most of the
area, so the outline stays as it is. The tag field keeps 38 bits with its
upper bits zero, the replacement macro holds ``WAYS - 1`` tree bits per set
with ``set[7:0]`` as its address, and a sweep pass takes ``SETS`` steps at the
same six cycles each. Partitions take no parameter override, so the value is
set for the whole block by the ``DIR_WAYS`` define.

Protocol models
---------------

The protocol is model-checked in two small Murphi models before the bank and
tracker RTL are written. The message model covers requests, snoops, responses,
completions and fences at the smallest size at which requests collide, and
treats a message that a state does not expect as an error. The pipeline model
follows one bank cycle by cycle with its interlock, slot rotation, sweep and
tracker tables, and with only the stalls the plan states and no bypass. Both
check ownership, data, order and deadlock, and they run
with ``make model``. Among the questions they settle is whether RETRY can
starve a requester, and so what the specification promises about it.

Their results, what each leaves out, and the decisions their writing
required are given in the document "Protocol models". RETRY can starve a
requester in the model but cannot be forced, so hosts must back off, and the
device keeps no queue of retried requesters.

RTL freeze
----------

The RTL is frozen at commit ``c13e444`` ("Hub: result output register loads
through an enable, not a clock gate"), the last change that the first full
pass of layout and sign-off called for. From there every level routes with
no router violation and the routed netlists are proved equal to this RTL.
A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. One such change followed: the result
port's ring of two entries (``a6edcda``), for the top's setup miss of
33.4 ps from ``res1_ready`` in its whole sign-off run. The change order below
is the one change planned after sign-off.

Change order
------------

After base sign-off the bank takes one functional change, delivered as a
second revision. A hit whose sharers, the requester left out, are all fenced
is treated as a miss, and no BISnp is ever created for a fenced host. Two
restrictions apply ("Ailanthus-DIR design review", case S2).

* The empty-vector case applies only when the pending mark is clear. A hit on
  a pending line still gets RETRY, because its completion is still to come
  and would otherwise grant the line to a second owner.
* The request allocates into the hit way, not into a free way, so the line
  never sits in two ways.

An EVICT that leaves only fenced sharers also turns the line invalid, as the
sweep would.

The bank registers ``live_hosts`` every cycle, and a lookup uses two of these
samples. For a lookup whose set is read at edge ``k`` (its B1 decision):

.. list-table::
   :header-rows: 1

   * - Use
     - Sample of ``live_hosts``
     - Registered
   * - alone test of every way: every sharer other than the requester is
       fenced
     - registered at edge ``k + 1``
     - with B3, at edge ``k + 2``
   * - snoop vector of a DEFER: the hit way's sharers ANDed with the live
       hosts, requester left out
     - registered at edge ``k + 2``
     - with B4, at edge ``k + 3``

B4 has no time left for the whole test ahead of the decode, so the alone test
sits in each way's registered flag in B3. A fence whose ``live_hosts`` change is registered at edge ``k + 2`` but
not at ``k + 1`` then finds the hit not alone. The lookup gets DEFER with a
BI-ID, and its allocation carries a snoop vector without the fenced host,
which is empty when that host was the only other sharer. The tracker ANDs
every outstanding mask with ``live_hosts`` every cycle, so such a mask is
empty at once, no BISnp goes to the fenced host, and the completion follows
as soon as the hub reports that the DEFER left its link. The requester sees
DEFER and then COMPLETE where a test one cycle later would have granted at
once. The answer is one round through the tracker slower and never wrong.

The change adds about 50 cells in the plan against the specification's 200
per bank. The AND costs about 32 ps with derate, so the base design keeps at
least 40 ps of setup slack in B4 at the slow corner (the estimate gives
174 ps), and the placement leaves room for spare cells beside the decision
logic. The floorplan, macros, power grid and clock tree stay frozen, any new
flop joins an existing clock leaf and scan chain, and the changed netlist is
proved equivalent to the changed RTL. The base revision ships without the
change.
