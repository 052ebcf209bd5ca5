Protocol models
===============

The coherence protocol of the directory and the bank pipeline that carries it
out are checked with two Murphi models before the bank and tracker RTL is
written. ``murphi/messages.m`` models the messages between hosts, banks, the
tracker and the hub. ``murphi/pipeline.m`` models one bank cycle by cycle. Both
are checked with rumur (Debian package ``rumur``), whose generated C is compiled
with ``cc -O2 -mcx16`` and run with four threads.

``murphi/run.sh`` builds and checks every configuration below and ends with
``VERDICT: PASS`` or ``VERDICT: FAIL``. It exits non-zero on any failed
property, build error or time-out (300 s per run). ``murphi/run.sh
--counterexamples`` switches off one decision at a time and passes only if each
run fails with the property recorded for it. Generated sources, binaries and
the full traces go to ``build/murphi/``, one ``NAME.log`` per run.

Message model
-------------

The model holds hosts with their caches, one directory set with its ways,
pending marks and a tree pseudo-LRU bit, the tracker with its entries,
outstanding masks and DEFER-left flags, the bank's token, one BISnp queue and
link per host, the BIRsp links, the unanswered-snoop counts, the hub's reorder
buffer and completion queue with its merge and output filter, fences with the
live vector and the sweep, re-enable and snoop flush. A lookup and a tracker
completion each take one atomic step, because the bank serializes every
operation on a set; the pipeline model checks that part. Results leave on one
link. Each host has one request slot and one snoop slot, so it can hold a read
while it answers a snoop or sends a BIConflict. A host resends after RETRY and
never gives up. Data is a version number per line, and a host with the line in
E may write it once (``MAXVER`` is 1). The tracker hands the bank a free BI-ID
as soon as the bank has none, as the RTL does.

Every message is matched against the state of its receiver, and a message that
the state does not expect fails the run (``unexpected GRANT``, ``unexpected
COMPLETE``, ``COMPLETE ahead of its DEFER``, ``unexpected CONFLICT_ACK``, a
completion on a way that is not pending, and a BIRsp from a live host that
matches no open snoop).

.. list-table:: Message model properties
   :header-rows: 1

   * - kind
     - property
   * - ownership
     - at most one host holds a line in E, and never while another holds it in S
   * - ownership
     - no line is valid in two ways
   * - ownership
     - a host that holds a line is a sharer of its way, and an E holder's way is in E
   * - ownership
     - a valid way that is not pending has a sharer
   * - data
     - every cached copy is the newest version
   * - data
     - a grant never reads memory older than the newest write
   * - data
     - a write-back never carries data older than the newest write
   * - order
     - a COMPLETE is received after its DEFER
   * - order
     - a CONFLICT_ACK never leaves while a COMPLETE to its host and line that was queued before it is still queued (a GRANT is ahead of it in the reorder buffer)
   * - order
     - a BI-ID is never allocated while a completion with that BI-ID is queued
   * - fence
     - after a fence is acknowledged, the host is in no sharer vector and no snoop mask
   * - progress
     - from every state, all requests, snoops, completions and sweeps can drain (rumur liveness), and no state is stuck

The liveness check costs about four times the search, so it runs only in the
small configurations. The others check every safety property and that no state
is stuck.

.. list-table:: Message model runs (``murphi/run.sh``)
   :header-rows: 1

   * - run
     - hosts, lines, ways, BI-IDs
     - fences, writes, liveness
     - states
     - seconds
   * - ``msg_race``
     - 3, 1, 2, 2
     - 1, yes, yes
     - 432,634
     - 19
   * - ``msg_race_eco``
     - same, change order
     - 1, yes, yes
     - 433,302
     - 19
   * - ``msg_victim``
     - 2, 2, 1, 2
     - 1, yes, yes
     - 372,582
     - 11
   * - ``msg_victim_eco``
     - same, change order
     - 1, yes, yes
     - 372,654
     - 11
   * - ``msg_victim_data``
     - 3, 2, 1, 2
     - 0, yes, no
     - 3,013,063
     - 32
   * - ``msg_lines``
     - 3, 2, 2, 2
     - 0, no, no
     - 3,525,870
     - 36
   * - ``msg_replace``
     - 2, 3, 2, 2
     - 0, no, no
     - 6,878,466
     - 67

