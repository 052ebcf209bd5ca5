Mutants at the release bars
===========================

A release run counts mutants by the top-level testbench alone, so the bank's
own bench, which catches the bank's phase inverted, no longer counts there.
The bars are 85% of the 30 mutants drawn over all modules (26 caught) and
70% of the 20 or more drawn in control logic. In the release run of
``8547397`` the bank reached 25 of 30 and 18 of 22 by the top bench, the
tracker 27 of 31 and 20 of 22, the top 27 of 31 and 19 of 20. The draw is
fixed by the RTL, so a new test changes the verdicts, never the mutants.

============  =============================================================
Mutant        Change
============  =============================================================
4             write enable of data macro 1 (ways 2 and 3) stuck at 1
9             write enable of the replacement macro stuck at 1
17            the bank's phase inverted, in all four banks at once
22            way 6, the correction of one data bit compares the syndrome
              with bit 1 inverted (``0x4c`` read as ``0x4e``)
29            way 7, the correction of one data bit compares with constant
              bit 3 inverted (``0x45`` read as ``0x4d``)
============  =============================================================

The bank's phase
----------------

The top bench's ``idle`` run compared the latencies of two banks with each
other, which an inversion of every bank keeps. The specification now counts
the phases from the first clock edge at which ``rst_n`` is high ("Ailanthus-DIR
specification", section Latency), and a new run ``test=phases``, written from
the specification by an author who had read neither the RTL nor the mutants,
pins them. It times 80 lookups: a READ miss and a READ hit in every bank on
both links at both parities of the accepting edge (exactly 10 or 11 cycles),
pairs accepted at one edge on both links from banks of the same phase and of
different phases (exact order and distance of the results), and 16 lookups
and four pairs again after a second reset that moves edge 0 by an odd number
of cycles. Each miss prints the edge, bank, link, expected and got. The check
was seen to fail with bank 1's 10 and 11 swapped (28 misses) and with edge 0
left where it was before the second reset (26 misses, all after it).

The write enables stuck at 1
----------------------------

A macro is enabled in a read slot only when an operation reads there, and
then it reads the set that the operation chose. With its write enable stuck,
the macro also writes that row with its write data, which holds the next
write-back of another set (the interlock keeps the same set out of the two
read slots before), so the row of the set being read takes a stray copy of
another set's ways 2 and 3, or of its replacement tree. The read itself still
returns the old row, since the macro reads before it writes. Every operation
writes its whole set back, all eight data macros and the replacement macro,
five edges after its read, and the interlock keeps that set from being read
again before then. The stray row is therefore overwritten with the right
data before anything can read it. A core reset in between stops that
write-back, but the initialization that follows it writes every row again.
No input can bring the stray data to an output, so both mutants stay as
survivors that the bars allow for. The new run ``test=slots`` drives the
case anyway: sets ``0x5A`` and ``0xA5`` of bank 2 hold different lines in all
16 ways (complementary tags, S against E in every way), link 0 reads one and
link 1 the other at every cycle, so the bank reads them in alternate slot
pairs, 256 times alone and 588 times beside a fence sweep that takes the free
slot pair, and then every line is read back with the DEFER snoop vectors and
GRANTs checked. The interlock leaves every third slot pair free without the
sweep, so the reads run at one in three cycles rather than one in two. With a
wrong sharer expected for one way the run fails.

The ECC column compares
-----------------------

``ERR_INJECT`` flips data bit 0 of one way's stored word, and bit 1 as well
for a double ("Ailanthus-DIR interface", section "APB register block"). The stored word
can therefore carry only the syndromes ``0x07`` (bit 0) and ``0x0c`` (bits 0
and 1), since each operation corrects a single error before it writes back,
and an injection acts on the write-back. Both mutated compares match only an
even syndrome (``0x4e`` and ``0x4d``), which no single error gives, and
neither is ``0x0c``, so no injection that the interface offers reaches them.
They stay as survivors; the injection is not widened for them.

The token-pool case
-------------------

The APB run's case that opens every BI-ID from one bank at a time had its
requesters and links chosen after a mutant's netlist had been read. It was
written again from the specification by an author who had read neither the
RTL nor the mutants. A bank can hold 253 entries open while the other three
keep their tokens, so each pass opens exactly 253 and the three spare lines
must be refused. Line ``j`` is owned in E by host ``j % 16`` and asked by host
``(j + 4 * bank + 1) % 16``, so every host owns and asks in every pass and
never asks for its own line, each on its own link, and the passes of banks 2
and 3 move half the hosts to the other snoop link. The answers come one at a
time (bank 0), in one burst with both result links held (bank 1), and with
one result link held (banks 2 and 3). Every DEFER gets exactly one BISnp to
its owner and one COMPLETE to its requester on its link, no BI-ID is given
twice while open, and the stray-response count stays unchanged. The checks
were seen to fail with the count of open entries off by one either way, the
snoop owner flipped, the GRANT count wrong and an owner's answer moved. With
one result link held, only 29 and 38 COMPLETEs left on the free link before
the release; the specification does not say whether the tracker must keep
serving the free link, so the count is printed and not checked.

Result
------

CI's function checks of ``adc7f60`` (``signoff run signoff/dir_bank.toml
--only lock,design,bench,coverage,mutants``, a fresh clone, in ``.ci/run``)
count the bank's mutants by the top bench alone, as a release does::

    PASS  mutants      2 of 2 items passed, 2647 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 4 (all): rtl/dir_sram_256x128.sv:12: u_issue.write_slot_enable stuck at 1 at pin we_in of g_data[1].u_sram.u_macro
            note: survivor 9 (all): rtl/dir_sram_256x32.sv:12: u_issue.write_slot_enable stuck at 1 at pin we_in of u_repl.u_macro
            note: survivor 22 (all): rtl/dir_ecc_decode.sv:37: g_way[6].u_way.u_decode.syndrome[1] inverted in 'syndrome == COLUMN', ...
            note: survivor 29 (all): rtl/dir_ecc_decode.sv:37: bit 3 of a constant inverted in 'syndrome == COLUMN', ...
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The bank's phase (mutant 17) is now caught by the top bench, which takes the
bank to 26 of 30 (bar 26) and 18 of 20 in control logic. The four survivors
are the two write enables and the two ECC compares above. In the same run
coverage reads 100.0% of lines and 98.6% of branches by the top bench alone.

