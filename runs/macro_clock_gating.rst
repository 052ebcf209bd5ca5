Macro clock gating in the bank
==============================

Release 1.1 drew 87.20 mW in a bank and 382.32 mW in the die on the
sustained workload, against the specification's goals of at most 78 mW and
345 mW. Of a bank's power, 81.33 mW was in its nine SRAM macros. The power
check gives every macro instance the same draw whatever it does, as its
``power/instances.tsv`` (bank run on ``bd431db``, TT, ``test=workload``) shows,
in mW::

    instance                  cell              internal  switching  leakage  total
    g_data[1].u_sram.u_macro  fakeram_256x128   3.2405    0.0000     0.1289   3.3694
    u_repl.u_macro            fakeram7_256x32   3.2405    0.0000     0.1289   3.3694

The internal part is the 1.345 pJ that the macro Liberty charges on each
edge of ``clk``, whatever ``ce_in`` and ``we_in`` say, and every macro's
``clk`` was the bank's free-running clock. The check adds the limits'
macro figure for IR analysis (6 mW for each 256x128 macro and 3 mW for the
256x32) on top. We gave each macro a clock gate of its own (``190b19b``),
so that a macro is clocked only in a slot that reads or writes it
("Ailanthus-DIR specification", section "Clock gating").

Change
------