In the runs with fences the reorder buffer holds three results and each BISnp
and BIRsp queue four entries, so that stale snoops of a fenced host fit. The
other runs use two of each. In a trial, three hosts on two lines with fences
and writes did not finish in 15 minutes (over 280 million states), so fences
and data are checked on one line, or on two lines sharing one way, and the
runs with two lines in two ways leave them out.

The model leaves out the second result link, the four banks, ECC errors (the
pipeline model has them), reset and the APB side, more than one fence per run,
and hosts that give up after RETRY.

Pipeline model
--------------

The model is one bank with its B0 input queue and credits, B1 issue with the
same-set interlock, the operations in B2 to B5, the completion queue with its
credits, the token, the tracker entries, the directory sets, the sweep pointer
and rotation, and the fences with their drain, step counts and acknowledgement.
One rule is one clock edge. Even edges are read slots, and the operation issued
at edge k writes its set back at edge k+5. The interlock compares the set with
the operations issued in the last two read slots. There is no bypass. B1 picks a
held sweep step, then a sweep turn, then the completion queue's head, then the
lookup at the head of B0. A turn whose set is busy leaves its step held and
gives the slot to the next candidate. The sweep turns come every third slot pair
on a fixed count while any fence sweeps. A sweep step counts for every fence
that was sweeping when it issued, at its write-back, and a fence is acknowledged
after as many steps as there are sets.

Each operation is decoded at its write-back, and a stale flag records any write
to its set after its own read, so a missing interlock shows as a lost update.
The request type of a lookup is chosen at decode, because nothing before B4
depends on it. One line maps to each set, so a miss never needs a victim and
the replacement word is not modelled; the message model has victims.

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - property
     - checked in
   * - no operation reads a set before an earlier write-back to it (no lost update)
     - timing runs
   * - the input queue is never written when full, and the top's credits plus B0 entries equal its depth
     - timing runs
   * - the completion queue is never written when full
     - all
   * - the sweep is never more than one step behind one slot pair in three
     - all
   * - each fence is acknowledged within one pass (SETS+1 turns, and 6·SETS+8 cycles) of its sweep start
     - timing runs
   * - at acknowledgement and after it, no sharer vector names the fenced host
     - directory runs
   * - every open tracker entry's way is pending or poisoned (R11)
     - directory runs
   * - no line is valid in two ways
     - directory runs

.. list-table:: Pipeline model runs (``murphi/run.sh``)
   :header-rows: 1

   * - run
     - configuration
     - states
     - seconds
   * - ``pipe_timing``
     - 2 sets, B0 of 4, 2 hosts, 2 fences, decode off, completions for any set
     - 2,651,424
     - 89
   * - ``pipe_timing3``
     - 3 sets, B0 of 2, otherwise as above
     - 1,401,484
     - 64
   * - ``pipe_directory``
     - 1 set of 2 ways, B0 of 2, 2 hosts, 2 BI-IDs, 2 fences, one double-bit error
     - 1,478,228
     - 34
   * - ``pipe_directory_eco``
     - same, change order
     - 1,462,124
     - 33

With full decode on two sets the search passed 40 million states in five
minutes, so the model is split. The timing runs do not decode the directory,
and completions arrive for any set whenever the tracker holds a credit, which
covers every completion stream the tracker can send. The directory runs decode
everything on one set. Throughput and the second bank phase are not modelled.

Sweep time
~~~~~~~~~~

At full load with lookups and completions aimed at the set under the sweep
pointer, the worst fence takes 20 cycles from its sweep start to its
acknowledgement with 2 sets and 26 with 3. Each bound fails at one cycle less.
The sweep therefore costs 6 cycles per set plus 8, which is 1,544 cycles for
the 256 sets of a bank, or 6.03 cycles per set against the limit of 8. This
holds because the turns sit on a fixed count and a held step goes first. With
turns counted from the last step instead, the worst fence took 24 and 30
cycles, and the sweep falls two steps behind the rotation. Without the held
step's priority, a stream of completions on the set under the pointer keeps the
step held indefinitely, and no bound holds at 2 sets (tried up to 70 cycles).

