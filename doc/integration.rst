Ailanthus-DIR integration notes
===============================

Ailanthus-DIR is delivered as one hard block of 544 x 340 um in ASAP7. The
CXL transaction layer abuts its west edge, the media controllers sit across a
channel to the east, and the APB host and the scan controller connect on the
north edge. Port behaviour is specified in "Ailanthus-DIR interface". These
notes cover what the chip around the block must provide, and which views
it gets.

Outline and pins
----------------

The die runs from (0, 0) to (544, 340) um, with the origin at the south-west
corner. The block has no pins on its south edge. Pins lie in four groups, each placed by the pin placer within
its range, so single pins can move between builds. Chip routing must take
the positions from the LEF of the revision it integrates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Range
     - Layers
   * - west
     - ``req*`` (164 signals)
     - y = 294.7 to 337.0 um, the strip north of the bank rows
     - M2, M4, M6
   * - west
     - ``bisnp*``, ``birsp*`` (248 signals)
     - y = 164.2 to 175.8 um, the mouth of the channel between the bank rows
     - M2, M4, M6
   * - east
     - ``res*`` (196 signals)
     - y = 294.7 to 313.2 um, the strip north of the bank rows
     - M2, M4, M6
   * - north
     - ``apb_*``, ``scan_*``, ``clk``, ``rst_n`` (125 signals)
     - x = 204.3 to 339.8 um, above the hub
     - M5

The block uses M1 to M7 everywhere, and the LEF blocks those layers over the
whole die, so chip routing may cross the block only above M7. The SRAM
macros inside come from the kit as abstracts only. Their cells in the GDS
are empty, so the chip's final merge must bring in the memories' own
layouts.

Supplies
--------

The block has one supply, VDD and VSS. Its supply pins are M7 straps,
0.544 um wide, that run north to south over the whole die at a pitch of
10.8 um for each net, with three more pairs over the centre line of each
bank column and one over the tracker's. The LEF lists every strap. The
partitions bring their supplies out as M6 straps, which the M7 straps
join. The chip's grid must connect to every M7 strap from above.

The specification allows 2% static drop on each rail, and the block takes
all of it from its M7 pins down: 1% in the top and 1% in each partition. The
chip's own drop to the M7 straps therefore comes on top of the 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - drop in ``dir_bank``
     - 0.37%
     - "Macro clock gating in the bank", section Sign-off
   * - drop in ``txn_tracker``
     - 0.71%
     - "Macro clock gating in the bank", section Sign-off
   * - drop in the top, at the partitions' supply pins
     - 0.76% (VDD), 0.72% (VSS)
     - "Clock balance of the partitions at the top", section Sign-off
   * - power of the whole block, TT, workload
     - 332.48 mW, within the specification's goal of 345 mW
     - "Clock balance of the partitions at the top", section Sign-off

The sign-off analysis of the whole block feeds each partition's current in
at one node in the middle of its supply pins, where in silicon a bank draws
it along each whole pin, so the top's figure is an upper bound for that
share. The record "Top grid: three centre pairs over each partition
column" gives the details.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 1.2 GHz
     - the DRAM clock of DDR5-9600 (4.8 GHz) divided by four, shared with the
       media controllers and the CXL transaction layer
   * - ``apb_pclk``
     - 100 MHz
     - the management clock, asynchronous to ``clk``
   * - both, in scan shift
     - 100 MHz
     - the tester, one clock driving both pins in phase

Every west and east port is sampled and driven on the rising edge of
``clk``, so the logic on either side must be clocked from the same source.
The top's clock tree and each partition's own tree are built, so the
Liberty view of the block carries the clock insertion delay to its port
registers. Both clock pins are on the north edge. The only crossings
between the two clocks are inside the block, each through a two-flop
synchronizer.

Resets and start-up
-------------------

``rst_n`` is the core reset, shared with the CXL side, and ``apb_presetn`` the
APB reset. Both are active low and may be asserted asynchronously, in any
order and at any time. Each must be held low for at least 40 ns, which is the
time the APB side needs to see a core reset and leave its handshake idle
(derived in "Ailanthus-DIR specification", section Resets). What each reset
alone does is given in "Ailanthus-DIR interface", section Clocks and resets.
The wire from ``rst_n`` to its synchronizers is bounded to one core period
and that from ``apb_presetn`` to one APB period. Neither has a hold or
removal check, because both are released through their synchronizers.

