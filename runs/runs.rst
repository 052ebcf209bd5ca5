Layout runs
===========

Every run below used eight threads, the slow corner (SS, 0.63 V, 100 C, 5%
OCV, 25 ps setup uncertainty) for setup and the fast corner for hold. WNS,
TNS and hold are in ps, overflow in global-routing tracks, area is the cell
and macro area that the stage reports. The DRC count is the router's own
count after detailed routing.

==========================  ===========  ========  =========  =========  ========  =====  ===============  =============================
Run                         Stage        WNS       TNS        Hold       Overflow  DRC    Area (um2)       Record
==========================  ===========  ========  =========  =========  ========  =====  ===============  =============================
trial, ports and macros     6_resize     n/a       n/a        n/a        n/a       n/a    n/a              ``floorplan_trial.rst``
tracker, first netlist      8_grt        -46.1     -227.5     +0.1       6,587     n/a    11,957 (placed)  ``tracker_first.rst``
bank, SRAMs off the tree    7_cts        -334.9    -98,371    -629.5     n/a       n/a                     ``bank_first.rst``
bank, SRAMs on the tree     8_grt        +17.6     0          +8.0       163       n/a                     ``bank_first.rst``
bank, channel mouths kept   8_grt        +23.8     0          +8.6       60        n/a                     ``bank_first.rst``
top, tracker in the middle  6_resize     -154.8    -13,057    -10.9      n/a       n/a                     ``top_arrangement.rst``
top, hub band               6_resize     -627.0    -73,083    -9.5       n/a       n/a                     ``top_arrangement.rst``
top, tracker at north end   6_resize     -73.5     -932.7     -8.4       n/a       n/a                     ``top_arrangement.rst``
bank, second netlist        8_grt        +35.2     0          +7.8       91        n/a    15,398           ``bank_first.rst``
tracker, pins facing banks  8_grt        +18.1     0          +5.6       440       n/a    12,618           ``tracker_pins.rst``
top, outputs fenced         6_resize     -96.3     -96.3      -10.2      n/a       n/a    118,745          ``top_arrangement.rst``
bank, 2 um rows gap         8_grt        +11.6     0          +6.4       33        n/a    15,310           ``bank_first.rst``
top, new bank views         6_resize     -56.8     -217.0     -10.0      n/a       n/a    118,724          ``top_arrangement.rst``
bank, band spread           8_grt        +25.0     0          +6.0       5         n/a                     ``bank_routed.rst``
bank, channels kept free    10_finish    +22.8     0          +7.3       0         0      15,302           ``bank_routed.rst``
bank, inputs buffered       10_finish    +26.8     0          +5.6       1         0      15,298           ``bank_routed.rst``
tracker, new netlist 72 um  8_grt        +2.0      0          -0.2       3,981     n/a    13,863           ``tracker_width.rst``
tracker, 72 um at 58%       8_grt        -8.7      -48.6      +5.5       3,358     n/a                     ``tracker_width.rst``
tracker, 80 um              8_grt        +1.3      0          +0.2       915       n/a                     ``tracker_width.rst``
top, hub netlist of 09:38   6_resize     +16.6     0          -10.2      n/a       n/a    118,605          ``top_resynth.rst``
top, netlists of 09:55      6_resize     -32.3     -254.2     -10.4      n/a       n/a                     ``top_resynth.rst``
tracker, macro in corner    8_grt        +13.7     0          +1.2       661       n/a                     ``tracker_routed.rst``
tracker, M5 straps 10.8 um  10_finish    +14.7     0          -0.3       307       0      13,802           ``tracker_routed.rst``
bank, run again             10_finish    +45.1     0          +9.7       1         0      15,298           ``tracker_routed.rst``
top, routed views           6_resize     -36.2     -437.8     -9.5       n/a       n/a    120,235          ``top_routed_views.rst``
top, routed views, tree     7_cts        -157.8    -14,436.5  +0.1       n/a       n/a    121,024          ``top_routed_views.rst``
top, routed views, route    8_grt        n/a       n/a        n/a        166,042   n/a                     ``top_routed_views.rst``
bank, final build           11_eco       +48.0     0          +10.2      1         0      15,349           ``signoff_full.rst``
tracker, final build        11_eco       +34.0     0          +1.6       317       0      13,793           ``signoff_full.rst``
top, 28 um strips, final    11_eco       +3.5      0          +5.6       643       0      121,574          ``top_strips.rst``
top, every port buffered    11_eco       -25.1     -394.4     +7.6       949       0      121,386          ``signoff_full.rst``
top, result port ring       11_eco       +27.8     0          +4.6       65        0      121,121          ``top_result_port.rst``
top, port buffers kept      11_eco       +20.9     0          +4.3       75        0      121,218          ``top_result_port.rst``
top, tie buffers free       11_eco       +30.5     0          +4.7       66        0      121,071          ``top_result_port.rst``
top, centre straps          11_eco       +21.2     0          +5.8       26        0                       ``signoff_release.rst``
top, three centre pairs     11_eco       +29.9     0          +3.8       70        0                       ``top_centre_pairs.rst``
changed bank, mask in B4     12_change    -268.1    -178,427   +10.2      n/a       0                       ``change_order.rst``
changed bank, each way B4    12_change    -415.3    -318,596   +10.2      n/a       0                       ``change_order.rst``
changed bank, mask in B3     12_change    +19.8     0          +10.2      n/a       0                       ``change_order.rst``
changed bank, cells reused   12_change    +33.9     0          +10.2      n/a       0                       ``change_order.rst``
changed bank, base masters   12_change    +28.5     0          +10.2      n/a       n/a                     ``change_order.rst``
changed bank, VTs by WNS     12_change    +33.9     0          +10.2      n/a       0                       ``change_order.rst``
changed bank, VTs by path    12_change    +33.9     0          +10.2      n/a       0                       ``change_order.rst``
bank, margins in ps         11_eco       +45.7     0          +10.4      2         0                       ``token_ingress_margins.rst``
tracker, token rule         11_eco       +24.4     0          +9.1       175       0                       ``token_ingress_margins.rst``
top, hold 10 ps, route .25  8_grt        n/a       n/a        n/a        682       n/a                     ``token_ingress_margins.rst``
top, route at 0.15          11_eco       +12.1     0          +9.3       3         0                       ``token_ingress_margins.rst``
top, slew buffers           11_eco       +11.8     0          +9.3       3         0                       ``token_ingress_margins.rst``
changed bank, ps margins    12_change    +33.2     0          +10.4      n/a       0                       ``token_ingress_margins.rst``
bank, gated, outline grown  11_eco       +39.7     0          +9.1       n/a       0                       ``macro_clock_gating.rst``
top on the grown bank       11_eco       +5.6      0          +9.1       n/a       n/a                     ``macro_clock_gating.rst``
changed bank, grown base    12_change    -14.0     -17.8      +9.6       n/a       n/a                     ``macro_clock_gating.rst``
changed bank, VT by margin  12_change    +17.4     0          +9.6       n/a       n/a                     ``macro_clock_gating.rst``
bank, gated, outline held   11_eco       +43.6     0          +11.4      1         0                       ``macro_clock_gating.rst``
top, gated banks            11_eco       +21.1     0          +10.0      11        0                       ``macro_clock_gating.rst``
top, repeaters halfway      11_eco       +18.6     0          +10.0      n/a       n/a                     ``macro_clock_gating.rst``
top, slew margin, pin bufs  11_eco       +13.8     0          +9.7       3,154     0                       ``macro_clock_gating.rst``
changed bank, gated base    12_change    +17.4     0          +11.4      n/a       0                       ``macro_clock_gating.rst``
top, balance at the tree    7_cts        +18.2     0          +9.9       n/a       n/a                     ``top_clock_balance.rst``
top, balance at tree only   11_eco       +15.7     0          +10.1      32        n/a                     ``top_clock_balance.rst``
top, balance after route    11_eco       +15.1     0          +10.1      32        n/a                     ``top_clock_balance.rst``
top, partition clocks kept  11_eco       +13.7     0          +10.1      32        0                       ``top_clock_balance.rst``
==========================  ===========  ========  =========  =========  ========  =====  ===============  =============================

