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
=========  ===================================================================

What the runs did show
----------------------

CI's function checks of ``adc7f60`` ran the bank's configuration with
``--only lock,design,bench,coverage,mutants`` and reported the figures that
bind at a release (``runs/release_mutants.rst``): mutants 86.7% of all (26
of 30, bar 85%) and 90.0% in control logic by the top bench alone, lines
100.0% and branches 98.6%. That run took 4,489 s beside the release run. CI's function checks of
``e428ce8``, with the bench folded into the root again, gave the same bank
figures in 365 s and the tracker's (86.7% of all and 100.0% in control) in
532 s.

Not run
-------

No configuration has yet ended a ``--release`` run, so release 1.1 is not
marked. The next release run starts from a clean checkout of ``e428ce8`` or
later, early in a session: at release 1.0's pace it takes about four hours.
