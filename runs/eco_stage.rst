ECO stage on the routed database
================================

The second ECO trial on release 4 (``release_fourth.rst``) stopped after a first detailed-route pass with 568,924 violations. The cause was the extraction in the repair's own session. ``extract_parasitics`` rewrites the wire of every net in the database that it reads: on release 4's ``5_route.odb`` a count of the wire decoder's records gave, before and after one extraction:

==========================================  ==========  ==========
wire records                                before      after
==========================================  ==========  ==========
PATH                                        1,066,567   65,937
JUNCTION                                    0           95,875
ITERM                                       0           231,706
RECT (the router's minimum-area patches)    127,587     0
nets with extended points                   1,289       1,289
==========================================  ==========  ==========

The router read the rewritten wires back as diagonal or misplaced segments (DRT-1010 on the flow's small example block, ``Unsupported non-orthogonal wire``), and the lost patches gave 161,195 Metal2 minimum-area violations. The extended-point wires read back correctly, and the rip-up of those 1,289 nets was dropped. Every routing guide was present.

Each corner is now extracted in an OpenROAD session of its own by ``flow/lib/views.tcl`` (capacitance scaled by 1.12 at slow and 0.88 at fast, as for the hand-off views), and ``flow/lib/eco.tcl`` only reads the SPEF files. A round reads the routed database and its slow and fast SPEF, removes the fill, starts incremental global routing, gives far or crowded clock sinks buffers of their own, trims the ``reg_clk`` tree against the extracted ``clk`` mean, and runs ``repair_design``, setup repair and hold repair. It then legalizes with every unchanged cell locked, destroys the wires of each net whose pins changed or moved, routes incrementally, repairs antennas, puts the fill back, and fails, writing ``*_failed.odb``, if any router marker or antenna violation remains. The first round times its new nets without wires (EST-0027), so a second round repairs on the first round's own extraction. ``make signoff`` finishes the second round's database as the hand-off.

On release 4, in ``func`` with one corner a session (``make eco-timing``, 4 threads):

=======================================  ===============  ===============  ===============
figure                                   release 4        after round 1    after round 2
=======================================  ===============  ===============  ===============
setup worst / total at slow (ns)         -1.050 / -17.59  -0.117 / -0.178  +0.075 / 0.000
hold worst at fast (ns)                  -0.076           +0.090           +0.070
slew / capacitance violations at slow    85 / 90          21 / 8           13 / 5
slew / capacitance violations at fast    3 / 26           7 / 3            2 / 3
router markers / antenna nets            n/a              0 / 0            0 / 0
=======================================  ===============  ===============  ===============

Round 1 changed 643 cells (509 of them hold buffers) and routed 1,330 nets again, with 3,938, 591, 537 and 0 markers by pass, then 9 diodes and a second route to 0. Round 2 changed 36 cells and 66 nets (328, 58, 43, 3, 3, 0 markers). Each ``detailed_route`` call costs about 6.5 minutes of pin access and a 4-minute first pass however small the change, so a round takes 33 to 38 minutes on 4 threads. The kit's maximal DRC deck found 0 errors in the second round's GDS (819 s). In ``shift`` mode hold at fast went from -0.076 to +0.099 ns.

Left open by this trial: 13 slew and 5 capacitance violations at slow (a net at 3.31 ns against 2.51, two ``u_chroma_next`` address pins at 0.90 and 0.83 ns against 0.60, and ``u_vectors`` outputs at up to 0.10 pF against 0.06, which only a buffer at the pin can mend), the other DRC decks, LVS and the clock figures after the repair. The split of far clock sinks measured a macro's distance from its origin, which placed a buffer about 380 um from the ``A_CLK`` pins of two memories; the ECO now measures from the pin, and ``flow/lib/clock.tcl`` still measures from the origin. ``sta::max_fanout_violation_count`` crashed in ``CheckFanouts::check`` and is not used.
