Top grid: three centre pairs over each partition column
=======================================================

Cause
-----

The top's drop check read 1.33% (9.33 mV) on VSS and 0.83% on VDD in the
release run of ``0b89193`` (``runs/signoff_release.rst``), against 1%. The
worst node was the via of the M7 centre pair on ``u_bank0``'s supply pins,
at (102.672, 233.721) um. The drop analysis joins each partition's whole
current to one node per instance, at the middle of its M6 supply pins (as
the IR split check reads the analysis' node list), and the top's only
layer above the partitions is M7, whose straps run north to south to the
top's supply pins at the die's north and south edges. A bank's current
(87.2 mW, some 125 mA) therefore entered the top grid at one via and left
along the one M7 pair that stood over the bank's centre line, and along
the bank's M6 pins towards the regular M7 straps 5.4 um and more away.

Fix
---

``flow/pdn/top.tcl`` now puts three M7 pairs side by side over each
partition column's centre line (``centre_pairs`` in ``flow/settings.tcl``),
1.472 um apart, of the same width, spacing and M6-to-M7 via pitch as the
regular straps, and leaves out a pair where a regular strap already stands
within spacing of it. Over the two bank columns all three pairs were added
(x = 101.182 um was left out, a regular pair stands there; 102.654 and
104.126 were added, and 439.924, 441.396 and 442.868); over the tracker
column one pair was added at 270.202 um, and the two others fell on
regular straps. The partitions' layouts did not change (their final DEFs
are byte-identical to the release build's).

Before and after
----------------

Layout of the top through ``11_eco`` and ``signoff run
signoff/ailanthus_dir.toml --only power,ir -j 4`` on that layout, with the
partitions' reports of the release run at ``f01c7ad``::

    PASS  power        4 of 4 items passed, 599 s
    FAIL  ir           2 of 3 items passed, 1081 s
            fail pending/*: nothing fails under the pending row ailanthus_dir:ir: remove the row
    drop/VDD: 0.64843 % (at most 1), 4.54 mV at u_bank0 (102.654, 234.105)
    drop/VSS: 0.84571 % (at most 1), 5.92 mV at u_bank0 (102.672, 233.721)

=====================  ================  ==================
Figure                 one centre pair   three centre pairs
=====================  ================  ==================
Drop, VSS              1.33%             0.85%
Drop, VDD              0.83%             0.65%
Power, TT, workload    381.6 mW          381.5 mW
Flow WNS / hold        +21.2 / +5.8 ps   +29.9 / +3.8 ps
Global-route overflow  26                70
Router violations      0                 0
=====================  ================  ==================

The ``ir`` check failed in that run only on the pending row that it no
longer needed, so the rows ``ailanthus_dir:ir``, ``ailanthus_dir_eco:ir``
and ``ir_split`` left ``signoff/pending``. The second revision's top takes
the base top's DEF, so its drop is the same.

Not run here
------------

This run judged power and drop alone. Routing, DRC, LVS, timing and the
rest of the top's checks, the second top and the IR split own check were
left to the next ``make signoff`` from a clean checkout
(``runs/signoff_release.rst``).
