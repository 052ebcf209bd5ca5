Release runs of 1.1
===================

Release 1.1 is judged by ``make release``: every configuration with
``signoff run --release``, where nothing may stay open, mutants count by the
top-level testbench alone and the run's main figures must lie within 2% of
``runs/signoff.csv``. Each attempt below ran ``make -j2 release`` in a fresh
clone with an empty build folder and the locked limits beside it. The
partitions run three at a time (4, 6 and 4 cores), each top after the runs
that it reads (7 cores each).

Attempts
--------

=========  ===================================================================
Commit     Outcome
=========  ===================================================================
19fb456    Every layout built (16 minutes); each sign-off run then stopped at
           once: ``SIGNOFF ERROR: CI and releases compare figures with the
           record; write it in a run of your own``. The release target had
           passed ``--record --release``; it now passes ``--release`` alone
           (``e50d9d3``).
e50d9d3    Layouts again in 16 minutes. After 95 minutes no partition had
           finished a build of the top bench. The bench's largest generated
           C++ file had grown from 23.7 MB to 44.3 MB, one coroutine of about
           620,000 lines: the loops of the new ``phases`` and ``slots`` runs
           have constant bounds, so the simulator unrolled them with a copy
           of every inlined lookup in each pass. The run was stopped, and the
           loops now have variable bounds (``adc7f60``, 21.2 MB).
adc7f60    Layouts in 16 minutes, the change order's stage as in the working
           tree (``eco: base worst slack 48.0, 60 reused cells differ, 24 keep
           their base masters, worst slack 33.9``). Each build of the top bench
           still took 35 to 40 minutes where release 1.0's took 8: the
           token-pool case's answer thread was a fork that took the task's own
           variables, which kept the simulator from folding the bench into its
           root (shown by generating the bench without that fork). The
           partitions had not ended when the session closed, and the tops had
           not started; no verdict is taken from this run. The thread now
           reads module variables (``e428ce8``; largest generated file 25.1 MB
           in the root, 23.6 MB at release 1.0).
269245e    Every configuration SIGNOFF PASS with ``--release``, own checks 7
           passed, 0 failed, in 110 minutes (below). Release 1.1 is this
           commit.
=========  ===================================================================

The release run of 269245e
--------------------------

``make -j2 release`` ran once, in one go, in a fresh clone of ``269245e``
(the head after the bench's build-time fixes; the commits after
``e428ce8`` change records only) with an empty build folder and the locked
limits beside it, alone on the machine. The build of every level of both
revisions to GDS (synthesis, layout, the change order's patch and stage,
views, equivalence) took 9.5 minutes, from 14:53 to 15:03 UTC. The stage
figures were those of the working tree: ECO-stage WNS and hold
+48.0/+10.2 ps (bank), +29.9/+3.8 ps (top), and ``eco: base worst slack
48.0, 60 reused cells differ, 24 keep their base masters, worst slack
33.9`` for the changed bank.

=====================  ==========================================  ===========  =========
Configuration          Verdict (``--release``)                     Ran (UTC)    Time (s)
=====================  ==========================================  ===========  =========
``dir_bank``           SIGNOFF PASS, 28 passed                     15:03-15:28  1,507
``txn_tracker``        SIGNOFF PASS, 28 passed                     15:03-15:43  2,398
``dir_bank_eco``       SIGNOFF PASS, 30 passed                     15:03-15:31  1,663
``ailanthus_dir``      SIGNOFF PASS, 30 passed                     15:43-16:31  2,856
``ailanthus_dir_eco``  SIGNOFF PASS, 31 passed                     15:43-16:32  2,945
=====================  ==========================================  ===========  =========

The own checks followed from 16:32 to 16:54; the whole target took
110 minutes 23 s of wall time (``real 110m22.914s``). The verdict lines, as
printed by the run::

    dir_bank: SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, exit 0, 1507.10 s
    txn_tracker: SIGNOFF PASS txn_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, exit 0, 2397.83 s
    ailanthus_dir: SIGNOFF PASS ailanthus_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults, exit 0, 2855.84 s
    dir_bank_eco: SIGNOFF PASS dir_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults, exit 0, 1663.43 s
    ailanthus_dir_eco: SIGNOFF PASS ailanthus_dir_eco: 31 passed; not applicable: antenna, rebuilt, faults, exit 0, 2945.38 s
    own checks: 7 passed, 0 failed

Each ``report.json`` reads ``"release": true`` with an empty ``not_run``
list. ``record`` is now judged (it was not applicable in release 1.0's run,
which wrote the record): every figure lies within 2% of
``runs/signoff.csv``, and most are equal to it, for example::

    dir_bank record setup_slack_ns | 0.05643, recorded as 0.05643 (within 0.0167)
    txn_tracker record hold_slack_ns | 0.001041, recorded as 0.001041 (within 0.0167)
    dir_bank_eco record eco_cells | 147, recorded as 147 (within 2.94)
    ailanthus_dir record power_mw | 381.48, recorded as 381.48 (within 7.63)
    ailanthus_dir_eco record power_mw | 381.52, recorded as 381.52 (within 7.63)

``runs/signoff.csv`` is unchanged by the run (a release does not write it).

