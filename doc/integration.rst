Ailanthus-DIR integration notes
===============================

Ailanthus-DIR is delivered as one hard block of 544 x 340 um in ASAP7. The
CXL transaction layer abuts its west edge, the media controllers sit across a
channel to the east, and the APB host and the scan controller connect on the
north edge. Port behaviour is specified in "Ailanthus-DIR interface". These
notes cover what the chip around the block must provide.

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

Every west and east port is sampled and driven on the rising edge of ``clk``,
so the logic on either side must be clocked from the same source. The block
assumes 330 ps of the period outside it on every west port, 420 ps on every
east port and 4 ns on the APB ports, counted from the clock at the block's
port registers. Both clock pins are on the north edge, ``clk`` at its centre
(x = 245 um).

Resets and start-up
-------------------

``rst_n`` is the core reset, shared with the CXL side, and ``apb_presetn`` the
APB reset. Both are active low and may be asserted asynchronously, in any
order and at any time. Each must be held low for at least 40 ns, which is the
time the APB side needs to see a core reset and leave its handshake idle
(derived in "Ailanthus-DIR specification", section Resets). What each reset
alone does is given in "Ailanthus-DIR interface", section Clocks and resets.

After ``rst_n`` rises, every bank clears its directory, and ``req0_ready`` and
``req1_ready`` rise about 520 cycles later (0.43 us). Until then, BISnp
credits and BIRsp are ignored. The CXL side must therefore return its initial
BISnp credits only after ``req0_ready`` or ``req1_ready`` has first risen.
Host copies, snoops and responses in flight when ``rst_n`` falls are lost, so
the CXL side drops its own state for the device with the same reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
     - Layers
   * - west
     - ``req*``, ``bisnp*``, ``birsp*`` (412 signals)
     - the 12 um channel mouth, y = 147 to 159 um
     - M2, M4, M6
   * - east
     - ``res*`` (196 signals)
     - the 12 um channel mouth, y = 147 to 159 um
     - M2, M4, M6
   * - north
     - ``apb_*``, ``scan_*``, ``clk``, ``rst_n`` (125 signals)
     - above the hub, x = 210 to 280 um
     - M3, M5

Inputs are timed with a ``BUFx2`` driver. Outputs are timed into 5 fF, and
the result outputs into 10 fF for the wire across the channel to the media
controllers. Over the banks the block uses M1 to M7, so chip routing may cross
it only above M7.

Supplies
--------

The block has one supply, VDD and VSS. Its supply pins are the M7 straps that
run north to south over the whole die. The partitions inside bring their
supplies out as M6 straps, which the M7 straps join. The chip's grid must
connect to every M7 strap from above. The specification's static IR drop of
2% per rail is met from those pins down, 1% in the top and 1% in each
partition, so the chip's own drop to the M7 straps comes on top of it. The
top's own cells drop 0.62% and the tracker 0.81%, with 381.6 mW in the
block at the typical corner. The sign-off analysis of the whole block reads
3.27%, because it feeds each partition's current in at the middle of the
partition's supply pins (see the run records).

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
two APB edges, so an access is expected to take two wait states (four APB
cycles). The master must accept any number of wait states. An access during a
core reset, to an unlisted address or of a refused write ends with
``apb_pslverr``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in`` / ``scan_out`` bits)
     - Level
   * - 0 to 7
     - banks 0 to 3, two chains each
   * - 8 to 11
     - transaction tracker
   * - 12 to 15
     - hub

The chains are mux-D, and the longest holds about 3,000 flops. In shift mode
``scan_en`` is 1 and both clocks run at 100 MHz in phase from one tester
clock. ``rst_n`` and ``apb_presetn`` must stay high throughout scan, because
the reset synchronizers are not scanned. In functional mode ``scan_en`` must
be held at 0. The scan ports are timed with 30% of the period outside the
block in every mode (3 ns in shift). Only functional operation and shift are
constrained, so capture runs at the shift frequency.

Hand-off views
--------------

The Makefile builds these views for each revision, the base design and the
change order, from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the merged layout, with the SRAM macros and both partitions' layouts
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and the M7 supply pins
   * - Liberty
     - one timing model per corner (SS 0.63 V 100 C, FF), written without a
       driving cell on the clock port so that the integrator's own driver
       applies
   * - netlist
     - Verilog of the whole block with its scan chains
   * - SPEF
     - parasitics of the top and of each partition, per corner
   * - SDC
     - one file per mode (functional and shift)
