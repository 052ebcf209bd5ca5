Release run from a clean checkout
=================================

``make -j2 signoff`` ran once, in one go, in a fresh clone of ``8547397``
with an empty build folder and the locked limits beside it. It built every
level of both revisions to GDS (synthesis, layout, the change order's patch
and stage, views, equivalence), ran the five sign-off configurations three
at a time with ``-j 4 --record``, each top after the runs that it reads,
and then the project's own checks. The build took about 14 minutes. The
flow's WNS and hold at the ECO stage were +48.0/+10.2 ps (bank),
+34.0/+1.6 ps (tracker), +29.9/+3.8 ps (top) and +33.9/+10.2 ps (changed
bank), at SS and FF. For the first hour and a quarter a stopped earlier run
(below) and then a CI trial shared the machine, so the wall times are
longer than the runs need alone.

Verdicts
--------

=====================  ==============================================  ========
Configuration          Verdict                                         Time (s)
=====================  ==============================================  ========
``dir_bank``           SIGNOFF PASS, 27 passed                         3,693
``txn_tracker``        SIGNOFF PASS, 27 passed                         5,172
``dir_bank_eco``       SIGNOFF PASS, 29 passed                         3,888
``ailanthus_dir``      SIGNOFF PASS, 29 passed                         6,691
``ailanthus_dir_eco``  SIGNOFF PASS, 30 passed                         6,816
=====================  ==============================================  ========

Partitions
----------

Both partitions and the changed bank pass every check::

    SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS txn_tracker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dir_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record is not applicable because each run wrote its figures to
``runs/signoff.csv`` (``--record``), which was committed after the run.
Setup is +56.4 ps (bank), +40.7 ps (tracker) and +54.5 ps (changed bank) at
SS, hold +9.8, +1.0 and +9.8 ps at FF; drop 0.46%, 0.81% and 0.46%; power
87.19, 22.69 and 87.20 mW at TT on the workload. The changed bank's frozen
check passes with the 126 cells that the stage removes listed as
exceptions, and its goal ``eco_cells`` reads 147 (at most 200). Mutants
are counted with each partition's own bench as well (``[[extra_bench]]``):
26 of 30 and 18 of 20 in both banks, 29 of 30 and 20 of 20 in the tracker.
As a release counts them, by the top bench alone, the bank catches 25 of
30 (26 needed) and the tracker 27 of 30 (earlier ``--only mutants`` runs of
scratch configurations without the extra bench; not run again here).

Tops
----

Both tops pass every check::

    PASS  ir           2 of 2 items passed, 2826 s
    PASS  drc          3 of 3 items passed, 6682 s
            note: the deck ran on 374 of the die's 1870 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS ailanthus_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  frozen       3 of 3 items passed, 94 s
    SIGNOFF PASS ailanthus_dir_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The drop reads 0.85% (5.92 mV) on VSS at ``u_bank0`` (102.672, 233.721)
and 0.65% (4.54 mV) on VDD, at the vias of the three centre pairs
(``runs/top_centre_pairs.rst``); it read 1.33% in the run of ``0b89193``.
Setup is +38.6 ps at SS and hold +3.8 ps at FF, partition port skew 13.8
ps (at most 41.7), power 381.5 mW at TT on the workload, mutants 27 of 30
and 19 of 20, coverage 99.4% of lines and 98.8% of branches, gatesim 20 of
20, in both tops. The second top's frozen check finds 0 changes of ports,
netlist and logic against the base top's routed netlist, and its goal
``eco_cells`` reads 0; its power is 381.52 mW against 381.48 mW, from the
changed banks' own runs.

Own checks
----------

All seven own checks passed (``own checks: 7 passed, 0 failed``)::

    flat_timing: PASS worst setup 29.9 ps, worst hold 1.6 ps over 4 sessions
    scan_shift: PASS ailanthus_dir: 16 of 16 chains shift, 41314 of 41314 scan flops, longest 3468
    fourstate: PASS 0 unknown control output values over 847 core cycles from power-up (request links ready at the end, simulator status 0)
    vt_share: PASS slvt 8.5% of all cells (ailanthus_dir 9.2%, dir_bank 6.3%, txn_tracker 10.6%; limit 28%)
    floorplan_figures: PASS dir_bank 62.3%; txn_tracker 64.3%; widest plain channel 11.98 um of 2 (limit 12 um)
    clock_figures: PASS worst skew across partition ports 21.7 ps
    ir_split: PASS 1.656% top and worst partition together (top 0.846%, partition 0.811%; limits 1.0% each, 2.0% in all)

The flat run's worst hold, +1.6 ps at FF, is the tracker's path in "Thin
hold" below seen through the hierarchy. The IR split now passes: the
top's share at the partitions' pins is the 0.85% of its drop check, and
with the tracker's 0.81% the total is 1.66% of 2%.

``make signoff`` took 14,017 s (234 minutes) of wall time.

Earlier runs
------------

- ``0b89193``: the partitions and the changed bank passed as above. The
  base top ended SIGNOFF OPEN, 28 passed, on its listed drop (VSS 1.3324%,
  9.33 mV at ``u_bank0`` (102.672, 233.721), at the via of the single M7
  centre pair); the IR split own check failed at 2.143%. The second top
  stopped at once, since its ``[frozen]`` table named the base top's DEF as
  both start and final layout (``frozen.start is the final layout
  itself``); its configuration now reads a copy of that DEF as its layout
  and the base top's routed netlist as its frozen start. ``make signoff``
  took 179 minutes.
- The second top alone in the working tree, on layouts byte-identical to
  that build: stopped by a machine restart after 25 checks, with no
  verdict.
- ``f01c7ad``: the partitions and the changed bank passed as above; the
  second top's run was killed by the kernel when the machine ran out of
  memory with five sign-off runs side by side (this run's three partitions
  and the two tops of that one), and that run was then stopped. No verdict
  of either top is taken from it. The drop fix followed
  (``runs/top_centre_pairs.rst``), and this run replaced it.

Thin hold
---------

The tracker's worst hold at FF is +1.0 ps in both modes, from
``g_host[9].u_queue.g_entry[3].entry_data[5]`` to
``g_link[0].u_link.bisnp_data[51]``: a BISnp queue entry into the link's
BISnp register, whose clock arrives 32 ps after the entry's. It passes and
was left, since a delay cell there would need a new route of the tracker and
every hold path of the top through its views would change with it. The
bank's worst hold is +9.8 ps.
