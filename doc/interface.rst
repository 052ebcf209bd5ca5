Ailanthus-DIR interface
=======================

Ailanthus-DIR takes decoded M2S requests from two request links, looks up each
line in one of four directory banks, and answers on the result link of the same
index. Where other hosts hold the line, it sends back-invalidate snoops (BISnp)
on two snoop links and collects their responses (BIRsp) before it completes the
request. Software controls the block through an APB4 register block.

This document gives everything that is seen at the ports and registers. The
geometry is for the planned ``WAYS = 16``: 16 ways by 256 sets in each bank,
4096 entries per bank. With fewer ways the sets deepen (``SETS = 4096 / WAYS``)
and nothing else at the ports changes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.2 GHz (833.3 ps). All ports except ``apb_*`` are sampled and
       driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released synchronously
       inside the block. Shared with the CXL side.
   * - ``apb_pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``apb_presetn``
     - in
     - APB reset, active low, asserted asynchronously.

Each reset must be held low for at least 40 ns, which is 48 core cycles and four
APB cycles. That covers the two-flop synchronizers in both domains, the two
register stages that carry the core reset to the partitions, and the
request and acknowledge handshake between the domains.

Core reset (``rst_n`` alone)
   Every core register is reset and every bank rewrites all its rows with
   invalid entries, which takes about 520 cycles after ``rst_n`` rises. The
   directory is then empty, every host is live, the link map is back at its
   reset value, all tracker entries are free and all counters are zero. Lookups,
   snoops and results in flight are lost. From the cycle in which ``rst_n``
   falls until initialization ends, ``req0_ready``, ``req1_ready``,
   ``res0_valid``, ``res1_valid``, ``bisnp0_valid`` and ``bisnp1_valid`` are
   low. ``bisnp*_credit`` and ``birsp*_valid`` are ignored until two cycles
   before ``req*_ready`` rises. BISnp credits start from zero. An APB access
   during the core reset, or one in progress when it starts, completes with
   ``apb_pslverr`` set, and the APB status bit ``core_reset_seen`` is set.

APB reset (``apb_presetn`` alone)
   The APB interface is reset and an access in progress is abandoned. A write
   that had already been passed to the core may or may not have taken effect.
   Every control register lives only in the core domain, so live hosts, link
   map, fences and counters keep their values. The first access after the
   reset waits until the core side has seen the previous handshake end.

Both resets together leave the block as after power-up.

Request links (west)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req0_valid``, ``req1_valid``
     - in
     - A request is offered. An offer may change or be withdrawn until it
       transfers.
   * - ``req0_ready``, ``req1_ready``
     - out
     - The block accepts it. A request transfers in each cycle where valid and
       ready are both high. Ready does not depend on valid.
   * - ``req0_data[79:0]``, ``req1_data[79:0]``
     - in
     - Request word, below.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [45:0]
     - ``addr``
     - line address (byte address [51:6])
   * - [61:46]
     - ``tag``
     - requester's tag, returned in the result
   * - [65:62]
     - ``host``
     - requesting host, 0 to 15
   * - [67:66]
     - ``req_state``
     - for a read: 1 shared (S), 2 exclusive (E)
   * - [71:68]
     - ``opcode``
     - 1 READ, 2 EVICT, 3 WRITEBACK, 4 BICONFLICT
   * - [79:72]
     - reserved
     - ignored

A request whose host is not live is dropped at once: it takes no reorder-buffer
entry, gives no result and increments ``CNT_DROP_REQ``. A READ with a
``req_state`` other than 1 or 2, or an unknown opcode, is answered ERROR with no
change to the directory. It is looked up like any request, so it corrects the
set and takes an armed ``ERR_INJECT``.

Result links (east)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res0_valid``, ``res1_valid``
     - out
     - A result is offered. Once high it stays high, with its data unchanged,
       until it transfers.
   * - ``res0_ready``, ``res1_ready``
     - in
     - The receiver takes it.
   * - ``res0_data[95:0]``, ``res1_data[95:0]``
     - out
     - Result word, below.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [45:0]
     - ``addr``
     - line address
   * - [61:46]
     - ``tag``
     - the request's tag
   * - [65:62]
     - ``host``
     - the requester
   * - [67:66]
     - ``state``
     - granted state for GRANT and COMPLETE (1 S, 2 E), requested state for
       DEFER, else 0
   * - [70:68]
     - ``kind``
     - 0 GRANT, 1 DEFER, 2 COMPLETE, 3 RETRY, 4 ACK, 5 ERROR, 6 CONFLICT_ACK
   * - [82:71]
     - ``bi_id``
     - BI-ID for DEFER, COMPLETE and a completion's ERROR; [82:79] are zero;
       else all zero
   * - [95:83]
     - reserved
     - zero

