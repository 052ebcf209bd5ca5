Result port ring and whole runs again
=====================================

Every level was built again from an empty build folder (``make synth``,
``make pnr-gds``, eight layout threads) and judged by a whole sign-off run
with signoff 1.6d::

    signoff run signoff/LEVEL.toml -j 4 --record --out build/signoff/LEVEL

The partitions ran with ``-j 4`` on the layout of ``0f59c7a`` and the top
with ``-j 8``. Since ``0f59c7a`` the GDS merge writes no timestamps, so a
level rebuilt from the same DEF gives the same bytes. The partitions'
layouts, views and GDS came out byte-identical in every later build below,
because the top's fixes only touched the top's branch of the resize stage.

Partitions
----------

Both partitions pass 26 checks, and gatesim stays open. Their figures are
those of the earlier whole runs: the bank has +56.4 ps setup, +9.8 ps hold,
0.46% drop and 87.2 mW, and the tracker has +40.7 ps, +1.0 ps, 0.81% and
22.7 mW::

    SIGNOFF OPEN dir_bank (not signed off): 26 passed; open: gatesim; ...
    SIGNOFF OPEN txn_tracker (not signed off): 26 passed; open: gatesim; ...

Gatesim was tried again with 1.6d and fails as before at the first clock
edge. In the bank's run a tracker assertion fires (seeds 1 and 3), and in
the tracker's run a bank assertion fires (seed 1). In both cases a
partition's reset stage starts high under a reset that is already low::

    [2000] %Error: txn_completion.sv:246: Assertion failed in ailanthus_dir_tb.dut.u_tracker.u_completion

The partition's own reset register is cleared asynchronously by the hub's
reset stage. When that stage starts at 0 from a random start, the falling
``rst_n`` at 1 ns does not change it, so it gives no edge, and the
register keeps its random 1 until the first clock edge. The rows stay
``tool:`` rows.

Top setup on ``res1_ready``
---------------------------

The last top run before this one missed setup by 33.4 ps on 31 endpoints.
Every one ran from ``res1_ready`` into the load enables of the result output
register, behind the 420 ps input budget and the port buffer. The result port
now holds its two words in a ring of two entries (``a6edcda``). Each word
loads from ``push`` alone and leaves through a multiplexer that the read
pointer selects. ``res_ready`` reaches only the two valid bits, the read
pointer and the completion report. This is an RTL change after the freeze,
made for that report.

Cycle behaviour at the ports is unchanged. The top bench passes all eleven
runs in both simulators with the same figures: ``lookups_per_cycle`` 2.000,
``idle_latency_cycles`` 11 and ``sweep_cycles_per_set`` 6.79. The routed top
is proved equal to the new RTL.

Top runs
--------

Three layouts of the top were judged. The first two runs were stopped once
their failures were known:

=======================  =========  ========  ========  ========================================
Layout of                Stage      Setup     Hold      What failed
=======================  =========  ========  ========  ========================================
``a30c164`` (before)     11_eco     -25.1     +7.6      slack -33.4 ps from ``res1_ready``
``a6edcda``              11_eco     +27.8     +4.6      crossings, electrical (port buffers)
``90eaf03``              11_eco     +20.9     +4.3      electrical (slew), ir
``70cfd20``              11_eco     +30.5     +4.7      see below
=======================  =========  ========  ========  ========================================

Setup and hold are the flow's own figures at the ECO stage, in ps. On the
layout of ``a6edcda`` every slack item passed, and the pending row for slack
was removed. The run found two other faults:

* crossings: placement now closed the last scan chain on
  ``u_hub.u_apb.core_index[8]``, not ``[3]``, so the entry for the chain's
  scan output named the wrong flop. The entry now names the APB block's
  registers (``9b221a2``), and crossings passes alone.
* port_buffers: ``apb_presetn`` met its reset synchronizer with no buffer.
  Setup repair had removed the buffer that synthesis had put there. The port
  buffers are now kept (``90eaf03``).

On the layout of ``90eaf03``, 24 pins broke the slew limit (1.0 ns against
0.32 ns)::

    fail slew/func/SS: 24 pins over; worst _51453_/A 1.008 ns (at most 0.32), _51451_/A 1.008 ns (at most 0.32)

The constant outputs' 58 buffers sit behind one tie cell. Once kept as port
buffers, they left the tie net's repair nothing to split. Buffers behind tie
cells are now left free (``70cfd20``).