After ``rst_n`` rises, every bank clears its directory, and ``req0_ready`` and
``req1_ready`` rise about 520 cycles later (0.43 us). BISnp credits and BIRsp
are ignored until two cycles before then. The CXL side must therefore return
its initial BISnp credits, and send any BIRsp, only after ``req0_ready`` or
``req1_ready`` has first risen.
Host copies, snoops and responses in flight when ``rst_n`` falls are lost, so
the CXL side drops its own state for the device with the same reset.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port
registers, and give the time that the logic outside the block may take.
The minimum delay of every port is 0. The block meets hold on its inputs
with no delay outside, and its outputs may change as early as their
clock-to-output in the Liberty view allows, which the logic outside must
hold against.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside the block
     - Load
   * - ``req*``, ``bisnp*``, ``birsp*``
     - functional
     - ``clk``
     - 330 ps
     - 5 fF
   * - ``res*``
     - functional
     - ``clk``
     - 420 ps
     - 10 fF on the outputs
   * - ``apb_*``
     - functional
     - ``apb_pclk``
     - 4 ns
     - 5 fF
   * - ``scan_*``
     - functional
     - ``clk``
     - 250 ps (30%)
     - 5 fF
   * - every other port
     - shift
     - ``clk``, or ``apb_pclk`` for ``apb_*`` and ``scan_out[15]``
     - 3 ns (30%)
     - as in functional mode

Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver. The result outputs
see 10 fF for the wire across the channel to the media controllers. The
sign-off limits hold the constraints to these budgets at least, and the same
driver and loads. At sign-off of the present layout the top met setup by
+27.9 ps at SS and hold by +9.7 ps at FF, with 25.0 ps of skew between the
port registers. Flat timing of the whole hierarchy, where the budgets refer
to the mean clock arrival over every flop of the die, meets them too: the
top balances each partition's clock pin so that the partition's flops
arrive within 7 ps of its own ("Clock balance of the partitions at the
top").

Links
-----

A host must send all its requests on one request link, normally the link of
its port. Results of one link leave in the order of its requests, and a
CONFLICT_ACK is ordered behind the host's earlier GRANT only within its link.

The media controllers must keep the order of results on each link when they
pass them to the hosts. A host learns from the order of GRANT and
CONFLICT_ACK whether a snoop applied to its new copy. ``res*_ready`` may be
low in any cycle, and the block holds a result with ``res*_valid`` high and
its data unchanged until it transfers.

The BISnp links are credited. The block starts with no credits after
``rst_n`` and sends a snoop only while it holds one. The receiver returns one
credit per cycle in which ``bisnp*_credit`` is high, and may hold at most 63
credits returned beyond those it has used. The BIRsp links are always
accepted, two responses per link per cycle, and need no credits. A host's
snoops leave on the link that ``LINK_MAP`` names for it, so software must set
``LINK_MAP`` to match where each host is reached.

APB
---

The APB port is APB4 with a 12-bit byte address and 32-bit data. ``pstrb``
is honoured and ``pprot`` is ignored. ``APB_STATUS`` answers with no wait
states. Every other register lives in the core domain and is reached through
a handshake with two-flop synchronizers in both directions. The request
reaches the core within about 3 ns and its acknowledgement is seen on the next
two APB edges. The response is registered one edge later, so every access
takes three wait states (five APB cycles). The master must accept any number
of wait states. An access during a core reset, to an unlisted address or of a
refused write ends with ``apb_pslverr``.

Scan
----

The block has 16 mux-D chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
stitched by placement inside each level. Which levels each chain runs
through, and its length, are given in "Ailanthus-DIR specification",
section Scan. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz
in phase from one tester clock. The last hub chain ends on an APB-domain
flop, so ``scan_out[15]`` is timed against ``apb_pclk``. ``rst_n`` and
``apb_presetn`` must stay high throughout scan, because the reset
synchronizers are not scanned. In functional mode ``scan_en`` must be held
at 0. Only functional operation and shift are constrained, so capture runs
at the shift frequency.

Revisions
---------

The block is delivered in two revisions. The base revision is the design
as signed off. The second carries the change order ("Ailanthus-DIR
specification", section Change order). In it each bank leaves fenced hosts
out of the sharer test that the action decode reads, and masks a DEFER's
snoop vector with ``live_hosts``, so no BISnp is ever created for a fenced
host. The test is registered with each way's alone flag one stage ahead of
the decode (``runs/change_order.rst`` gives the reason), and an EVICT that
leaves only fenced sharers makes the line invalid, as the next sweep would. The change is an ECO on the
bank's layout, so both revisions have the same outline, pins, macros, power
grid and clock tree, and differ in the bank's logic only.

.. list-table::
   :header-rows: 1

   * - Level
     - Second revision
   * - ``dir_bank``
     - new GDS, netlist, Liberty and SPEF from the changed bank's layout;
       the same LEF
   * - ``txn_tracker``
     - the base files
   * - ``ailanthus_dir``
     - the base top's layout with the changed bank's GDS merged in; Liberty
       timed from the base top's database with the changed bank's views;
       the same LEF, netlist, SPEF and constraints

At the top the banks are instances of one hardened cell, so the top's own
netlist and parasitics do not change. Chip integration that has placed and
routed the base revision needs no change of its own for the second, beyond
taking the new GDS and timing again with the new Liberty.

Figures of the second revision, from the present runs ("Macro clock gating
in the bank", section Sign-off): the changed bank has +38.1 ps of setup at
SS and +8.5 ps of hold at FF, 0.37% of drop and 74.65 mW; the top with it
has +27.9 ps and +9.7 ps, 0.76% of drop and 332.54 mW ("Clock balance of
the partitions at the top", section Sign-off). Both end SIGNOFF PASS.

Hand-off views
--------------

``make handoff-base`` and ``make handoff-eco`` write the views of one
revision, and ``make handoff`` both. Each level's files go to
``build/handoff/REVISION/LEVEL/``, named after the level, and
``build/handoff/REVISION/manifest.txt`` lists every file with its SHA-256
and size in bytes. A level's files are written again whenever the content
of one of their sources changes. ``make handoff-eco`` needs the change
order's bank layout, and stops with the name of the first missing file
until that exists.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the merged layout, with the cells and, at the top, both partitions'
       layouts
   * - ``LEVEL.lef``
     - abstract with pins, obstructions on M1 to M7 and the supply pins
   * - ``LEVEL.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - one timing model per corner: SS at 0.63 V and 100 C, TT at 0.70 V and
       25 C, FF at 0.77 V and 0 C
   * - ``LEVEL.v``
     - the final netlist with its scan chains; the top's instantiates the
       partitions as cells
   * - ``LEVEL.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - parasitics of the level's own nets, the partitions' left to their own
       files
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the shift mode

Each Liberty view is written in a session of its corner alone, from the
functional constraints without their driving cells, so that the
integrator's own driver applies. The scan enable is left free in them, so
the views hold the shift arcs as well. The model writer leaves out
exceptions with ``-through`` or ``-to``, which in this block bound only the
crossings between the two clocks inside it.

The kit has one extraction rule set, and sign-off extracts with it at every
corner. Each corner's SPEF is therefore the same extraction, written under
that corner's name, and the corners differ only in their cell libraries.

The SDC files count port budgets from the mean clock arrival, which they
take from the helper of the sign-off tool (``/opt/signoff/sdc.tcl``). They
need ``clock_tree_built`` set to 1 once the clock tree is built.

Estimates
---------

The SRAM macros come with a typical Liberty view only. It is used at every
corner, with their cell delay derated by 10% both ways. Everything that
passes through a macro is therefore an estimate at SS and FF: the bank's
read stage and its setup path to a data macro's write data, the tracker's
macro paths, and every arc of the partitions' and the top's slow and fast
views that reaches them. The macros' power (6 mW for a ``fakeram_256x128``,
4 mW for the ``fakeram_256x64`` and 3 mW for a ``fakeram7_256x32``) is the
specification's, so the power and drop figures above are estimates as well.