Every accepted request gets exactly one in-order result on the link of the
same index, unless its host stops being live first (see Fences). In-order
results (GRANT, DEFER, RETRY, ACK, ERROR and CONFLICT_ACK) leave in the order
of their requests on that link. A deferred request gets, later, one COMPLETE
or one completion ERROR carrying its BI-ID, on the same link, always after its
DEFER. These completions are merged between in-order results. Where a
completion and an in-order result are both waiting, the completion leaves
first. A DEFER counts as sent once it enters the result port, so its
completion, and snoops of the line for later requests, may come while it
still waits for ``res*_ready``. The COMPLETE always leaves after it.

Without contention, a result leaves at most 13 cycles after its request was
accepted (request in cycle 0, result valid by cycle 13 with ``res*_ready``
high).

BISnp links (west)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bisnp0_valid``, ``bisnp1_valid``
     - out
     - One snoop is sent in each cycle where valid is high.
   * - ``bisnp0_data[71:0]``, ``bisnp1_data[71:0]``
     - out
     - BISnp word, below.
   * - ``bisnp0_credit``, ``bisnp1_credit``
     - in
     - One credit is returned in each cycle where it is high.

The block starts with no credits after ``rst_n`` and sends a snoop only while
it holds a credit. The receiver may return at most 63 credits beyond those it
has used. A host's snoops leave on the link that ``LINK_MAP`` names for it, in
the order in which the directory created them. Two link arbiters serve the
hosts of their link round robin.

.. list-table:: BISnp word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [45:0]
     - ``addr``
     - line address
   * - [57:46]
     - ``bi_id``
     - BI-ID, [57:54] zero
   * - [61:58]
     - ``host``
     - target host
   * - [63:62]
     - ``opcode``
     - 1 BISnpInv (give up the line), 2 BISnpData (downgrade to S or give up)
   * - [71:64]
     - reserved
     - zero

BIRsp links (west)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``birsp0_valid[1:0]``, ``birsp1_valid[1:0]``
     - in
     - Bit ``i`` qualifies response ``i`` of the link's word.
   * - ``birsp0_data[47:0]``, ``birsp1_data[47:0]``
     - in
     - Response 0 in [23:0], response 1 in [47:24]. Always accepted.

.. list-table:: BIRsp response
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [11:0]
     - ``bi_id``
     - BI-ID of the snoop answered
   * - [15:12]
     - ``host``
     - responding host
   * - [17:16]
     - ``opcode``
     - 0 RspI, 1 RspS, 2 RspE
   * - [23:18]
     - reserved
     - ignored

A response clears its host from the BI-ID's outstanding mask, whatever its
opcode. A response for a BI-ID that is not open, or from a host that the mask
does not hold, is dropped and counted in ``CNT_STRAY_RSP``. A response from a
host that is not live changes no mask and only reduces that host's count of
unanswered snoops. Every response lowers its host's count of unanswered
snoops, stray or not, and the count stops at zero. After a RspS to BISnpData
the host stays a sharer.

Directory behaviour
-------------------

Each line lives in the bank that an XOR fold of its address selects: bank =
``addr[1:0] ^ addr[3:2] ^ ... ^ addr[45:44]``. Within the bank the set is
``addr[7:0]`` and the stored tag is ``addr[45:8]``. With fewer ways the set
is ``addr[SET_W-1:0]`` and the tag ``addr[45:SET_W]``, with its upper bits of
the 38-bit field zero. Each way holds a state (I, S, E or POISON), a 16-bit sharer
vector and a pending mark. A pending line has back-invalidates in flight.