Read slot
   The gates of every depth row that a waiting lookup, completion or sweep
   step could read open, with the replacement macro's. The enable comes from
   flops (the read-slot flag, the candidates' valid bits and sets), not from
   the B1 choice, since a gate's enable is due ahead of the macro's pins.

Write slot
   Each way registers a write cause in B4 from the pass's flags: the target
   way, a swept host lost, a corrected error, an uncorrectable way written
   as POISON, and in B5 the way that armed injection flips. A data macro is
   clocked where one of its two ways in the written row has a cause; every
   macro is written at initialization. The replacement macro is written on a
   grant and at initialization. The change order allocates into the hit
   way, which is the target, so the second revision needs no change to the
   gates.

Shift
   The gates' test enables are tied low and their enables forced low by
   ``scan_en``, so no macro is clocked in shift.

Two assertions in ``dir_bank`` state the rules: no macro sees its chip
enable in a slot in which its clock is stopped, and every way whose write
word differs from its read word (four cycles earlier) lies in a macro that
is clocked in that write slot, and likewise for the replacement word.

Tests
-----

The top bench gave the same result lines as before the change at 16, 8 and
4 ways, every run (``tb/ailanthus_dir_tb.sv`` unchanged). Each new check was
seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Bad input
     - Failure
   * - write assertion (R16), bank bench ``ecc`` in both phases
     - write cause without the POISON case
     - ``rtl/dir_bank.sv:452: [ProcAssertFail]`` and ``BENCH FAIL result
       {ERROR ...}, expected {RETRY ...} (test ecc, cycle 728)``; also in
       ``plru``, ``sweep``, ``random`` and ``reset``
   * - read assertion (R18), top bench at 8 and 4 ways (``make
       bench-narrow``, in CI)
     - read gate that follows only the first waiting candidate's row
     - 2,560 assertion failures in ``slots`` at 4 ways, and ``fence``,
       ``reset_apb`` and ``slots`` failing at 8 and 4 ways
   * - second revision's ``fence_window`` (R17): hit way and first free way
       (or victim) in different macros, a sweep pass, then a read by a
       third host (sets 0x91 to 0x95, ``eco/bench.patch``)
     - write cause following the way's free flag instead of the target
     - ``BENCH FAIL result {GRANT state 1 ...}, expected {DEFER state 1
       bi_id bf ...} (test fence_window, cycle 2882)``

The bank bench's ``ecc`` now runs in both phases at sign-off. The bank
bench is written for 16 ways only, so the 8- and 4-way cover is the top
bench's runs that pass at those widths; ``test=ways`` exists only in the
bank bench, and its phase-0 run fails as it did before the change
(``victims never reached way 1``), which no sign-off list includes.

Layout
------

The gated netlist has 841 more cells (18,893 against 18,052), so the
outline from 62% utilization grew by a row and the pin placer moved 398 of
the 403 pins. The bank floorplan now holds the core at 116.64 um and places
every pin from ``flow/floorplan/dir_bank.pins.tcl``, written by
``scripts/freeze_pins.py`` from the release 1.1 floorplan (``1bb7527``). A
diff of the abstract LEF's pins, of the macros' DEF places and of the grid's
special nets against release 1.1's build is empty, so the top was assembled
again with the new views and the same floorplan script.

.. list-table:: Bank layout, release 1.1 (``cd9d237`` build) and 1.2
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Source
   * - Setup at SS, sign-off
     - +49.6 ps
     - +50.5 ps
     - bank run
   * - Hold at FF, sign-off
     - +10.0 ps
     - +8.7 ps
     - bank run
   * - Worst setup at the macro gates' enables, SS
     - (no gates)
     - +182.9 ps
     - ``make macro-timing``
   * - Worst hold at the macro pins, FF
     - +18.8 ps
     - +21.8 ps (``g_data[6]``, ``addr_in[7]``)
     - ``make macro-timing``
   * - SRAM clock pins against the registers' mean, SS
     - +8.4 ps (257.9 against 249.5)
     - +5.0 ps (279.8 against 274.9)
     - ``scripts/checks/clocks.tcl``
   * - SRAM clock pins against the registers' mean, FF
     - +6.9 ps (159.3 against 152.5)
     - +6.2 ps (176.8 against 170.6)
     - ``scripts/checks/clocks.tcl``
   * - Static drop
     - 0.45%
     - 0.365%
     - bank run

The macro report stops with an error on a layout that has no macro clock
gates, as on release 1.1's bank; its 1.1 hold figure is from the same
script with the gate line left out.

.. image:: img/dir_bank_routed.png
   :width: 60%

Second revision
---------------

The change-order stage on the gated bank first read -14.0 ps at SS after
routing: the patch's AND gate on ``final_snoop[13]`` sat behind a slow
inverter chain from ``hit_flag``. The stage now gives the logic cells of
every path short of the ECO setup margin (12 ps) the fastest threshold
voltage of their footprint, which moves no cell, pin or wire (``fa17ea8``).
On the final base bank (outline held) the patch left every path above the
margin, so no cell was swapped: +17.4 ps of setup and +11.4 ps of hold
after the stage. The sign-off run of ``dir_bank_eco`` reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Limit
   * - ``cells_added``
     - 147
     - 143
     - 200 added or moved
   * - ``cells_moved``
     - 0
     - 0
     - (with added)
   * - ``cells_resized``
     - 36
     - 55
     - not limited
   * - ``cells_removed``
     - 126
     - 127
     - not limited
   * - ``nets_rerouted``
     - 818
     - 826
     - not limited

The gate enables needed no ECO. The frozen check reads 0 changes in ports,
pins, pin order, outline, clock tree and placement.

Top
---

The top was assembled again with the new bank views and its own scripts.
Its first sign-off run (on ``dd6e79e``'s layout) failed only the electrical
check, on three pins at SS::

    load_slew9128/A                  0.320000    0.404255   -0.084255 (VIOLATED)
    u_hub.bank_res_data_stage[282]$_DFF_P_/D    0.320000    0.349886   -0.029886 (VIOLATED)
    rebuffer1336/A                   0.320000    0.326486   -0.006486 (VIOLATED)

The first two sit at the far end of long wires whose drivers were already
strong (a BUFx12f read 33 ps at its output); the third is 47 um down the
wire from bank 1's ``alloc_data[6]``, which a small inverter inside the bank
drives. The flow read these pins 6 to 7% above sign-off. Three fixes were
judged at the ECO stage in scratch copies: ``repair_design`` at the ECO
stage inserted 2,679 buffers and left -154 ps; repeaters halfway along
each wire over 280 ps left their own inputs at up to 381 ps, where the
legalizer had moved them; the kept fix (``0f3ef47``) repairs the top's slew
with 20% of each limit in hand at placement and, in the ECO stage, puts a
BUFx6f at each partition output pin whose load reads over 270 ps (24
pins). The worst pin then read 299 ps in the flow, and sign-off's
electrical check passed on all 13 items in an ``--only electrical`` run.
The partitions' layouts did not change. The top's global route before
repair read 3,154 tracks over capacity (11 before the margin), and the
detailed router closed it with no violation.

Flat timing across the hierarchy (``make check-flat-timing``) fails on
port paths only: -36.0 ps of setup at SS on ``res1_data[12]`` (its output
register is followed by three hold buffers) and -26.2 ps of hold on
``birsp0_data[14]``. In the flat run the port budgets refer to the mean
clock arrival over every register of the die, which now lies 56 ps ahead
of the hub's registers (43 ps in release 1.1); the tracker's registers
arrive 56 ps ahead of the hub's (6.6 ps in release 1.1), and the own clock
check reads the tracker's port registers 27.1 ps from the hub's (16.2 ps
before). Register-to-register paths across the hierarchy meet timing in
the same flat sessions: +13.8 ps of setup at SS, +16.7 ps of hold at SS
and +9.1 ps at FF. The top's own sign-off, whose budgets refer to its own
registers, passes. The top's partition clock balance closed the miss
(``top_clock_balance.rst``).

Power
-----

Power at TT on ``test=workload``, in mW, from each level's power check
(release 1.1: the runs of ``bd431db`` and ``cd9d237``; release 1.2: the
present runs):

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw``
     - ``macro_power_mw``
     - ``clock_power_mw``
     - internal
     - switching
     - leakage
   * - bank, 1.1
     - 87.20
     - 81.33
     - 2.40
     - 33.22
     - 1.79
     - 1.19
   * - bank, 1.2
     - 74.63
     - 68.55
     - 2.58
     - 20.61
     - 1.84
     - 1.19
   * - changed bank, 1.1
     - 87.21
     - 81.33
     - 2.40
     - 33.22
     - 1.80
     - 1.19
   * - changed bank, 1.2
     - 74.65
     - 68.55
     - 2.58
     - 20.61
     - 1.85
     - 1.19
   * - tracker, both
     - 22.48
     - 7.35
     - 4.72
     - 13.26
     - 4.92
     - 0.30
   * - top, 1.1
     - 382.32
     - 371.29
     - 2.80
     - 6.05
     - 4.83
     - 0.15
   * - top, 1.2
     - 332.34
     - 321.02
     - 2.89
     - 6.18
     - 4.97
     - 0.17
   * - second revision's top, 1.1
     - 382.36
     - 371.33
     - 2.80
     - 6.05
     - 4.83
     - 0.15
   * - second revision's top, 1.2
     - 332.40
     - 321.08
     - 2.89
     - 6.18
     - 4.97
     - 0.17

A top's ``macro_power_mw`` holds its partitions, each counted with its own
run's power. The bank's macros split so (sums over its nine macros from
``power/instances.tsv``, in mW):

.. list-table::
   :header-rows: 1

   * - Part
     - 1.1
     - 1.2
   * - fixed, the limits' figure for IR analysis (8 x 6 + 3)
     - 51.00
     - 51.00
   * - clock pin (internal)
     - 29.16
     - 16.38
   * - leakage
     - 1.16
     - 1.16
   * - switching
     - 0.01
     - 0.01

Each macro's internal power is its clocked cycles times 2.69 pJ (1.345 pJ
an edge), so a macro clocked every cycle draws 3.23 mW. In 1.2 the data
macros 1 to 7 draw 1.573 mW each (48.5% of cycles: the read slots),
macro 0 2.824 mW (87.1%: the read slots and most write slots, since the
workload fills ways 0 and 1 first) and the replacement macro 2.546 mW
(78.6%). Per read slot with a lookup, that is 10.4 macro clock edges (nine
to read, 0.80 data and 0.62 replacement writes) against 18 in release 1.1.
The saving, 12.8 mW a bank, is above the plan's 11 mW because not every
lookup writes its data or replacement word.

The tracker's record macro is clocked every cycle (3.24 mW of clock energy
of its 7.35 mW); it is unchanged in this release, a saving left open.