Decisions
---------

The models check the decisions already taken for the design. The following
rules were also needed, and the specification must state them.

1. A host answers a BISnp for a line only after the ACK of its own write-back
   of that line, including a write-back that it starts after a CONFLICT_ACK. A
   BIRsp that overtakes the write-back lets the completion read stale memory
   (``cex_host_answers_first``). This is a rule for the host, so
   ``doc/interface.rst`` must state it as a host obligation.
2. Re-enable is refused while any result naming the host is still in the hub
   (reorder buffer or completion queue) and while any open tracker entry has
   the host as requester. Otherwise a GRANT or COMPLETE from before the fence
   reaches the re-enabled host (``cex_reenable_early``, and an unexpected
   COMPLETE when only the hub half is kept). Per-host counts in the hub and the
   tracker are enough.
3. A host sends its BIConflict on the request link of its reads. The CONFLICT_ACK
   order holds on one link only.
4. A sweep turn falls on a fixed count of slot pairs, not a count from the last
   step. A held step takes the first read slot after the write-back, ahead of
   completions and lookups, and the turn's slot goes to the next candidate.
5. A sweep step counts for a fence only if it issued after the fence's sweep
   start, and it counts at its write-back, so at acknowledgement every set has
   been written back without the host.
6. In the change order the pending mark is decoded first. The empty-vector rule
   breaks "no line in two ways" without any fence, because write-backs can
   empty the vector of a pending line (``cex_2_eco_pending``).
7. A BIRsp from a live host that matches no open snoop cannot happen under
   these rules, so the tracker's stray count can be reported as an error.

RETRY can starve a requester. A RETRY is answered only while the line is
pending, no token is free or the set has no victim, and each of these clears
without any further request once the snooped hosts answer or are fenced. The
liveness check shows that from every state every request can still be served.
It cannot be forced, however: in ``cex_retry_starves`` the requester's resend
is already on its way each time the pending mark clears, and each time another
host's request reaches the bank first and sets it again. The specification
therefore promises that a DEFER always ends in COMPLETE (or ERROR), that every
condition behind a RETRY clears without further requests once the snooped
hosts have answered, and nothing about how many RETRYs one request may receive.
Hosts must back off. The device keeps no queue of retried requesters.

Counterexamples as bench cases
------------------------------

Each case below is the shortest trace that rumur found with the decision
switched off, written with hosts A, B and C and line X. The bench runs it with
the decision in place and checks the stated outcome. The traces are in
``build/murphi/cex_*.log`` after ``murphi/run.sh --counterexamples``.

Write-back on a pending line (R1, ``FIX_R1``, liveness fails)
   A reads X shared. B reads X exclusive and gets DEFER, with BISnpInv to A.
   A answers, and B gets COMPLETE. C reads X shared and gets DEFER, with
   BISnpData to B. B writes X and sends WRITEBACK before it answers. Expect
   ACK, then B's BIRsp, then C's COMPLETE carrying B's data. With the earlier
   plan B's write-back gets RETRY for ever.

Answer before write-back (``HOST_WB_FIRST``, stale grant)
   B reads X exclusive and writes it. A reads X shared and gets DEFER, with
   BISnpData to B. B sends WRITEBACK and BIRsp together, and the BIRsp arrives
   first. The bench host must hold the BIRsp until the ACK, and A's COMPLETE
   must carry B's data.

Victim record with the new tag (R2, ``FIX_R2``, line in two ways)
   Two ways, three lines. A holds X and B holds Z in E. A reads Y; the victim
   is X's way and A gets RETRY. B evicts Z, then reads Y, which is allocated
   into Z's freed way. A answers the BISnpInv for X. Expect X's way to become
   invalid and only one way to hold Y.

COMPLETE before DEFER (R3, ``FIX_R3``)
   A reads X shared. B reads X exclusive and gets DEFER, which is held in the
   reorder buffer. A answers at once (or is fenced). Expect the result link to
   carry the DEFER before the COMPLETE.