.. list-table:: Lookup outcomes for a request from host h
   :header-rows: 1

   * - Directory
     - Request
     - Outcome
   * - miss, a free way (state I, not pending)
     - READ
     - allocate the lowest free way with state = requested and sharers {h};
       GRANT
   * - hit, not pending, S
     - READ S
     - add h; GRANT S
   * - hit, not pending, sharers within {h}
     - READ S or E
     - state = requested, sharers {h}; GRANT
   * - hit, not pending, E held by another host
     - READ S
     - pending set, BISnpData to the other sharers; DEFER
   * - hit, not pending, another sharer
     - READ E
     - pending set, BISnpInv to the other sharers; DEFER
   * - hit, pending
     - READ
     - RETRY
   * - miss, no free way
     - READ
     - victim chosen by pseudo-LRU among S and E ways that are not pending;
       victim set pending with BISnpInv to its sharers; RETRY. No victim: RETRY
   * - a DEFER or victim is due and the bank holds no BI-ID token
     - READ
     - RETRY, nothing changes
   * - hit (pending or not)
     - EVICT, WRITEBACK
     - remove h; state I if no sharer is left and the line is not pending; ACK
   * - miss
     - EVICT, WRITEBACK
     - ACK, nothing changes
   * - any
     - BICONFLICT
     - CONFLICT_ACK, nothing changes
   * - any way of the set uncorrectable
     - any
     - that way becomes POISON; ERROR; fatal error logged

A DEFER names the BI-ID of the new tracker entry. When every snooped host that
is still live has answered, the directory completes the request: the pending
mark clears, the grant is installed (READ E: sharers {h}, state E; READ S:
sharers gain h, state S), the new vector is masked with the live hosts (state I
if it empties), and COMPLETE with the granted state is sent if h is still
live. A victim's completion only writes its way invalid. A completion that finds
its way POISON frees the way and sends ERROR in place of COMPLETE. A
completion or sweep step that finds another way of its set uncorrectable makes
that way POISON and logs it, and otherwise goes on.

A POISON way never hits, is never free and is never a victim. Every lookup
writes the whole set back with fresh check bits, so a single-bit error is
corrected for good (``CNT_ECC_CORR``).

Pseudo-LRU
   Each set keeps ``WAYS - 1`` tree bits in heap order (node 1 is the root,
   node n has children 2n and 2n+1, leaves are ways 0 to ``WAYS - 1`` from the
   left). A bit of 0 points left. A GRANT touches its way: every node on the
   way's path is set to point away from it. A victim search starts at the root
   and follows each bit unless that side holds no eligible way, in which case
   it takes the other side. Choosing a victim, a DEFER or a completion does
   not touch the bits. All bits are 0 after reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two links offer requests for one line in the same cycle
     - link 0's is handled first
   * - Requests for one set, in any order of arrival at a bank
     - handled one after another in arrival order; each sees the directory as
       the previous one left it
   * - EVICT or WRITEBACK on a pending line
     - carried out (ACK, host removed, mark kept); the later completion installs
       the grant over the vector as it then stands
   * - READ on a pending line
     - RETRY until the completion has been written back
   * - A FENCE against lookups of the fenced host in flight
     - they finish normally; any of their results that reaches the output stage
       after the live bit has cleared is dropped, so which of them are
       delivered is free
   * - A FENCE against back-invalidates
     - the fenced host is cleared from every outstanding mask at once, its
       queued snoops are discarded, and its snoops already sent are counted as
       unanswered
   * - A completion against a sweep step of its set
     - handled one after the other; the order is free, because both mask the
       vector with the live hosts
   * - A BIRsp for an entry that completed through a fence
     - while the host is not live, not counted, and it lowers the host's count
       in ``SNOOP_PENDING``; once the host is live again, stray and counted
   * - Two responses for one BI-ID in one cycle
     - both applied

Host obligations and progress
-----------------------------

The directory's guarantees rest on three rules for the hosts:

* A host sends all its requests, BICONFLICT included, on one request link.
* A host answers a BISnp for a line only after it has received the ACK of any
  write-back of that line that it had already sent.
* A host that gets RETRY sends the request again later, with some back-off.

A DEFER always ends in one COMPLETE or one ERROR. Every condition behind a
RETRY (a pending line, a victim in flight, a bank without a BI-ID token) clears
without further requests once the snooped hosts answer or are fenced. There is
no bound on how many RETRYs one request can receive while other hosts keep
winning the line.

Fences
------

A write to ``FENCE`` names a host. The host's live bit clears in that cycle, so
its new requests are dropped and counted, any result for it that reaches the
output stage is dropped and counted in ``CNT_DROP_RES``, and no tracker entry
waits for it. The block waits until the result of every lookup of the host in
flight has left the hub, sent or dropped, and then sweeps every set of every
bank, removing every host that is not live from every sharer vector. Each bank
keeps its own sweep pointer, which never restarts. A fence is acknowledged in
``FENCE_DONE`` once every bank has swept all its sets since the fence started
and no deferred request of the host is still open. A deferred request of a
fenced host completes without a result, so no result from before the fence can
reach the host after it is made live again. A DEFER of the fenced host that
still waits in the result port may be delivered after its BI-ID was given to a
new request. A fence that starts during a sweep joins it at the current set
and is acknowledged one full pass later, independently of the others. A fence
sweeps at most 8 cycles per set on average at full load.