The same checks of ``e428ce8`` (CI's function checks, beside the release run),
where the bench builds in minutes again, read the same for the bank (bench 15
of 15 runs, mutants 86.7% of all and 90.0% in control, lines 100.0%, branches
98.6%, the same four survivors) and, for the tracker, 86.7% of all and 100.0%
in control by the top bench alone, lines 99.0% and branches 98.4%.

The tracker's survivors after release 1.1
-----------------------------------------

Release 1.1's run of the tracker (``runs/signoff_release_1_1.rst``) met the
bar at 26 of 30 by the top bench alone, with four survivors:

============  =============================================================
Mutant        Change
============  =============================================================
10            the requester of BI-ID 130 read with bit 2 inverted in one
              host's compare of one link, when the per-host count of open
              deferred requests is decremented
11            host 0's allocation queue count not reset
14            the turn-taking between allocations and completions on the
              record macro port
17            the recorded result link of BI-ID 31 inverted every cycle
              while the entry is open, so the completion-queue credit is
              taken from the wrong link when the entry has been open an
              odd number of cycles
============  =============================================================

The tracker's own bench catches 10, 14 and 17 (its ``tokens``, ``random``
and ``stray`` runs), which a release does not count. The APB run of the top
bench has a new case, written from the specification by an author who had
read neither the RTL nor the mutants and was given only each fault's effect
at the pins, in four rounds as the runs below showed what it missed. It
allocates all 256 BI-IDs in rounds, with every requester taken from hosts
0, 3, 5, 6, 9, 10, 12 and 15 (no two of them one bit apart, so a count
decremented for a neighbour cannot be cancelled later). It goes on until
every BI-ID has been freed on both links for each of the eight requesters
(4,096 triples, bounded at 38 rounds; 17 sufficed), and then fences every
host, each of which must be acknowledged within 8 x 256 cycles
("Ailanthus-DIR interface", section Fences). In each round the last
allocation goes to the other link, the round's own result link is held
before the answers are released, so that all of its completions wait
behind a full completion queue while the other link is free, and the
delay before the release varies. After the release every DEFER of the
round must get exactly one COMPLETE, to its requester, on its link. The
rounds run three at a time on each link. The APB run grew from 55,878 to
90,627 cycles (4.7 s in the second simulator). Each check was seen to fail
on a wrong expectation: round bound 8, fence bound 8 cycles, the held check
reversed, one DEFER too many, host 9 left out of the set, and a COMPLETE
dropped and another duplicated in the monitor.

