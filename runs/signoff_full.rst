Whole sign-off runs on the routed layouts
=========================================

All three levels were built again from an empty build folder with
``make synth`` and ``make pnr-gds`` (eight layout threads), and the
hand-off files were then run through the whole sign-off, one level at a
time::

    signoff run signoff/LEVEL.toml -j 4 --record --out build/signoff/LEVEL

The partitions ran on the flow of commit ``c6cbf14``. Their hand-off files
(DEF, netlist, LEF and Liberty views) are byte-identical in the later build
of the flow at ``a30c164``, so their runs stand for it. The top ran twice
with ``-j 6``: first on the layout of ``c6cbf14``, then on that of
``a30c164`` after the fixes below. Each run read ``signoff/pending`` as it
stood then. Rows that a run showed to be cleared were removed after it, so
some verdict lines below still count them as failures.

Bank
----

The bank passes 25 checks. Its failures were the stale pending rows for
mutants and record, both removed after the run, and gatesim is open.

::

    PASS  slack        48 of 48 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1830 s
    OPEN  gatesim      0 of 20 items passed, 1550 s
    FAIL  mutants      2 of 3 items passed, 1949 s
            fail pending/*: nothing fails under the pending row dir_bank:mutants: remove the row
    SIGNOFF FAIL dir_bank (not signed off): 25 passed; failed: mutants, record; open: gatesim; ...

Tracker
-------

The tracker passes 24 checks. Slack and mutants failed only on their stale
pending rows, both removed after the run. Gatesim failed, and now has a
pending row.

::

    FAIL  slack        48 of 49 items passed, 1343 s
            fail pending/*: nothing fails under the pending row txn_tracker:slack: remove the row
    PASS  ir           2 of 2 items passed, 2374 s
    FAIL  gatesim      0 of 20 items passed, 3388 s
    FAIL  mutants      2 of 3 items passed, 3839 s
    SIGNOFF FAIL txn_tracker (not signed off): 24 passed; failed: mutants, gatesim, slack; ...

Top, first run
--------------

The first run of the top (22 checks passed) found four faults of its own
besides stale rows:

* structure: 64 unread inputs and 58 constant outputs, all reserved or zero
  fields of the links and APB bits that no register needs. They are now
  listed with their reasons, and structure passes alone on the same layout.
* crossings: 80 crossings without an entry, the APB-to-core handshake and
  the two resets. Listed with their reasons, crossings passes alone.
* electrical: 18 ports met logic directly::

      fail port_buffers: 18 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...

  The top now buffers every input and output in the layout.
* slack: -6.9 ps setup from ``res1_ready``, and -300 ps hold in shift mode::

      fail hold/shift/SS: -0.29962 ns (at least 0), u_hub.u_apb.core_index[4]$_DFF_P_/QN to u_hub.u_regs.index[9]/SI; 45 of 23136 endpoints miss

  Stitching by place alone stepped 45 times from an APB-domain flop to a
  core flop. Both clocks shift in phase and the APB tree is about 320 ps
  shorter, so every such step missed hold. The 69 APB-domain flops now
  close the last chain, and its one step between the domains runs from core
  to APB.

Top, second run
---------------

The second run of the top, on the layout of ``a30c164`` with the shift
constraints of ``3592354``, passes 26 checks. Structure, crossings and
electrical now pass. Setup misses by 33.4 ps on 31 endpoints, all from
``res1_ready`` into the result port registers of link 1 (pending row).
Levels fails because the partitions' GDS files were merged again in the
later build, so no whole run of their own has judged those exact files,
although their DEF, netlists and views are byte-identical::

    OPEN  slack        47 of 48 items passed, 556 s
            fail setup/func/SS: -0.033398 ns (at least 0), res1_ready to u_hub.g_result[1].u_result_link.u_port.out_data[15]$_DFFE_PP_/D; 31 of 23136 endpoints miss
    FAIL  levels       0 of 2 items passed, 0 s
            fail dir_bank: no run of its own has judged this GDS
    SIGNOFF FAIL ailanthus_dir (not signed off): 26 passed; failed: levels; open: gatesim, slack

The own checks on this layout pass: 16 chains shift with 41,310 flops,
partition port skew is 21.5 ps at most, no control output is unknown after
reset, SLVT is 8.7%. Flat timing and the IR split were not run.

Figures
-------

==========================  ==============  ===============  ================
Figure                      ``dir_bank``    ``txn_tracker``  ``ailanthus_dir``
==========================  ==============  ===============  ================
Setup slack, SS             +56.4 ps        +40.7 ps         -33.4 ps
Hold slack, FF              +9.8 ps         +1.0 ps          +6.7 ps
Static IR drop              0.46%           0.81%            0.64%
Power, TT, workload         87.2 mW         22.7 mW          9.3 mW
Deck violations             0               0                0
Port skew, SS               7.1 ps          14.1 ps          19.7 ps
Mutants caught, all         26 of 30        28 of 30         27 of 30
Mutants caught, control     18 of 20        20 of 20         17 of 20
Lines, branches covered     100%, 99.3%     99.5%, 99.2%     99.4%, 98.8%
==========================  ==============  ===============  ================

The bank's setup path runs from a way's update register to a data macro's
write data, and the tracker's from the ``alloc_data`` port to its input
register. The thinnest hold at FF, +1.0 ps in the tracker and +9.8 ps in the
bank, is on a scan input in both (a BISnp queue entry into the link's BISnp
register in the tracker). The margin at the ECO stage is 2 ps. The bank's power is 93% macro power (81.4 mW). The deck
ran on a sample of each level's windows (51 of the bank's 252), which the
sign-off command draws.

The partitions' mutant scores count their own benches (``tests/bank``,
``tests/tracker``). By the top-level bench alone the bank catches 73.3% of
all mutants and the tracker 63.3%, short of the 85% that a release counts.

Gatesim
-------

Every gatesim run failed at time 0 before the testbench change of
``f3bc3a7``, because the bench's clock process read the period before the
settings were read. With clocks that start after both resets have fallen,
runs from all-ones starts pass at every level. The runs that still fail
start a partition's reset flop high under a reset that is already low::

    [2000] %Error: dir_bank_fifo.sv:66: Assertion failed in ailanthus_dir_tb.dut.u_bank1.u_cpl_queue: 'assert' failed.

The simulator applies no asynchronous reset without an edge, and reads an
assertion's ``disable iff`` before the reset of the same edge, so the
partition's RTL assertions fire at the first clock edge. In silicon and in
a four-state simulation that flop is held in reset from the start.
``signoff/pending`` lists gatesim at every level as a tool limit, and the
four-state reset check (``make check-fourstate``) stands in: no control
output is unknown over 847 cycles from power-up.
