Change order as an ECO
======================

The second revision applies ``eco/rtl.patch`` to a copy of the sources
(``make eco-src``): in B4 the hit way's sharers are ANDed with
``live_hosts`` and with all but the requester, and the bank is alone when
nothing is left, so a hit whose live sharers are gone is granted in its own
way and a pending hit still gets RETRY. ``make eco`` synthesizes the copy,
extracts the patch against the routed base bank (``scripts/eco``), applies
it to a copy of the base database in ``flow/stages/12_change.tcl``, routes the
changed nets, writes views and GDS, assembles the base top with the changed
bank, and proves the routed netlist equal to the changed RTL.

Where the mask goes
-------------------

The first two forms of the change took the mask in B4, as the specification
places it, and both missed setup at SS in the layout flow's report of the
change-order stage:

* The live-sharer test behind the hit way's sharer mux reused the base's
  gates for the DEFER snoop mask (an OA332 and an OA211 behind the hit flags,
  270 ps together) and put the test ahead of the whole action decode, which in
  the base starts from a registered flag. Worst path: ``hit_flag`` of way 0,
  the two reused gates and four patch cells, into a way's update register.
* A test of each way beside its hit flag took the live mask from the bank's
  ``live`` register, whose net the base had buffered for the sweep through a
  chain of five small inverters (``live[1]`` at 417 ps, the mask at 797 ps).
  With the 430 ps of decode that follow ``hit_alone``, no sizing closes that.

The third form takes the mask in B3, in the flag that each way already
registers for ``alone``: the control's ``check_host`` now holds the requester
and every host that is not live, so a way is alone when its sharers are all
among them. The decode reads that flag as in the base design, and the DEFER's
snoop vector is masked with ``live_hosts`` in B4. A fence in the one cycle
between the two samples is harmless, because the tracker ANDs its outstanding
masks with the live hosts every cycle. The same flag also decides EVICT and
WRITEBACK, so a line whose live sharers are gone becomes invalid there, as the
next sweep would make it. The protocol models take that rule
(``eco/murphi.patch``).

===============================  ==========  ========  ============  ===========
Form                             Added       Removed   Setup, SS     Hold, FF
===============================  ==========  ========  ============  ===========
B4, behind the hit way's mux     42          10        -268.1 ps     +10.2 ps
B4, a test in each way           98          8         -415.3 ps     +10.2 ps
B3, in each way's alone flag     194         189       +19.8 ps      +10.2 ps
===============================  ==========  ========  ============  ===========

The patch of the third form rebuilds each way's alone cone, because
synthesis of the base merged the host decode into those cones (AO32 and
AO221 gates over the sharer and host bits). That costs more cells than the
specification's estimate of about 50, within its limit of 200. The removed
cells are listed as exceptions of the frozen placement, by
``scripts/eco/frozen_except.py`` from the patch report.

Results
-------

================================  ==========================================
Step                              Result
================================  ==========================================
Changed observation points        32 of 5,651 (16 alone flags, 16 snoop
                                  bits), every unchanged one proved
Patch                             194 cells, 189 base cells dead, 32 pins
                                  reconnected, 121 s
Layout stage                      63 dead cells wired again in place, 16
                                  buffers: 147 cells added, 126 removed, 0
                                  moved, 521 nets routed again, 0 router
                                  violations
Equivalence, routed bank          EQUIVALENT, 7 s (``make equiv-eco``)
Setup at SS, layout flow report   +33.9 ps
Hold at FF, layout flow report    +10.2 ps
================================  ==========================================

The first sign-off run of the third form (patch cells placed new, no
buffers) passed frozen, equivalence and slack, but electrical failed on the
patch's gates::

    fail slew/func/SS: 119 pins over; worst eco_g32/B1 0.3869 ns (at most 0.32), eco_g22/B1 0.3867 ns (at most 0.32)
    fail capacitance/func/FF: 7 pins over; worst eco_g30/Y 32.56 fF (at most 23.04), eco_g19/Y 31.77 fF (at most 23.04)

The 16 mask bits each run to every way (about 20 loads), and the patch drives
them with copies of small base gates (AOI21x1, 23 fF at most). Buffering them
alone would have taken the count to 210. So the stage now wires removed base
cells again where a new cell of the same function and size wants to sit
within 20 um (their old cones lay beside the same ways), and spends the cells
saved on one BUFx4f for each net with more than ten loads. A first try that
kept the removed cells' RVT masters missed setup by 10.3 ps on a way's alone
flag, so the reused cells take the patch's threshold voltage.

Both reference models follow the changed EVICT rule. The bank bench's model
of the change was first written by the RTL's integrator to take the alone test
from the live hosts of B3, as the RTL does, after the bank bench's ``random``
run with seed 1 had failed on the changed RTL twice: first where an EVICT
freed a way whose only other sharer was fenced (``expected {... way 6 ...}``
against way 5, cycle 722), then where a fence fell between B3 and B4
(``DEFER`` against ``GRANT``, cycle 2574).