DEFER dropped by a fence (case 1, ``FIX_DEFER_DROP``, liveness fails)
   B and C share X. A reads X exclusive and gets DEFER with BISnpInv to B and
   C, which answer. A is fenced while its DEFER is in the reorder buffer, so
   the DEFER is dropped. Expect the entry to complete silently, the pending
   mark to clear and a later read of X by B to be served. With the earlier
   rule X stays pending and the BI-ID is lost.

Change order on a pending line (case 2, ``FIX_ECO_PENDING``)
   Change-order netlist. A reads X exclusive. C reads X shared and gets DEFER,
   with BISnpData to A. A evicts X, which empties the vector of the pending
   way. B reads X shared. Expect RETRY and X in one way only. The pipeline
   trace does the same with A fenced instead of evicting.

CONFLICT_ACK behind a COMPLETE (case 3, ``FIX_CPL_FIRST``)
   A reads X shared. B reads X exclusive, gets DEFER, and A answers, so B's
   COMPLETE is queued; hold the result link. C reads X shared and gets DEFER,
   with BISnpData to B. B has its read outstanding and sends BIConflict.
   Expect COMPLETE to B before CONFLICT_ACK to B on B's link.

BI-ID reuse (case 4, ``FIX_BIID_FREE``)
   A shares X and B shares Y. A reads Y exclusive and B reads X exclusive, and
   both get DEFER, taking both BI-IDs. B answers the BISnpInv for Y, and A's
   COMPLETE waits in the completion queue; hold the result link. C reads Y
   shared.
   Expect RETRY (no token) until the COMPLETE has left, and then DEFER with
   that BI-ID.

Late BIRsp after re-enable (case 5, ``FIX_SNOOP_COUNT``)
   A reads X shared. B reads X exclusive, with BISnpInv to A. A takes the
   snoop, and its BIRsp is held. Fence A, then sweep. Write HOST_ENABLE for A:
   expect PSLVERR while the BIRsp is outstanding. With re-enable allowed, A
   reads X exclusive, C reads X shared and reuses the BI-ID, and the held BIRsp
   completes C's snoop while A still holds X.

Completion after the sweep (case 6, ``FIX_CPL_LIVE``)
   A reads X shared. B reads X exclusive and gets DEFER. A answers. Fence B
   and let the sweep finish before the completion. Expect the completion to be
   silent and no sharer vector to name B after the acknowledgement.

Early re-enable (``FIX_REENABLE``)
   A reads X shared, and the GRANT is held in the reorder buffer. Fence A and
   let the sweep finish. Write HOST_ENABLE for A: expect PSLVERR until the
   GRANT has been dropped. A second case uses a DEFER that has left and an
   entry still open when the fence is acknowledged.

RETRY starvation (``STARVE_WITNESS``, a witness rather than a fault)
   A reads X shared. B reads X exclusive and gets DEFER. C reads X exclusive
   and gets RETRY, and resends. A answers and B is granted, but A's new read
   of X exclusive reaches the bank before C's resend, so C gets RETRY again.
   Repeat with A and B swapped. This is allowed, so the bench reports the
   number of RETRYs and checks nothing.

Lost update (pipeline, ``FIX_INTERLOCK``)
   Two operations on one set in consecutive read slots (two completions, or
   two lookups). Expect the second to read only after the first's write-back,
   four cycles later.

Input queue overrun (R7, pipeline, ``FIX_CREDIT``)
   A completion on set S takes the read slot. The hub sends lookups on S in
   every cycle while it has credits. Expect the hub to stall with B0 full and
   no write to a full B0.

Sweep rotation (R14, pipeline, ``FIX_ROTATION`` and ``FIX_HELD_FIRST``)
   Start a fence while a completion on the set under the sweep pointer is in
   flight, and send another completion on the next set just before each turn.
   Expect each held step within two slot pairs and every later turn on the
   original six-cycle grid. Report ``sweep_cycles_per_set`` (6.03 at full load).

Poisoned pending way (R11, pipeline, ``FIX_POISON``)
   A reads X shared. B reads X exclusive and gets DEFER. A lookup on X's set
   meets a double-bit error in X's way. Expect POISON, ERROR for that lookup,
   no grant of X to anyone, and ERROR in place of B's COMPLETE.

