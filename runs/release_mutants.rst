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
