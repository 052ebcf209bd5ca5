Token rule, ingress depth, register width and repair margins
=============================================================

Four faults were mended in one pass, so that each level was laid out once
more: the tracker handed out tokens while a host's BISnp queue was full, the
hub used only four of its eight ingress entries per bank where the
specification builds its rate on twelve, ``SNOOP_PENDING`` read ones in its
upper half, and the flow's repair margins were written in ns where the layout
tool reads ps. Every level of both revisions was then laid out again and judged
by a whole sign-off run.

Causes and fixes
----------------

Tokens (``49372d7``, ``c7b3074``)
   The token pool gave a token to every bank without one whenever a BI-ID was
   free. The tracker then held the allocation queue's head at A0 until every
   host queue it targets had room, and the queue is in order, so one
   allocation for a host whose link lacked credits held back every
   allocation behind it, for hosts of either link. The pool now gives a token
   only while every host queue holds fewer snoops (the allocation in A1
   counted as pushed) than four less the tokens held, and a second token in
   the same cycle only with room for both. An assertion states that the
   allocation queue's head is always ready.

   With the new gate often only one token goes out in a cycle, and the pool's
   fixed lowest-bank-first order then starved bank 3. The tracker bench's
   ``tokens`` run (seed 1) caught it, in the first sign-off run after the
   change::

       ERROR cycle 5632 (5583 after reset): bank 3 gets no token with 9 BI-IDs free

   The pool now starts its search after the last bank served. All nine
   tracker bench runs pass, and ``random`` seeds 11 to 15, which also starved
   before, pass too.

Ingress depth (``49372d7``)
   ``dir_hub`` set the ingress queues 8 deep, and the admission check keeps
   four entries for the requests in the input and decode registers, so four
   were usable. The queues are now 16 deep (the queue needs a power of two),
   which leaves 12 usable ahead of each bank's four credits.