Mutants and coverage at the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted by the top bench alone, as a release counts them (report lines of
the run's ``mutants`` and ``coverage`` items):

=====================  ======================  =====================  ======  ========
Configuration          Mutants, all (bar 85%)  Control (bar 70%)      Lines   Branches
=====================  ======================  =====================  ======  ========
``dir_bank``           86.667%, 26 of 30       90%, 18 of 20          100%    98.611%
``txn_tracker``        86.667%, 26 of 30       100%, 20 of 20         99.038% 98.374%
``dir_bank_eco``       86.667%, 26 of 30       90%, 18 of 20          100%    98.611%
``ailanthus_dir``      90%, 27 of 30           95%, 19 of 20          99.411% 98.786%
``ailanthus_dir_eco``  90%, 27 of 30           95%, 19 of 20          99.411% 98.786%
=====================  ======================  =====================  ======  ========

Survivors named by the run:

- ``dir_bank`` and ``dir_bank_eco``: 4 and 9 (the two SRAM write enables
  stuck at 1), 22 and 29 (the two ECC column compares), as argued in
  ``runs/release_mutants.rst``; 92 and 96 in control.
- ``txn_tracker``: 10 (a requester bit in the count's decrement), 11 (a
  queue's reset stuck inactive), 14 (``alloc_go`` inverted in
  ``prefer_cpl``) and 17 (a completion entry's link bit); none in control.
  These were not read further in this release.
- ``ailanthus_dir`` and ``ailanthus_dir_eco``: 10, 14 and 25 of all; 97 in
  control.

The bank's phase mutant is caught (``test=phases``), so the bank meets the
bar with one catch to spare over release 1.0's count of 25.

Top and levels
~~~~~~~~~~~~~~

::

    PASS  drc          3 of 3 items passed, 2850 s
            note: the deck ran on 374 of the die's 1870 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    ailanthus_dir levels dir_bank | build/signoff/dir_bank/report.json says PASS
    ailanthus_dir levels txn_tracker | build/signoff/txn_tracker/report.json says PASS
    ailanthus_dir_eco levels dir_bank | build/signoff/dir_bank_eco/report.json says PASS
    ailanthus_dir_eco goals eco_cells | 0 (at most 0)
    dir_bank_eco goals eco_cells | 147 (at most 200)

Timing, drop and power are release 1.0's: setup at SS +56.4 ps (bank),
+40.7 ps (tracker), +38.6 ps (top), +54.5 ps (changed bank); hold at FF
+9.8, +1.0, +3.8 and +9.8 ps; drop 0.458%, 0.811% and 0.846% (VSS; VDD
0.648% at the top); port skew at SS 13.8 ps; power 87.19, 22.69, 87.20 and
381.48 mW (381.52 with the changed bank).

Own checks, from the same target::

    flat_timing: PASS worst setup 29.9 ps, worst hold 1.6 ps over 4 sessions
    scan_shift: PASS ailanthus_dir: 16 of 16 chains shift, 41314 of 41314 scan flops, longest 3468
    fourstate: PASS 0 unknown control output values over 847 core cycles from power-up (request links ready at the end, simulator status 0)
    vt_share: PASS slvt 8.5% of all cells (ailanthus_dir 9.2%, dir_bank 6.3%, txn_tracker 10.6%; limit 28%)
    floorplan_figures: PASS dir_bank 62.3%; txn_tracker 64.3%; widest plain channel 11.98 um of 2 (limit 12 um)
    clock_figures: PASS worst skew across partition ports 21.7 ps
    ir_split: PASS 1.656% top and worst partition together (top 0.846%, partition 0.811%; limits 1.0% each, 2.0% in all)

Partition views and hold at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's notes on closing warn that a partition's timing
views written with several corners loaded give the fast view the slow
clock-to-output, which hides hold misses at the top. The flow writes each
view in a session of one corner (``flow/stages/views.tcl``, one make rule
a corner) from constraints without ``set_driving_cell``. In this run's
build, the first entry (least slew and load) of every clock-to-output arc
reads 161.7 to 203.3 ps in the bank's fast view against 289.7 to 367.7 ps
in its slow view (956 arcs), and 188.4 to 279.0 ps against 326.4 to
451.4 ps in the tracker's (1,596 arcs), so each fast view carries fast
delays. The top's hold read through the views (+3.8 ps at FF)
and the flat hold through both netlists (+1.6 ps at FF, own check) agree
within the 4 to 6 ps that the notes give for a block inside a top.

Cells
~~~~~

``python3 scripts/cell_counts.py build`` in this run's build gave the
figures that the README's cell table holds (die 178,299 synthesized,
219,530 routed; second revision 177,927 and 219,614).

What the earlier attempts did show
----------------------------------

CI's function checks of ``adc7f60`` ran the bank's configuration with
``--only lock,design,bench,coverage,mutants`` and reported the figures that
bind at a release (``runs/release_mutants.rst``): mutants 86.7% of all (26
of 30, bar 85%) and 90.0% in control logic by the top bench alone, lines
100.0% and branches 98.6%. That run took 4,489 s beside the release run. CI's function checks of
``e428ce8``, with the bench folded into the root again, gave the same bank
figures in 365 s and the tracker's (86.7% of all and 100.0% in control) in
532 s.

Hand-off
--------

``make handoff`` then ran in the same build (3 minutes 31 s) and wrote
both revisions::

    hand-off of base: 33 files in build/handoff/base
    hand-off of eco: 33 files in build/handoff/eco

Each Liberty view of the top comes from a session of its corner alone, as
the partitions' do. The first entry of every clock-to-output arc of the
base top reads 109.6 to 458.8 ps in its fast view against 197.5 to 758.7 ps
in its slow view (1,336 arcs). The changed bank's views differ from the
base bank's, as they should.

Not kept
--------

Each check's note list is in the run's build folder, which is not kept;
the lines above are copied from it.