``signoff run signoff/txn_tracker.toml --only
lock,design,bench,coverage,mutants``, mutants by the top bench alone:

==========  ========================================================  ========  ===========
Bench       APB run                                                   All       Survivors
==========  ========================================================  ========  ===========
269245e     as released                                               86.7%     10 11 14 17
f0a67dd     first rounds, fences after the pool case and the rounds   86.7%     10 11 14 17
bbd24f7     rounds on alternate links, 12 completions held            90.0%     11 14 17
9e7932c     each round's link held while all its answers come in      90.0%     11 14 17
c7e9c20     rounds three at a time on each link                       93.3%     11 14
==========  ========================================================  ========  ===========

The control draw stays at 100.0% throughout, and the tracker's lines and
branches at 99.0% and 98.4%. The last run::

    PASS  bench        15 of 15 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 551 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 11 (all): rtl/txn_alloc_queue.sv:80: g_host[0].u_queue.rst_n stuck at 1 ...
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

The APB run of each build with one mutant selected shows what the top bench
catches:

- 10 from ``bbd24f7`` on: ``BENCH FAIL after the credit rounds: fence of
  host 13 not acknowledged 2086 cycles after it was written (limit 2048)``.
- 17 from ``c7e9c20`` on. The mutant flips BI-ID 31's recorded link every
  cycle while the entry is open, so its completion is sent at odd ages
  while its own link is held and full. The link then gains a credit and the
  other link loses one. With the rounds on alternate links the next round
  took the credit back (one link's count went 8, 9, 8, 9), and one extra
  completion fits, because a held result link keeps one popped result in
  its output stage besides the queue's 8 entries. Three rounds on one link
  give a gain of two, and the APB run stops on the hub queue's overflow
  assertion (``u_hub.g_result[0].u_result_link.u_completion.no_overflow``,
  the hub being RTL in the tracker's runs). In an RTL copy with the fault
  written in by hand (not committed), the bench's own monitor fails it at
  cycle 56,910: ``COMPLETE of BI-ID 31 on link 0 (host 3 addr
  300000003dc7) follows no DEFER``. The counts of link credit above were
  read in that copy.
- 14 still passes (``BENCH PASS``, RETRY count 3,035).

Two stay:

- 11, as read before (``runs/top_result_port.rst``): the queue empties
  within five edges of reset, and reset lasts at least 48 cycles.
- 14 changes only which of an allocation and a completion takes the record
  port first when both wait. No document fixes that order or bounds the
  wait, so the top bench has no check for it. The tracker's own bench
  catches it by its order of BISnp messages within a host, checked against
  the cycle of each allocation at the tracker's pins. The top bench has no
  such order check, which is a listed weakness.

These runs are after release 1.1 and do not change its verdicts. The bank
and top configurations were not run again with the new bench outside CI.
