Clock balance of the partitions at the top
==========================================

At release 1.2's first layout (``0f3ef47``) the own flat-timing check
(``make check-flat-timing``) failed on port paths: -36.0 ps of setup at SS
on ``res1_data[12]`` and -26.2 ps of hold at SS on ``birsp0_data[14]``.
Register-to-register paths met timing, and the top's own sign-off passed.
This record gives the cause, the flow changes (``c4d3e01``, ``a739725``)
and the runs that judged them.

Cause
-----

``make report-flat-arrivals`` on that layout (its top netlist and SPEF, the
partitions' present ones, which are byte-identical) gives the clock
arrival at the flops at SS, in ps::

    group       flops    mean    pin
    top        13,354   487.0
    u_bank0     4,161   444.6   193.9
    u_bank1     4,161   483.4   231.5
    u_bank2     4,161   446.5   195.4
    u_bank3     4,161   485.1   232.9
    u_tracker  13,873   428.7   165.0
    die        43,871   460.2

The flat run's port budgets count from a flop near the die's mean arrival.
The tracker's flops, a third of the die, came 58 ps ahead of the top's, and
the west banks' 41 ps, so the hub's port flops launched and captured well
after the reference.

Two things put them there:

- The tree builder balances a partition's clock pin by the insertion delay
  of its view. At the tree stage it placed the pins at 202.4, 200.0, 202.4,
  200.1 and 181.0 ps (banks 0 to 3, tracker) on placement parasitics, with
  the tracker early against its view.
- After routing, the east banks' pins came 31 ps later than that estimate
  and the west banks' and the tracker's 8 to 16 ps earlier. The trunk net
  ``clknet_1_0__f_clk`` runs from its driver at (273.4, 229.2) um to the east
  banks' leaf buffer at (340.4, 170.1) um by way of y = 294 um, north on M7
  and M6 and back south on M7, where the estimate took a direct path.

The flat check reads its constraints before the parasitics, so it picks its
reference flop from arrivals without wires. In the failing run below that was
a tracker flop (``u_alloc_queue.g_entry[0].entry_data[18]``) with an early
arrival of 412.4 ps once the wires were read. The check and its budgets were
left as they stand; what matters to it is that every partition's flops
arrive with the top's.

Change
------

The views stage writes each partition's mean flop clock arrival for each
corner (``views/LEVEL.slow.clock``: 242.28 ps for the bank, 254.32 ps for the
tracker at SS). ``flow/clock_balance.tcl`` puts BUFx4 delay buffers in front
of each partition's clock pin until the pin's arrival plus that mean lies
within 6 ps of the mean of the top's own flops. The buffer at the pin then
takes whichever of eight buffer sizes brings the flops nearest. The tree
stage does this on placement parasitics, before its repair. The ECO stage
does it again on the extracted wires before its repair, and takes out the
buffer at the pin of a partition that came late by more than half that
buffer's delay. The partitions' layouts did not change: their hand-off files
and GDS are byte-identical to those of ``0f3ef47``.

Runs
----

Each row is the top's layout from the tree stage on, then the flat check on
its routed netlists (SS and FF, func and shift).

.. list-table::
   :header-rows: 1

   * - Run
     - ECO WNS
     - ECO hold
     - Flat setup, SS
     - Flat hold, SS
     - Flat hold, FF
   * - release 1.2's first layout
     - +13.8
     - +9.7
     - -36.0
     - -26.2
     - +9.1
   * - balance at the tree stage only
     - +15.7
     - +10.1
     - -4.3
     - +4.3
     - +7.8
   * - and at the ECO stage, adding and sizing
     - +15.1
     - +10.1
     - +11.8
     - +18.9
     - +9.1
   * - and taking out where late
     - +13.7
     - +10.1
     - +12.9
     - +19.0
     - +9.1
   * - and the top's constraints read again on the wires
     - +11.1
     - +10.1
     - +10.8
     - +19.0
     - +9.1
   * - the same, views written again (kept)
     - +13.1
     - +10.1
     - +14.3
     - +19.0
     - +9.1

All in ps; the shift mode's setup had over 4 ns to spare in every row, and
its hold equalled the function's.

Balance at the tree stage only. Every run has the same tree stage, whose
lines in the kept run are::

    clock balance: top flops' mean arrival 475.8 ps
    clock balance: u_bank0 pin 202.4 to 234.2 ps with 1 buffers added and 0 removed, flops 476.4 ps against 475.8
    clock balance: u_bank1 pin 200.0 to 231.7 ps with 1 buffers added and 0 removed, flops 474.0 ps against 475.8
    clock balance: u_bank2 pin 200.3 to 228.5 ps with 1 buffers added and 0 removed, clk_balance10083 BUFx4_ASAP7_75t_L, flops 470.7 ps against 475.8
    clock balance: u_bank3 pin 198.0 to 242.4 ps with 2 buffers added and 0 removed, clk_balance10085 BUFx6f_ASAP7_75t_L, flops 484.7 ps against 475.8
    clock balance: u_tracker pin 181.0 to 224.4 ps with 2 buffers added and 0 removed, clk_balance10087 BUFx6f_ASAP7_75t_L, flops 478.8 ps against 475.8

Banks 0 and 2 share a leaf net, as do banks 1 and 3, so a buffer at one pin
moved the other's arrival. After routing, a probe session with the flat
check's inputs read the partitions' flops at 473.2, 503.2, 473.0, 517.7 and
467.9 ps (banks 0 to 3, tracker) and the top's at about 490: the same shift
between estimate and wires as before. Two result outputs still failed
setup, ``res1_data[11]`` by 4.3 ps and ``res1_data[46]`` by 1.6 ps.

Balance after routing. The ECO stage's lines, the same in the last three
runs::

    clock balance: top flops' mean arrival 491.6 ps
    clock balance: u_bank0 pin 224.7 to 250.4 ps with 1 buffers added and 0 removed, flops 492.6 ps against 491.6
    clock balance: u_bank1 pin 255.1 to 248.5 ps with 0 buffers added and 0 removed, clk_balance10082 BUFx10_ASAP7_75t_L, flops 490.8 ps against 491.6
    clock balance: u_bank2 pin 224.8 to 250.4 ps with 1 buffers added and 0 removed, flops 492.7 ps against 491.6
    clock balance: u_bank3 pin 272.7 to 249.7 ps with 0 buffers added and 1 removed, clk_balance10084 BUFx3_ASAP7_75t_L, flops 492.0 ps against 491.6
    clock balance: u_tracker pin 210.2 to 235.6 ps with 1 buffers added and 0 removed, flops 489.9 ps against 491.6

Constraints read again. A ``--only slack`` sign-off run on the layout
"and taking out where late" read the top's hold at FF at +0.9 ps, from the
input ``res0_ready`` to result link 0's ``out_valid[1]``, where the ECO
stage had read every hold path at +10.1 ps or more. The port budgets count
from the flop nearest the mean clock arrival, which the constraints pick as
they are read, and the ECO stage had read them before the parasitics. Read
again after the SPEF (``a739725``, the top only), they pick the reference
as sign-off does, and the stage repaired the path: a ``--only slack`` run
read hold +9.7 ps and setup +18.8 ps.

Views written again. The kept layout is that ECO stage run again after the
partitions' views had been written again from the same, byte-identical
partition databases. The new views differ from the first in the fourth
decimal of some Liberty table indices (6.8079 against 6.8081), and the
ECO stage then ended at +13.1 ps of setup where it had ended at +11.1. So
the views stage does not repeat exactly, and the top follows it.

``make report-flat-arrivals`` on the kept layout::

    group       flops    mean    pin
    top        13,354   491.7
    u_bank0     4,161   498.6   249.6
    u_bank1     4,161   494.6   247.6
    u_bank2     4,161   498.5   249.7
    u_bank3     4,161   497.4   248.5
    u_tracker  13,873   495.5   235.6
    die        43,871   495.0

Every partition's flops now lie within 7 ps of the top's. They come 3 to 7
ps later than the ECO stage aimed at, since the views stage times the
partition with no slew at its clock port, and the pin sees about 30 ps.

Own checks on the kept layout (build of ``a739725``): flat timing PASS
(setup +14.3 ps at SS, hold +9.1 ps at FF, four sessions), clocks PASS
(41.4 ps against 41.7), scan PASS (16 chains, 43,920 flops, longest 3,468),
four-state PASS (0 unknown values over 847 cycles), Vt PASS (SLVT 9.1% of
all cells, the top 13.5%), floorplan PASS (62.6%, 64.5%, 11.98 um), flow
gate PASS, and the IR split 1.475% (top 0.763%, worst partition 0.712%).

Cost and weaknesses
-------------------

- The top has 9 balance buffers, and 10,960 hold buffers against 10,369
  before. Its routed standard cells rose from 60,263 to 65,289
  (``scripts/cell_counts.py``), most of them 4,376 buffers that setup
  repair put in at global route, which the layout before the balance did
  not need there; which paths they serve was not analysed.
- The own clock check reads the tree stage's database, where bank 3 had two
  balance buffers and lay 8.9 ps over its target: it passes at 41.4 ps
  against the limit of 41.7 ps (28.2 ps before). The routed tree, which the
  ECO stage balanced again, is what the flat check and sign-off time.
- The ECO stage times a new balance buffer's nets without wires until the
  SPEF is written again; those nets are a few um long.
- The views stage does not repeat exactly (section Runs), so a top built
  again from an empty folder may differ from this one by a few ps.

Sign-off
--------

Whole runs with ``--record`` on the kept layout (build of ``a739725``,
signoff 1.6d), each in its own folder; the partitions' runs stand, since
their layouts did not change.

- ``ailanthus_dir``: SIGNOFF PASS, 29 checks. Setup +27.9 ps at SS (a
  register path in ``u_regs``), hold +9.7 ps at FF (a register path in
  result link 0's reorder buffer), result output setup +58.6 ps at SS,
  port skew 25.0 ps (limit 41.7), drop 0.76% on VDD and 0.72% on VSS,
  332.48 mW on the workload at TT (332.34 mW before the balance; goal 345),
  mutants 93.3% (100% in control) with the same two survivors as before.
- ``ailanthus_dir_eco``: SIGNOFF PASS, 30 checks. Setup +27.9 ps, hold
  +9.7 ps, drop 0.76% on VDD and 0.72% on VSS, 332.54 mW, frozen check 0
  changes to ports, netlist and logic against the base top, mutants 93.3%
  (100%).

An earlier whole run on the layout "and taking out where late" (build of
``20767b1``) also ended SIGNOFF PASS with 29 checks, but with hold at FF
of +0.9 ps on ``res0_ready``, which led to the constraints being read
again (section Runs). Its second-revision run was killed by the machine's
memory limit after 820 s, while own checks ran beside two sign-off runs.
The kept layout's first second-revision run was killed the same way after
1,665 s, when a release-bar run of the tracker started beside it, and was
run again alone beside CI.

Release bars
------------

``signoff run signoff/txn_tracker.toml --release`` on the build of
``a739725`` (the tracker's layout of release 1.1) ended SIGNOFF FAIL on one
item, its other 27 checks passing: by the top bench alone, 25 of 30 mutants
are caught, 83.3% against the release bar of 85%. The survivors::

    survivor 2:  rtl/txn_token_pool.sv:86: bit 1 of the value after 'if (needy[bank]) begin' stuck at 1, u_tokens.second_bank
    survivor 11: rtl/txn_alloc_queue.sv:80: g_host[0].u_queue.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', u_alloc_queue.count
    survivor 13: bit 7 of 'or' stuck at 1, u_masks.g_row[141].clear
    survivor 14: rtl/txn_tracker.sv:250: alloc_go inverted in 'alloc_go && cpl_found', prefer_cpl
    survivor 20: bit 13 of the value after 'if (rsp_apply[rsp] && ...)' stuck at 1 in 'or', u_masks.g_row[53].clear

They were not analysed. The top's release-bar run was started and then
stopped unfinished, at 25 checks passed and none failed, to free the machine
for the second revision's record run; neither top has a release-bar verdict
on this layout.