Mutants
-------

The bank's mutants are drawn from its RTL, so the gated bank has a new
draw. Its run reads 93.3% of all (28 of 30) and 85.0% in control (17 of
20) with every bench, and 86.7% and 85.0% by the top bench alone, which is
what a release run counts (bars 85% and 70%). The survivors of every bench:

============  =============================================================
Mutant        Change, and why no bench can see it
============  =============================================================
22, 29        ECC column compares that match only syndromes the
              specification's injection cannot make (as in release 1.1,
              ``release_mutants.rst``)
92            bit 1 of the sweep rotation's increment inverted: the
              counter runs 0, 3, 2 instead of 0, 1, 2, so the sweep still
              takes every third slot pair, in the same slots
96            the replacement macro's gate also opens in write slots while
              an operation waits; its chip enable stays low there, so the
              extra edge changes neither its contents nor its output
97            the replacement macro written in every write slot: with no
              operation in B5, or none that changes the word, the write
              holds the words that the row already has (the last
              write-back's word and set, or the word just read)
============  =============================================================

The top's draw changed with the bank's RTL too. Its run reads 93.3% of all
(28 of 30) and 100% in control; its two survivors lie in the tracker's
logic: mutant 0, one host's bit of ``unanswered_next`` stuck at 0 in
``snoop_idle`` (``rtl/txn_snoop_count.sv``), and mutant 25, bit 0 of
``second_bank`` inverted where the token pool gives a second token
(``rtl/txn_token_pool.sv``). They were not analysed in this release.

Release 1.1's survivors 4 and 9 (a macro's write enable stuck at 1) were
argued from whole-set write-backs, which the gates end. They are not in the
new draw. Run by hand (``write_data_enable[1]`` held at 1, top bench at 16
ways and the bank bench), the stuck data enable still survives every run:
a macro clocked with its chip enable high in a write slot writes its two
ways' write words, which equal the words read wherever no way has a write
cause, and with no operation in B5 the last write-back's words and set.

