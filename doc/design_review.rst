Ailanthus-DIR design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it (area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans and the protocol's own hazards) and
reported only faults they could show. R1 to R14 come from that review. S1 to
S6 come from a second review of the same kind, of the revised plan and the
change order. R15 to R18 come from a review of the same kind of the macro
clock gating in the bank, which read the requirements, the plan with that
change, and the bank's RTL, specification, change-order patch, constraints and
macro Liberty. The plan was fixed as stated for every finding, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Host A holds X modified. B asks for X exclusive, X goes pending and A
       is snooped. A writes X back before it answers, and either gets RETRY
       for ever or its late write-back lands over data that B now owns.
     - critical
     - Evicts and write-backs are carried out on a pending line (host
       removed, mark kept, ACK).
     - the message model with a host that writes back before answering, and
       its counterexample in ``test=protocol``
   * - R2
     - A full set and two hosts missing on Y. Each picks a different victim
       whose record carries tag Y, both completions install Y, and both
       hosts get E.
     - critical
     - A victim's completion only invalidates its way and clears the mark.
       The retried request allocates through the normal miss path, and the
       record holds no tag.
     - the pipeline model with one set of two ways, and the sequence in
       ``test=protocol``
   * - R3
     - A DEFER waits in the reorder buffer behind a slow bank while its
       snoops are answered, and the merge sends COMPLETE first.
     - major
     - The hub reports each DEFER as it leaves its link, and the tracker
       completes an entry only when its mask is empty and that report has
       come.
     - ``test=protocol`` with a slow bank ahead and a host answering at once,
       and a result-link monitor that every COMPLETE follows its DEFER
   * - R4
     - Four banks at one operation per two cycles give exactly 2.0, the rate
       that the links offer, so there is no headroom. Random addresses sustain
       only about 1.85, and every DEFER costs a slot pair.
     - major
     - The sustained workload is defined as the bank-balanced, conflict-free
       peak case (limit 1.95). A random-address run reports its rate without
       a limit.
     - ``test=workload`` and ``test=random,seed=1``, both reporting slot use
       per bank
   * - R5
     - The kit's SRAM models OR each write into the old word, so evicts,
       completions and the reset initialization never clear a bit in
       simulation.
     - major
     - Each SRAM wrapper comes with its own model with a plain write and the
       kit's read timing.
     - ``test=reset_core`` (initialization over random contents) and
       ``test=protocol`` (a set evicted and read again)
   * - R6
     - After power-up or ``rst_n`` the macros hold random words or stale
       pending marks that never complete.
     - critical
     - After ``rst_n`` every bank writes all rows of its macros with invalid
       entries and correct check bits. Request links stay not ready and BIRsp
       and credits are ignored until all banks are done.
     - ``test=reset_core`` and ``test=reset_both`` (four-state from power-up,
       a request in the first ready cycle, and ``rst_n`` with a DEFER
       outstanding)
   * - R7
     - The ingress credit came back when a lookup entered B0, while B1 can
       hold it for a same-set wait or a sweep turn. A further lookup then
       overwrites B0 and the link deadlocks.
     - critical
     - The credit returns when the lookup leaves B1, and B0 has one entry per
       credit.
     - bank assertion that B0 is never written when full, in
       ``test=protocol`` (back-to-back same-set lookups) and ``test=fence``
       at full load
   * - R8
     - A DEFER for host 3 completes after host 3's fence is acknowledged and
       sends COMPLETE to host 3.
     - major
     - A completion for a requester that is not live sends nothing, and the
       output stage drops and counts any result whose host is not live.
     - ``test=fence`` with a BIRsp held back until after the acknowledgement,
       and a checker that no later result names the host
   * - R9
     - A fence near the end of a pass restarted the sweep, so the first fence
       took about 12 cycles per set and further fences could postpone it
       again.
     - critical
     - The sweep pointer never restarts. A new fence joins at the current set
       and is acknowledged after one full pass of its own.
     - ``test=fence`` with a second fence at set 250 and a third in the next
       pass, and the pipeline model's property that each fence ends within
       one pass
   * - R10
     - With register copies in both domains, a core reset alone loses the
       link map that APB still reads back, and an APB reset alone lets a
       read-modify-write drop live bits without a fence.
     - major
     - One copy of every core-control register, in the core domain, reached
       through the handshake. PSLVERR during a core reset and a sticky status
       bit.
     - ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both`` in
       mid-traffic with read-back and a snoop to a remapped host, and
       ``test=apb``
   * - R11
     - A double-bit error turns a pending way invalid, a second host is
       granted the line, and the late completion installs an E owner over it.
     - major
     - An uncorrectable way becomes POISON, which never hits and is never
       free or a victim. A completion on it frees it and returns ERROR, and
       the error is reported as fatal.
     - ``test=ecc`` with a double-bit error injected on a pending way, and
       the pipeline model's invariant that every open entry's way is pending
       or poisoned
   * - R12
     - Two banks of 148 um and a 12 um channel exceed the die height, eight
       84 um macros do not fit the bank's edge, and the 412 west signals fill
       94% of M4 and M6 in the channel mouth.
     - major
     - Banks of about 200 x 145 um with the macro row west to east on the
       die-edge side and 15 um pair channels. West pins on M2, M4 and M6.
     - the placement check on the top and a bank, then global-route
       congestion of the west channel
   * - R13
     - All banks shared one slot phase, so four deferring lookups offered
       four allocations in one cycle to a queue built for two.
     - major
     - Banks 0 and 3 read in even cycles and banks 1 and 2 in odd ones. No
       allocation is ever dropped.
     - ``test=protocol`` with four defers at once, asserting that none is
       lost and all four COMPLETEs arrive
   * - R14
     - A sweep step held by the interlock waits four cycles, and on a fixed
       rotation it also misses its turn.
     - minor
     - A held step takes the first read slot after the write-back, ahead of
       lookups. The figure is a fence's sweep cycles over the sets.
     - ``test=fence`` with lookups aimed just ahead of the sweep pointer,
       reporting the worst set and the average
   * - S1
     - A DEFER dropped by the output stage because its host was fenced never
       sets the tracker's DEFER-left flag. The line stays pending and the
       BI-ID is lost.
     - critical
     - The hub reports a dropped DEFER as it reports a sent one.
     - ``test=fence``
   * - S2
     - The change order's empty-vector rule treats a hit on a pending line as
       a miss and grants it to a second owner before the completion lands.
     - critical
     - The rule applies only while the pending mark is clear and allocates
       into the hit way. A pending hit still gets RETRY. The base design has
       no such rule.
     - the pipeline model with the change order
   * - S3
     - A BISnp can overtake the GRANT that it must follow, and the plan had
       no BIConflict handshake, so the host cannot tell which copy the snoop
       is for.
     - critical
     - BICONFLICT is a request through the line's bank, answered by
       CONFLICT_ACK in order on the result link behind any earlier GRANT.
       Completions leave ahead of in-order results, and the media controllers
       keep result order.
     - ``test=protocol``
   * - S4
     - A BI-ID is freed and reused while its old COMPLETE still waits in the
       hub, so the host can match that COMPLETE to the new request.
     - critical
     - A BI-ID is freed only when the hub reports its completion left or was
       dropped, silent ones included.
     - ``test=protocol``
   * - S5
     - A host is fenced and enabled again, and its late BIRsp to an old snoop
       clears its bit in a new snoop with the same BI-ID.
     - major
     - Queued snoops to a host that is not live are discarded and its
       unanswered ones counted. HOST_ENABLE is refused until the count is
       zero or cleared by SNOOP_FLUSH.
     - ``test=fence``
   * - S6
     - A completion that lands after the sweep has passed its set puts the
       fenced requester back into the sharer vector.
     - major
     - A completion ANDs the vector it installs with the live hosts.
     - ``test=fence``
   * - R15
     - The first power goals (60 mW a bank, 275 mW the die) took all 81.3 mW
       of a bank's macro power for clock energy. The power check adds the
       limits' macro figure for IR analysis to each instance (6 mW for each
       256x128 macro and 3 mW for the 256x32, 51 mW a bank whatever it does),
       and clock energy is 1.345 pJ an edge, about 3.2 mW a macro and 29 mW a
       bank. Gating saves 7/18 of the 29 mW on the sustained workload.
     - critical
     - Goals derived from that: 78 mW a bank and 345 mW the die (about 76
       and 336 mW expected).
     - the power check of the bank and the top, with the macro split into
       fixed, clock-pin and leakage parts before and after the change
   * - R16
     - A lookup that finds a double-bit error writes the way back as POISON,
       and armed error injection writes its flipped bit in a pass that may
       change no way (a BICONFLICT). A write mask of updated, filled, swept
       and corrected ways clocks neither macro, so the raw double error stays
       and every later lookup of that set logs a new fatal error, and the
       injected single error never reaches the macro.
     - critical
     - The write mask covers every way whose written word can differ from
       the word read in the pass, POISON write-backs and the injection's way
       included.
     - the bank bench's ``test=ecc`` in both phases and the top bench's
       ``test=ecc``, and an assertion that every way whose write word differs
       from its read word lies in a macro clocked in that write slot
   * - R17
     - The plan said that where the change order turns a hit into a miss,
       the filled victim is written. The change order allocates into the hit
       way, so a mask built on the victim clocks the wrong macro, the hit way
       keeps the fenced host, and a later sweep and a read by a third host
       give two exclusive owners.
     - major
     - The mask follows the registered target way in both revisions, so the
       ECO leaves the gate enables alone.
     - the second revision's ``test=fence_window`` with the hit way and the
       first free way in different macros, then a sweep and a read by a third
       host, and the frozen check's count of ECO cells
   * - R18
     - With deeper sets a read gate that follows the first waiting
       candidate's depth row leaves the row of a lookup that B1 picks instead
       (behind a completion held by the interlock) unclocked. B2 then takes
       the previous read word, a valid codeword with no ECC flag, and the
       write-back copies another set's entries.
     - minor
     - In a read slot every row that any waiting operation could read is
       clocked.
     - the top bench at 8 and 4 ways, with an assertion that no macro sees
       its chip enable high in a slot in which its clock is stopped

One more case was checked and found without fault. The east outputs leave
about 390 ps for clock to output and about 250 um of wire, which the clock
plan must respect. It is derived in "Ailanthus-DIR specification", section
Stage timing at the slow corner.