After the acknowledgement no result names the fenced host and no sharer
vector holds it. A host is made live again by ``HOST_ENABLE``, which is refused
while any fence runs or while the host has snoops that were sent and never
answered (``SNOOP_PENDING``). Software clears that count with ``SNOOP_FLUSH``
once it knows that the host's link is empty.

APB register block (north)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB4 control
   * - ``apb_paddr[11:0]``
     - in
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - write data and byte strobes; a write acts on the strobed bytes only
   * - ``apb_pprot[2:0]``
     - in
     - ignored
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - read data, end of the access, error

Every register except ``APB_STATUS`` lives in the core domain. An access to it
is passed to the core through a request and acknowledge handshake with
two-flop synchronizers, so it takes several APB cycles of wait states. An
address that is not listed returns ``apb_pslverr``. Reads of write-only
registers return 0, and writes to read-only fields are ignored. Bits outside
the listed fields read 0, and writes to them are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``APB_STATUS``
     - RO, W1C
     - 0x2
     - [0] core in reset (live view), [1] ``core_reset_seen``: set while the
       core reset is seen, cleared by writing 1. Answered by the APB side
       alone, also during a core reset.
   * - 0x004
     - ``ID``
     - RO
     - 0x41444952
     - block identifier
   * - 0x008
     - ``CONFIG``
     - RO
     - see text
     - [4:0] ``WAYS``, [11:8] log2 of ``SETS``
   * - 0x00C
     - ``CORE_STATUS``
     - RO, W1C
     - 0
     - [0] ready (banks initialized), [1] a fence runs, [2] fatal directory
       error seen (W1C)
   * - 0x010
     - ``LIVE_HOSTS``
     - RO
     - 0xFFFF
     - [15:0] live hosts
   * - 0x014
     - ``HOST_ENABLE``
     - WO
     -
     - [15:0] hosts to make live. PSLVERR and no change while a fence runs or
       if a named host has ``SNOOP_PENDING`` set
   * - 0x018
     - ``FENCE``
     - WO
     -
     - [3:0] host to fence. PSLVERR if a fence of that host runs
   * - 0x01C
     - ``FENCE_DONE``
     - RW1C
     - 0
     - [15:0] set when a fence of that host is acknowledged
   * - 0x020
     - ``FENCE_BUSY``
     - RO
     - 0
     - [15:0] fences that run (draining or sweeping)
   * - 0x024
     - ``LINK_MAP``
     - RW
     - 0xFF00
     - [15:0] BISnp link of each host (0 or 1)
   * - 0x028
     - ``SNOOP_PENDING``
     - RO
     - 0
     - [15:0] host has snoops sent and not answered
   * - 0x02C
     - ``SNOOP_FLUSH``
     - WO
     -
     - [15:0] clear the unanswered count of these hosts. PSLVERR and no change
       if a named host is live
   * - 0x030
     - ``ERR_INJECT``
     - RW
     - 0
     - [0] arm, cleared by the block when taken; [1] double-bit; [3:2] bank;
       [7:4] way; a way of ``WAYS`` or above flips nothing, and the injection
       is still taken. The next operation of that bank flips bit 0 (and bit 1
       for a double) of that way's stored word as it is written back
   * - 0x034
     - ``ERR_LOG``
     - RO
     - 0
     - first uncorrectable error since it was cleared: [31] valid, [15:14]
       bank, [13:10] way, [9:0] set. Cleared with ``CORE_STATUS`` [2]
   * - 0x040
     - ``CNT_DROP_REQ``
     - RO
     - 0
     - requests dropped because their host was not live
   * - 0x044
     - ``CNT_DROP_RES``
     - RO
     - 0
     - results dropped at the output stage because their host was not live
   * - 0x048
     - ``CNT_ECC_CORR``
     - RO
     - 0
     - operations that corrected at least one single-bit error
   * - 0x04C
     - ``CNT_ECC_FATAL``
     - RO
     - 0
     - operations that found at least one uncorrectable way
   * - 0x050
     - ``CNT_STRAY_RSP``
     - RO
     - 0
     - BIRsp responses dropped as stray

Counters are 32 bits and wrap.

Scan (north)
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 1 shifts every chain; 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 mux-D chains, stitched after placement. In the RTL the outputs are 0