``SNOOP_PENDING`` (``49372d7``)
   ``32'(~snoop_idle)`` widened the 16-bit vector before inverting it. The
   register now reads ``{16'b0, ~snoop_idle}``. No other size cast around an
   inversion or a wrapping operator was found in the RTL (every ``N'(...)``
   cast was read).

Repair margins (``86ae3e2``)
   ``hold_margin``, ``eco_hold_margin`` and ``eco_setup_margin`` were 0.010,
   0.002 and 0.012, read as ps. They are now 10, 2 and 12 ps. The top
   floorplan's outline comment now gives the die's 544 x 340 um.

Tests
-----

Each new test was written from the specification by an author who did not
write the RTL, and each failed on the RTL before the change:

.. list-table::
   :header-rows: 1

   * - Test
     - Failure on the earlier RTL
   * - tracker ``token_room``
     - ``token to bank mask 0010 in cycle 56 while host 9 has 4 BISnps unsent
       for 4 queue entries and 1 banks hold tokens``
   * - top ``token_rule`` (first case of ``protocol``)
     - ``host 6's READ E got DEFER (BI-ID 3) while host 9's BISnp queue was
       full, expected RETRY; its BISnp to host 5 had not left on link 0 after
       200 cycles``
   * - top ``ingress`` (end of ``idle``)
     - ``req0_ready fell after 13 lookups of one bank, expected at least 16``
       (14 in ``idle``)
   * - top ``apb``, all 32 bits
     - ``register 028 reads ffff0000, expected 00000000 (mask ffffffff)``

On ``49372d7`` every new test passed at 16, 8 and 4 ways in Verilator and
in the simulator named in ``tools/README.rst``; on ``c7b3074`` they pass in
that simulator at 16, 8 and 4 ways and in the sign-off run's bench. The burst now
takes 29 lookups of one bank before ``req0_ready`` falls, with 20 unanswered
at once. The top bench's list of runs is at sign-off's limit of twelve, so the
new top cases run inside ``protocol``, ``idle`` and ``apb``.

The deeper queues let a lookup accepted later in one bank take, use and free a
BI-ID before a lookup accepted earlier in another bank is given the same
BI-ID. The reference model stepped lookups in acceptance order and rejected
that order (``random`` seed 2 at 8 and 4 ways, ``BISnp in cycle 1255 ... was
created by no lookup``). The model now places such an earlier use before the
later entry's first snoop or result (``6995b20``). That fix came after the
sign-off run below, whose bench checks ran at 16 ways, where the case does
not arise.

Layout
------

The bank and the tracker routed at the first attempt. The top did not: its
tree stage now adds 4,967 delay buffers for 3,319 endpoints with the 10 ps
hold margin, most of them beside the partitions' pins in the hub strips, and
global routing at the layer adjustment of 0.25 ended with 682 edges over
capacity (M3, M5 and M7) in the strip east of the tracker
(``runs/img/ailanthus_dir_congestion_grt_margins.png``)::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
    up to 109% near (315.8, 196.1) um.
    [ERROR GRT-0116] Global routing finished with congestion.

Each trial below restarted from the saved database of the stage named:

============================================  ===========  ==================================
Trial                                         From         Result
============================================  ===========  ==================================
100 congestion iterations                     7_cts        682 edges over, as with 30
route adjustment 0.20                         7_cts        205 edges over
placement density 0.60                        3_scan_swap  routes; -154.4 ps after global route
route adjustment 0.15                         7_cts        routes; -25.4 ps; detailed route clean
place and route adjustment 0.15               3_scan_swap  -114.0 ps after global route
============================================  ===========  ==================================

The flow now routes the top at 0.15 and keeps 0.25 for placement
(``8c4f38c``). The stage figures of the final build (eight threads; WNS, TNS
and hold in ps):

=================  ========  ========  ========  =====================================
Level and stage    WNS       TNS       Hold      Note
=================  ========  ========  ========  =====================================
bank 8_grt         +23.7     0         +10.5     381 hold buffers (1,650 at 7_cts)
bank 11_eco        +45.7     0         +10.4     10 cells
tracker 8_grt      +18.5     0         +10.2     1,166 hold buffers (1,751 at 7_cts)
tracker 11_eco     +24.4     0         +9.1      7 cells
top 8_grt          -25.4     -65.7     +1.2      7,605 hold buffers (4,967 at 7_cts)
top 9_drt          -64.4     -804.9    +2.6      0 violations
top 11_eco         +12.1     0         +9.3      1,064 cells, 0 violations
changed bank       +33.2     0         +10.4     147 added, 0 moved, 126 removed
=================  ========  ========  ========  =====================================

The top's worst paths after detailed routing run from an ingress queue's read
select through its 16-entry multiplexer into a bank's ``op_data`` pin
(-64.4 ps) and from the reorder buffer's head select into the result port;
the ECO stage's sizing clears them.

Sign-off
--------

The partitions were judged in ``make signoff`` on ``bd431db`` (signoff
1.6d, ``--record``, three at a time on 4, 6 and 4 cores). A first such run,
on the layout before the token pool's turn order, failed the tracker's
mutants check with the starved bank above and was stopped before the tops.

==================  ===============================================  =========
Configuration       Verdict                                          Seconds
==================  ===============================================  =========
``dir_bank``        SIGNOFF OPEN: 27 passed; open: goals (power)     2,568
``txn_tracker``     SIGNOFF PASS: 27 passed                          2,872
``dir_bank_eco``    SIGNOFF OPEN: 28 passed; open: goals (power)     2,689
==================  ===============================================  =========

The tops took three runs. The first, in the same ``make signoff``, failed
only the electrical check, on slew at SS with slack met::

    fail slew/func/SS: 3 pins over; worst u_hub.bank_res_data_stage[41]$_DFF_P_/D
    0.3448 ns (at most 0.32), u_hub.bank_res_data_stage[257]$_DFF_P_/SI 0.334 ns

Both tops were stopped once that check had failed (the second revision's
top failed the same pins). The ECO stage then gave those three drivers a
stronger buffer (``6f76c6f``), and the next run of the top read a fourth
pin just over (``bank_res_data_stage[52]``, 0.3207 ns), which the flow's
own reading put at 337 ps. The stage now strengthens every buffer that
drives a stage register's pin at more than 250 ps by the flow's reading, 30
of them (``cd9d237``). The tops' runs on ``cd9d237``, which has that stage
(``signoff run ... -j 7 --record``, both at once, beside the project's own
checks):

=======================  ====================================================  =========
Configuration            Verdict                                               Seconds
=======================  ====================================================  =========
``ailanthus_dir``        SIGNOFF OPEN: 27 passed; open: levels, goals (power)  3,840
``ailanthus_dir_eco``    SIGNOFF OPEN: 28 passed; open: levels, goals (power)  4,040
=======================  ====================================================  =========

Each top's levels check is open only because its bank's run is open on the
power goal. The die reads 382.32 mW (382.36 mW in the second revision)
against at most 345 mW; 371.29 mW of it is the partitions with their
macros. The electrical check passes, and the second revision's frozen check
reads 0 changes of ports, netlist and logic. The project's own checks on the
build of ``cd9d237`` (``make own-checks``) passed 7 of 7: flat timing +11.5
ps setup (SS, func) and +9.1 ps hold (FF), scan 16 chains and 43,852 flops,
no unknown control output over 847 cycles, SLVT 8.5%, starting utilization
62.3% and 64.5%, skew across partition ports 16.2 ps, and the IR split
1.558%.

Figures before (release 1.1, ``runs/signoff_release_1_1.rst``) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Present
   * - bank setup / hold (ps)
     - +56.4 / +9.8
     - +49.6 / +10.0
   * - tracker setup / hold (ps)
     - +40.7 / +1.0
     - +31.4 / +8.5
   * - top setup / hold (ps)
     - +38.6 / +3.8
     - +27.8 / +9.2
   * - changed bank setup / hold (ps)
     - +54.5 / +9.8
     - +49.6 / +10.0
   * - power: bank / tracker / die (mW)
     - 87.19 / 22.69 / 381.48
     - 87.20 / 22.48 / 382.32
   * - drop: bank / tracker / top
     - 0.46% / 0.81% / 0.85%
     - 0.45% / 0.71% / 0.85%
   * - tracker cells, synthesized / routed
     - 75,364 / 86,773
     - 74,301 / 86,801
   * - top cells, synthesized / routed
     - 30,727 / 40,357
     - 40,916 / 65,984
   * - lookups per cycle, random traffic
     - 0.447
     - 0.46

CI
--

``.ci/run`` from a fresh clone of ``6995b20`` (the model fix, before the
top's two ECO-stage changes) with an empty ``HOME`` passed 14 of 14 steps in
64.5 minutes, beside the sign-off runs and layout builds above. Its function
checks count mutants by each level's own benches: bank 86.7% (90% in
control), tracker 96.7% (100%), top 93.3% (100%).

What failed or was not checked
------------------------------

- The power goals are missed (``signoff/pending``). The run's verdicts are
  OPEN where only that goal failed.
- The top bench at 8 and 4 ways still fails runs that failed the same way
  before this change: ``ecc`` at 8 and 4 ways (its case names way 12),
  ``reset_core``, ``protocol`` and ``apb`` at 4 ways. They are not in any
  sign-off or CI run, which judge 16 ways.
- The model fix (``6995b20``) was run at 16, 8 and 4 ways in the simulator
  named in ``tools/README.rst`` and by CI's function checks; it was not part
  of the sign-off run above. Its branch for an earlier use that was a DEFER
  came up in no run.
- The rate with random addresses was only printed (1.79 to 1.82 lookups per
  cycle in the new ``ingress`` run, against the specification's 1.83 to
  1.86); no bar judges it.