Change order
------------

In the second revision the bank ANDs the hit entry's sharer vector with the
live hosts before it decides, so a fenced host neither blocks a grant nor is
snooped. Both models take the change (``ECO``) as the bank decodes it:

* The pending mark is decoded first. A pending hit gets RETRY, whatever its
  vector.
* A hit whose live sharers are within {h} is granted in the hit way, with the
  requested state and sharers {h}. This covers the empty masked vector, which
  is the miss allocation without a second way for the line.
* A READ S on an S line with other live sharers adds h. Otherwise the request
  is deferred, and only the other live sharers are snooped.
* The stored vector is not masked. A DEFER and a shared grant leave fenced
  hosts in it for the sweep.
* EVICT and WRITEBACK take h out of the vector as in the base design, but the
  line becomes invalid once no live sharer is left, as the next sweep would
  make it. The bank takes both decisions from one flag of each way, which
  leaves out the requester and every fenced host.

Two switches give the naive forms of the rule. With ``FIX_ECO_HIT_WAY`` off an
empty masked vector is taken as a miss and allocates a free way. With
``FIX_ECO_PENDING`` off the pending mark is not decoded when the masked vector
is empty, so the line is granted in its way and the mark clears.
``cex_2_eco_pending`` and ``cex_pipe_eco_pending`` switch off both, which is
the rule of decision 6.

``make model-eco`` applies the change order's patches to a copy of the sources
and runs ``murphi/run.sh`` from it, every configuration and then every
counterexample. ``MURPHI_THREADS`` sets the verifier's threads (four by
default). The figures below were taken with two threads. Every run without the
change gave the same number of states as in the tables above, so the decode of
the base design is unchanged.

.. list-table:: Change order runs (two threads)
   :header-rows: 1

   * - run
     - states
     - seconds
   * - ``msg_race_eco``
     - 433,058
     - 29
   * - ``msg_victim_eco``
     - 372,678
     - 17
   * - ``pipe_directory_eco``
     - 1,462,124
     - 77

.. list-table:: Change order counterexamples
   :header-rows: 1

   * - run
     - switched off
     - property that fails
   * - ``cex_eco_free_way``
     - ``FIX_ECO_HIT_WAY``
     - no line in two ways
   * - ``cex_pipe_eco_free_way``
     - ``FIX_ECO_HIT_WAY``
     - no line in two ways
   * - ``cex_eco_pending_hit_way``
     - ``FIX_ECO_PENDING``
     - a completion on a way that is not pending
   * - ``cex_pipe_eco_pending_hit_way``
     - ``FIX_ECO_PENDING``
     - every open tracker entry's way is pending or poisoned (R11)
   * - ``cex_2_eco_pending``, ``cex_pipe_eco_pending``
     - both
     - no line in two ways

Each of these is found within a second. All the runs took 1,030 s, and all
the counterexamples 307 to 506 s with the machine under other load.

The shortest traces give two bench cases for the changed netlist, written as
above.

Fenced owner, line in the hit way (``FIX_ECO_HIT_WAY``)
   A reads X exclusive and gets GRANT. A is fenced before the sweep reaches
   X's set. C reads X shared. Expect GRANT S with no DEFER and no tracker
   allocation, X in the way that it held, and the lowest free way still free.
   With the naive rule X is also allocated into the free way, and the bank's
   one-hit assertion fails at the next lookup of X. The pipeline trace needs
   no second host: a second read of X by A, still in the bank when A is
   fenced, finds its own bit masked.

Empty vector on a pending line (``FIX_ECO_PENDING``)
   A reads X shared and gets GRANT. B reads X exclusive and gets DEFER, with
   BISnpInv to A. A evicts X and gets ACK, which empties the vector of the
   pending way without any fence. C reads X shared. Expect RETRY until B's
   completion has been written back, and then DEFER with BISnpData to B. With
   the naive rule C gets GRANT S and the pending mark clears, so when A
   answers, B's completion lands on a way that is not pending and would make
   B the owner in E while C holds X in S. In the pipeline trace the second
   read comes from B itself, and its grant clears the mark while B's tracker
   entry is still open.