Sign-off
--------

Whole runs of ``signoff run CONFIG --record`` on the build of ``0f3ef47``,
each in its own folder, with ``signoff/pending`` empty:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - Drop
     - Wall time
   * - ``dir_bank``
     - SIGNOFF PASS, 28 checks
     - +50.5 ps
     - +8.7 ps
     - 74.63 mW
     - 0.365%
     - 1,331 s
   * - ``dir_bank_eco``
     - SIGNOFF PASS, 29 checks
     - +38.1 ps
     - +8.5 ps
     - 74.65 mW
     - 0.365%
     - 1,570 s
   * - ``txn_tracker`` (build of ``8531664``, same layout)
     - SIGNOFF PASS, 27 checks
     - +31.4 ps
     - +8.5 ps
     - 22.48 mW
     - 0.71%
     - 2,688 s
   * - ``ailanthus_dir``
     - SIGNOFF PASS, 29 checks
     - +26.5 ps
     - +9.4 ps
     - 332.34 mW
     - 0.72% (VSS), 0.63% (VDD)
     - 3,276 s
   * - ``ailanthus_dir_eco``
     - SIGNOFF PASS, 30 checks
     - +26.5 ps
     - +9.4 ps
     - 332.40 mW
     - 0.72% (VSS)
     - 3,331 s

The bank and its second revision ran first with the power goals still in
``signoff/pending``; each then failed only its goals check, which asks for
a pending row to go once its item passes. The rows were removed
(``dd6e79e``) and the banks ran again. The runs overlapped with each other
and with a CI run, so their wall times are not those of a machine alone.

Own checks on the same build (``make own-checks`` less its IR split, then
``make check-ir`` after the tops' runs): scan shift passes (16 chains,
43,920 flops, longest 3,468), the four-state run passes (0 unknown values
over 847 cycles), the SLVT share is 8.0%, starting utilization 62.6% and
64.5% with the widest plain channel 11.98 um, skew across partition ports
28.2 ps (limit 41.7), and the IR split 1.436% (top 0.724%, worst partition
0.712%). Flat timing fails on port paths, as the section Top gives.

Runs with the release bars (``signoff run CONFIG --release``, each in its
own folder) followed on the same build: ``dir_bank`` SIGNOFF PASS (29
checks, its record check within 2% of ``runs/signoff.csv``),
``dir_bank_eco`` SIGNOFF PASS (30 checks), ``ailanthus_dir`` had passed 25
checks with no failure when this record was written, its mutants and DRC
checks still running, so it has no verdict, and ``ailanthus_dir_eco`` had
passed 26 checks with no failure, its mutants and DRC checks still running,
with no verdict. Five ran at once at first, and the machine's memory ran
out: the top's first release run was killed after 220 s and started again,
and the tracker's was stopped. The tracker's RTL and layout are release
1.1's, which passed at the release bars.

What was open on this build: flat timing on port paths (section Top; since
closed, ``top_clock_balance.rst``), no ``make release``
from a clean checkout, the top's two unanalysed mutant survivors (section Mutants)
and the tracker's record macro clock (section Power).