That model was then replaced by one written from the specification alone, by
an author who had read neither the RTL nor the mutants. The specification's
"Change order" section now states which two samples of ``live_hosts`` a
lookup uses and what a fence between them does (DEFER with a snoop vector
without the fenced host, then COMPLETE), and a new run of the bank bench,
``test=fence_window``, asserts exactly that. It fences a host so that its
change is registered one edge after the lookup's read (granted in the hit
way, no allocation), two edges after (DEFER, snoop vector empty when the
fenced host was the only other sharer, reduced to the third sharer when there
is one, then COMPLETE) and three edges after (DEFER with the fenced host
snooped), 12 cases in each phase, the read edge taken from the bench's own
prediction and checked against the data macros' read pins. With the
Verilator build of the second revision's bank bench, every run of the bank
configuration's list and ``test=fence_window`` in both phases pass; on the
base bank ``test=fence_window`` fails as it should (cycle 562, snoop vector
``0020`` where the change gives ``0000``), and with one expected value
flipped it fails on the changed bank. The new model found no disagreement
with the RTL. Where the specification leaves room, the model takes a hit of
READ S whose other sharers are all fenced as a miss (sharers become the
requester alone), treats WRITEBACK as EVICT, and leaves a victim's snoop
mask and the completions unmasked, and the RTL agreed in every run.

Counting the change
-------------------

The specification's limit counts cells added or moved, at most 200 per bank.
Sign-off's frozen check reports every kind of change against the base bank's
DEF. A removed base cell that the stage wires again keeps its name and place,
so it counts neither as added nor as removed; where it carries another master
than in the base, it counts as resized. The stage first gave every reused cell
the patch's threshold voltage, which made 60 of the 63 resized and 207 cells
changed for a reader who counts those too. The stage now routes with the
patch's masters, then gives each reused cell its base master back and keeps it
only where every path through the cell keeps at least the base bank's worst
setup slack in the flow (+48.0 ps, from the base's ``11_eco`` report). A master
swap drops the parasitics at the cell's pins, so the stage reads the extraction
again and times every restored cell once more, in rounds, until none falls
below. The threshold voltages of a cell share every shape but the implant, so
no wire moves.

Two earlier tries did not hold the margin. Routing with the base masters lost
5.4 ps in the flow (+28.5 ps), because the router took other pin accesses.
Keeping a base master wherever the worst slack of the whole change stayed at
+33.9 ps kept 49 of 60, but it was judged on timing that the swap had left
without parasitics at those pins, and sign-off's setup slack fell from +54.5 to
+43.8 ps (``--only slack``; worst path into way 12's alone flag through three
restored RVT gates).

=====================  ==============  ===============  ======================
Figure                 Before          Now              Limit
=====================  ==============  ===============  ======================
``cells_added``        147             147              200 with moved
``cells_moved``        0               0                200 with added
``cells_resized``      60              36               not limited
Added, moved, resized  207             183              200 (a reader's count)
``cells_removed``      126             126              not limited
``nets_rerouted``      818             818              not limited
Setup, sign-off, SS    +54.5 ps        +54.5 ps
Hold, sign-off, FF     +9.8 ps         +9.8 ps
Setup at SS, flow      +33.9 ps        +33.9 ps
Hold at FF, flow       +10.2 ps        +10.2 ps
=====================  ==============  ===============  ======================

"Now" comes from ``signoff run signoff/dir_bank_eco.toml --only
frozen,equiv,parasitics,slack,electrical,corners`` on the layout of this stage
(``figures: cells_added=147 cells_removed=126 cells_resized=36 cells_moved=0
nets_rerouted=818``, ``setup_slack_ns=0.054453 hold_slack_ns=0.009799``, every
item passed), and "Before" from the release run of ``8547397``. The stage log
reads::

    eco: 63 removed cells used again, 16 nets buffered
    eco: 147 cells added, 0 moved, 126 removed, 521 nets routed again
    eco: base worst slack 48.0, 60 reused cells differ, 24 keep their base masters, worst slack 33.9

The stage's 521 are the nets whose pins changed, whose wires it removes
before routing. Sign-off's 818 count every net whose wires differ from the
base. ``scripts/def_net_changes.py`` on the two DEF files splits them: 210
new nets and 309 nets with other pins (519, two fewer than the stage counts
before routing, which this comparison does not explain), 111 nets whose pins
are the same but whose wires the router moved while it cleared the new
wires' spacing, and 189 nets that left with the removed cells. Those add up
to 819, one more than sign-off reports.

The bench with the change (``eco/bench.patch``) passes all runs of the top
bench on the changed RTL (``signoff run signoff/ailanthus_dir_eco.toml --only
bench``, 14 of 14 items), with lookups per cycle 2.000, idle latency 11
cycles and 6.79 sweep cycles per set. The protocol models with the change
pass every run, and each naive rule still gives its counterexample
(``make model-eco``).
