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
adc7f60    See below.
=========  ===================================================================