The same run was the first to count each partition's power at the top (with
1.6d, each bank counts with the 87.2 mW of its own run), and the drop check
failed::

    fail drop/VDD: 3.2733 % (at most 1), 22.9 mV at u_bank1 (441.396, 234.105)
    fail drop/VSS: 3.0877 % (at most 1), 21.6 mV at u_bank1 (441.378, 233.721)

The node at fault is the bank instance itself. The analysis joins the
bank's whole current to the middle of each of its M6 supply pins, so each
pin carries 4.1 mA along the 2.6 um from the nearest top via to that point
(``ir/VDD.current.csv``)::

    M6,100.0160,49.1550,M6,102.6540,49.1550,4.062e-03
    M6,100.0160,54.5550,M6,102.6540,54.5550,4.062e-03

In silicon the bank draws its current along each whole pin, from a via every
10.8 um. The bank's own run has already judged the drop from its pins, so
this figure comes from the analysis, not from the top's grid.
``ailanthus_dir:ir`` stands as a ``tool:`` row. The IR split check now
takes the top's share from the worst node of the top's own cells in the same
analysis: 0.59% on that layout (``rebuffer2027``, 4.1 mV), against 0.46% and
0.81% in the partitions.

Final run of the top
--------------------

On the layout of ``70cfd20`` the top ends SIGNOFF OPEN with 26 checks
passed. Setup is +37.1 ps at SS and hold +4.0 ps at FF, port skew 14.1 ps,
DRC clean on the sampled windows, mutants 27 of 30 and 17 of 20, and
coverage 99.4% of lines and 98.8% of branches. Power is 381.6 mW, the
partitions counted with their own runs. Levels is open only because the
partitions' own runs are open; no GDS is unjudged any more::

    PASS  slack        48 of 48 items passed, 446 s
    PASS  electrical   13 of 13 items passed, 443 s
    OPEN  ir           0 of 2 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 2932 s
    OPEN  levels       0 of 2 items passed, 0 s
            fail dir_bank: build/signoff/dir_bank/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN ailanthus_dir (not signed off): 26 passed; open: gatesim, ir, levels; ...

Gatesim fails from seed 2 on a bank assertion (the completion queue of
``u_bank3``), for the same reason as in the partitions' runs. The drop is
3.27% as on ``90eaf03``, and 0.62% at the top's own cells.

The top's mutants left three survivors in each draw. Two are in the
tracker (a requester count's increment, the token pool's second bank), one
in a bank (a completion queue's write pointer), and the control draw's are
in the hub's completion FIFO, the tracker's completion link and a way's
update enable. They have not been worked through yet.

Own checks
----------

On the layout of ``70cfd20``, ``make check-flat-timing`` reads the netlists
and extraction of each level's ECO stage. It passes with +23.9 ps setup
(SS, func) and +1.6 ps hold (FF) over four sessions. The other own checks
pass as well: 16 chains shift 41,314 flops (longest 3,468), no control output
is unknown over 847 cycles, SLVT is 8.6%, the widest plain channel is
11.98 um, and partition port skew is 21.9 ps at most.

Mutants
-------

The partitions' whole runs left six mutants of the bank and two of the
tracker alive. The tracker's tokens run now defers and frees every BI-ID on
both links for each host of even parity, then fences every host. It catches
tracker mutant 10 (a requester bit of BI-ID 130 inverted in the count's
decrement). A run of bench and mutants alone then scored 29 of 30 and 20 of
20 (``a5c3313``). The rest were read against the ports:

* bank 4 and 9, a macro's write enable stuck at 1 in read slots: the stale
  write lands in the row being read, whose read returns the old word, and
  that row is written back from the read five cycles later. The same-set
  interlock keeps every other read of the row out until then.
* bank 22 and 29, the ECC decoder's single-bit column compare in ways 6
  and 7: these break correction of data bits 31 and 27 only. The documented
  error injection flips bit 0, or bits 0 and 1, so no port can make those
  syndromes.
* bank 92, the sweep rotation counting 0, 3, 2 in place of 0, 1, 2: only
  the count 2 is ever compared, so the sweep turns fall in the same slots.
* bank 96, the replacement macro read in extra slots: those reads are never
  used, and its write enable is a separate pin.
* tracker 11, host 0's allocation queue count not reset: the queue empties
  within five edges in reset, and reset lasts at least 48 cycles.

They need no test that the ports can give under the documented rules, and
they are listed here as known survivors.
