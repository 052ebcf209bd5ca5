Top arrangement around the tracker
==================================

The 490 x 306 um die left 1.2 um between the 81.1 um tracker and the banks,
and global routing stopped at 166,042 tracks of overflow (``top_routed_views.rst``).
Every bank's pins face the column at mid-height, so whatever stands in the
column at that height has the banks' wires running past it. We ran the
arrangements below from the floorplan to global routing, eight threads, on
the netlists of 23 December 09:55, the hub's with its result port loading
through an enable.

The tracker now stands at the south end of the column, mirrored so that its
hub pins face north, and the hub takes the column above it, under the
north-edge pins and the clock root. Both sides of the tracker keep a strip
that holds hub logic and carries the banks' wires up to the hub.

=================================================  ===========  =========  ========  =============  ==================
Run                                                Die (um)     7_cts WNS  8_grt WNS  GR overflow    Tightest
=================================================  ===========  =========  ========  =============  ==================
12 um channels beside the tracker                  512 x 320    -0.2       stopped   about 67,000   338% (293, 164)
24 um strips                                       536 x 335    +11.9      stopped   7,385          145% (310, 226)
requests and results through the north strips      536 x 335    -17.6      stopped   448            108% (316, 204)
north banks mirrored, pins next to the hub         536 x 335    -3.0       -121.4    3,010          126% (309, 227)
28 um strips, output gates fenced two deep         544 x 340    -88.3      -157.5    not read       109% (326, 205)
same, one gate deep                                544 x 340    +10.9      -53.6     1,040          109% (320, 202)
strips held to 40% cell density                    544 x 340    +32.0      -131.2    2,233          134% (197, 162)
bank pins two tracks apart over 42 um              544 x 340    +6.4       +6.5      19             107% (326, 194)
=================================================  ===========  =========  ========  =============  ==================

Overflow is the global router's remaining figure, in tracks. In the 12 um
channels the cut across the column beside the tracker met 1,729 nets
against about 1,100 free tracks on M3, M5 and M7 (M6 over the tracker is
its own), so the strips had to widen. At 24 um the hot spots moved to where
the requests entered the west channel mouth and the results left the east
one, so requests and results now use the strips north of the bank rows,
which lead straight into the hub. BISnp and BIRsp stay in the west mouth,
level with the tracker's west pins.

Mirroring the north banks put their pins next to the hub, but the south
banks' wires then crowded the strips more and missed setup on the way to
bank 3. Fencing the result output registers with the gates two levels in
front of them took the reorder buffers' read multiplexers along (1,313
cells) and missed by 99.8 ps at placement; one level (324 cells) keeps
``res_ready`` beside its pin and the read path free. Holding the strips to
40% pushed hub logic away from the banks and missed by 131 ps.

What remained sat in the gcells next to the banks' edges, where M4 was 112%
to 135% used. The bank placed its 403 pins one track apart in its 30 um
band, so every M4 track at its edge carried a pin. The bank now places them
two tracks apart over 42 um of its east edge, the band and the pocket east
of the data macros under the replacement macro. The bank itself routed
clean at +48.0 ps setup and +10.2 ps hold after the change, and the top's
global route then left 19 tracks over::

    [INFO GRT-9011] Tightest area (326.0, 193.8) (328.3, 196.1) um: 107% of what detailed routing can fill; 0.2% of the die is above 100%.

The first detailed route of the top stopped with DRT-0073 on the tracker's
126 north pins, which were off the top's M5 tracks because the tracker's
origin was only on the site grid. It now sits on a multiple of 0.432 um, and
the top routed with no violation. That first routed top read +26.2 ps at
``9_drt``. The flow then freed ``scan_en`` for slew repair and gained the
ECO stage, and the whole flow was run again on every level from an empty
build folder (eight threads). Its figures are these:

=============  ========  ==========  =========  ==========
Stage          WNS (ps)  TNS (ps)    Hold (ps)  Violations
=============  ========  ==========  =========  ==========
``6_resize``   -27.2     -37.7       +2.9
``7_cts``      -57.6     -3,242.0    +4.3
``8_grt``      -9.2      -35.4       +0.8
``9_drt``      -6.7      -6.7        -0.8       0
``10_finish``  -6.8      -6.8        -0.8
``11_eco``     +3.5      0           +5.6       0
=============  ========  ==========  =========  ==========

Global routing ended with 643 tracks over the adjusted capacity, all on
edges with free tracks, and the tightest gcell at 110%::

    [INFO GRT-9011] Tightest area (332.9, 201.8) (335.2, 204.1) um: 110% of what detailed routing can fill; 0.5% of the die is above 100%.

After fill the worst setup path ran inside a reorder buffer (``head_select``,
-6.8 ps) and the worst hold path from ``apb_pwdata[12]`` (-0.8 ps). The ECO
stage's combined repair took the level to +3.5 ps setup and +5.6 ps hold. In the same run the bank ended at +48.0 ps setup
and +10.2 ps hold, and the tracker at +34.0 ps and +1.6 ps, both with no
router violation. The sign-off runs on this layout are recorded in
``signoff_full.rst``.

The die grows from 0.150 to 0.185 mm2. The 28 um strips are not plain
channels, since hub cells cover a large share of them, and the floorplan
check counts them as strips.

.. image:: img/ailanthus_dir_routed.png
   :width: 70%