The rows "bank, final build", "tracker, final build", "top, centre
straps" and "changed bank, cells reused" are the state of release 1.0, built again
from an empty build folder by the release run (``signoff_release.rst``):
the partitions on the netlists of the frozen RTL (``c13e444``), the top on
those of ``a6edcda`` with the grid of ``5593927``, and the changed bank from
the change order's patches. The "changed bank" rows are the change-order
stage on the routed bank (``change_order.rst``), whose overflow column does
not apply since only the changed nets are routed again. The partitions'
hand-off files are byte-identical to those of the builds at ``c6cbf14`` and
``a30c164``. The rows "top, every port buffered", "top, result port ring"
and "top, port buffers kept" are the top's earlier states, each judged by a
whole sign-off run (``signoff_full.rst``, ``top_result_port.rst``). Every
level routes with no router violation, and the ECO stage ends with setup
and hold met. For each level the overflow column gives the tracks over the
adjusted capacity after the repair at ``8_grt``, all on gcell edges that
still had free tracks (for the last three top rows, the final count of that
stage's log), and WNS, TNS and hold are the ECO stage's. The area is movable
plus fixed instance area inside the core, the top counting the partitions
as macros.

Release 1.1's run (``signoff_release_1_1.rst``) built every level again
from an empty build folder at ``269245e`` and read the same ECO-stage
figures: bank +48.0/+10.2, tracker +34.0/+1.6, top +29.9/+3.8 ("top,
three centre pairs") and changed bank +33.9/+10.2 ("changed bank, VTs by
path"), WNS and hold in ps.

Earlier rows kept their own state: the partitions then stopped at
``10_finish``, and the top's global route of "top, routed views, route"
stopped at 166,042 tracks of overflow in the 1.2 um gaps between the
tracker and the banks. Hold before the tree is with ideal clocks.

Placed layouts
--------------

.. image:: img/dir_bank_placed.png
   :width: 45%

.. image:: img/txn_tracker_placed.png
   :width: 15%

.. image:: img/ailanthus_dir_placed.png
   :width: 60%

The six rows from "bank, margins in ps" to "changed bank, ps margins" are
release 1.1's last layout, with repair margins in ps, the tracker's token
rule and the hub's deeper ingress queues (``token_ingress_margins.rst``);
the tracker's layout is unchanged since. The row "top, hold 10 ps, route .25" is
the global route that failed before any repair, with 682 edges over
capacity; the top now routes at an adjustment of 0.15.

The rows from "bank, gated, outline grown" on are the bank with its macro
clock gates (``macro_clock_gating.rst``). The first four stood on a bank
outline one row taller, which the floorplan no longer allows. "top,
repeaters halfway" was judged at the ECO stage only, in a scratch copy.
The top's overflow column for "top, slew margin, pin bufs" is the global
route before its repair, which the detailed router then closed with no
violation.

The last four rows are the top's partition clock balance
(``top_clock_balance.rst``), all on one global route, whose final count
the overflow column gives. The present layout is "bank, gated, outline
held", "changed bank, gated base", "tracker, token rule" and "top,
partition clocks kept".

Routed layouts
--------------

.. image:: img/dir_bank_routed.png
   :width: 45%

.. image:: img/txn_tracker_routed.png
   :width: 15%

.. image:: img/ailanthus_dir_routed.png
   :width: 60%

.. image:: img/dir_bank_eco_routed.png
   :width: 45%
