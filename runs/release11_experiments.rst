Release 1.1 changes at clock tree and global route
==================================================

Each change of release 1.1 was judged against release 1.0.1 (release 8, commit c1f0ada) at the clock tree, and the changes that touch the hold repair also at global route. Power is ``scripts/power/run.sh`` on the stage's database with placement estimates, each run's own gate-level activity of the testbench's three power runs and the typical corner, and ``scripts/power/parts.sh`` gives the parts. Release 1.0.1's own clock-tree database (``base/4_cts.odb`` of release 8) was measured the same way, so that every row compares like with like. The runs were made on worktrees of the branch that this commit merges, on 5 or 6 threads beside other work, from 12:00 to 15:30 on 2026-12-21. None of them was routed in detail, so no figure here is signed off.

The changes
-----------

Unit names (run 1 on). Synthesis keeps each top-level unit whole until its cells are mapped and flattens the netlist afterwards, naming every cell after its unit (``flow/lib/synth.tcl``, ``flow/lib/registers.tcl``). The utilization after scan replacement rose from 54.16% to 54.32%, inside the floorplan check's band, and the flip-flops stayed at 11,273.

Nets of large fanout (run 1 on). ``flow/lib/fanout_trees.tcl`` replaces the repair buffers that global placement strings on every net of more than 24 loads by a balanced tree: 199 nets, 4,812 repair buffers out and 4,621 tree buffers in (run 3). The trees of the resets and ``scan_en`` keep their nets through the clock tree and open them before global routing, because antenna repair stopped with ``ODB-0373 Attempt to connect iterm to dont_touch net`` on the first try.

Leaves and buffer sizes (runs 1, 2, 3 and 4). The leaves are gathered round seeds within 120 um instead of by bisection, and every buffer of a branch is sized by its estimated load. Offline on the same placement, bisection within 120 um gave 2,661 leaves (1,336 with one or two registers) and 160,163 um of leaf half-perimeter, and seeds within 120 um 1,917 leaves (337 small) and 180,234 um.

SRAM lead and the free-running root (runs 1 and 3, DR-26 and DR-30). The SRAM branches get no equalizing buffers and skip the bank's levels on a buffer of their own, and the free-running registers hang below a root of their own, brought to 0.1 ns before the gated target. The input FIFO's entry gates stay above the split. A lag of 0.2 ns on the SRAM write rows' branches (run 3 only) changed neither the number of hold buffers nor their endpoints, and was dropped.

Scan walk (runs 1 and 2). The chains keep to one clock branch where they can when they are stitched (``flow/lib/chains.tcl``), and ``flow/lib/restitch.tcl`` walks them again by the clock arrivals after the tree. Release 1.0.1's hops between branches carried 1,490 of its 2,138 hold buffers (``runs/release11_baseline.rst``).

Search control copies (run 4). Each lane group registers its own copy of the horizontal and vertical pass flags, and the normalizer's two result multiplexers each get a copy of the lane select, 10 copies in all; three original bits became unread, so the net cost is 5 flip-flops. The larger chains of release 1.0.1 were on the search's buffer-read and span multiplexers, which no lane group owns, and the fanout trees took those.

Clock gates for registers that hold (run 5, DR-28). Fifteen gates in the bank, each on the free clock with its unit's enable folded in and open in test mode, replace the hold multiplexers of registers that load rarely: the eight lanes' results, the search sequencer's settings, the window writer's beat buffer and settings, the compensator's settings and the address rows of the chroma and vector memories. Utilization after scan replacement fell to 54.16%. In test mode each of these registers now loads at every capture edge where release 1.0.1 held it, so the proofs below hold the test enable low.

Figures at the clock tree
-------------------------

Placement estimates, typical corner, mW. Run 1 is the unit names, the fanout trees with bisected leaves, leaves on ``sg13g2_buf_4`` up to 40 fF, the SRAM lead, the free-running root and the branch-affine walk. Run 2 adds the walk after the tree, leaves gathered within 120 um and ``sg13g2_buf_4`` up to 80 fF. Run 3 adds the SRAM gates' own buffer, load-sized buffers at every level and smaller fanout-tree buffers. Run 4 adds the search's control copies, the strong buffers sized by their wire from the bank and larger load limits. Run 5 adds the fifteen gates and balances to the first round's latest branch.

========================================  =======  ======  ======  ======  ======  ======
part                                      1.0.1    run 1   run 2   run 3   run 4   run 5
========================================  =======  ======  ======  ======  ======  ======
clock: trunk, bank and gates              0.591            0.591   0.612   0.612
clock: gated branches' buffers            7.813            4.232   3.618   2.558
clock: free-running branch                0.845            0.318   0.289   0.235
clock: wire                               2.753            2.641   2.661   2.670
clock: sinks' clock pins                  17.741           17.618  17.614  17.456
sequential, other                         12.080           12.143  12.146  12.196
combinational                             7.700            7.757   7.767   7.815
hold buffers                              0.172            0.060   0.059   0.058
other buffers                             3.240            3.633   3.239   3.209
macros                                    4.219            4.219   4.219   4.219
full load, ``workload_3d``                57.233   54.459  53.307  52.317  51.124
pass-through, ``passthrough``             6.266    5.646   5.358   5.291   5.197
blanking, ``blanking``                    2.744    2.356   2.161   2.165   2.102
pass-through's cells over full load       11.6%    11.1%   10.7%   10.8%   10.9%
blanking's cells over full load           5.2%     4.7%    4.4%    4.5%    4.5%
clock buffers                             3,525    3,401   2,533   2,567   2,692
clock leaves                              2,779    2,726   1,949   1,955   1,953
hold buffers after the tree               1,472    876     359     362     370
========================================  =======  ======  ======  ======  ======  ======

The gated branches' buffers fell from 7.81 to 2.56 mW: fewer leaves, small leaf buffers (1,633 of 1,953 leaves on ``sg13g2_buf_2`` in run 4) and strong buffers only where the wire needs them. The free-running branch's root left its registers about 0.4 ns later than in release 1.0.1. The sinks' clock pins, 17.5 mW, are now a third of full load and are not touched by the tree. Both idle figures stay near 11% and 4.5% of full load while full load falls. Release 1.0.1's clock-tree estimate (57.23 mW) lies 0.44 mW above its routed figure from the same script (56.79 mW) and 0.89 mW above sign-off's (56.34 mW).

Hold buffers by cause
---------------------

``scripts/goals/hold_buffers.sh`` on each stage's database. After the tree, runs 2 to 5 have no hold buffer on a scan hop that the check finds as such. Removing every hold buffer of run 3's tree database showed that most of them still served scan hops from the SRAM rows, whose worst path through the buffer now ends on the macro, so the cause column reads SRAM input for them. At global route the scan hops come back:

=====================================  ==================  ==================
cause                                  run 3, global route  run 4, global route
=====================================  ==================  ==================
SRAM input hold                        359                 369
launch from the free-running branch    1                   12
other skew, over 0.1 ns                21                  37
short paths at equal clocks            385 (373 on scan)   470 (465 on scan)
all                                    766                 888
=====================================  ==================  ==================

The global route's clock wires move arrivals by more than a scan hop between branches can take under the 0.1 ns hold margin, so the hops that the walk after the tree had judged safe need buffers again. Release 1.0.1 had 1,689 hold buffers at the same stage.

Timing at global route
----------------------

Run 3's global route had no overflow, setup at -0.155 ns before the stage's repair and +0.062 ns after it, and 407 hold buffers added. Run 4's had no overflow, -0.625 ns before repair and +0.050 ns after it, and 518 hold buffers added. ``make buffer-series`` passed on run 4's global route: the longest reset series is 3 buffers, the longest control series 6 (``scan_en``) and the longest data series 5.

Equivalence and bench
---------------------

``tests/equivalence/run.sh`` proves each changed unit equal to release 1.0.1's RTL (commit 65925ca) at its outputs on every cycle from reset, by k-induction with sby, each clock gate modelled as its latch and AND gate, as ``tests/mutant_proofs`` does. Registers pair by name, and each copy pairs with the bit it copies. The search, the window writer, the compensator and the memory wrappers passed at depth 4, each in 1 to 18 s. A copy with its input inverted failed at step 3, a beat-buffer gate enabled without its pop condition at step 1 and a lane result gate without ``last`` at step 1. A copy taken one stage early was only undecided at depth 4 and was not refuted within 900 s at depth 40, which the script counts as a failure. The proofs hold ``test_mode`` low for the gated units, and scan is outside them, since the RTL has no chains. The locked testbench passed every run on the changed RTL, and so did ``make four-state`` and ``make mutant-proofs``.

Not done
--------

No run was routed in detail, repaired by the ECO or extracted, so neither the final number of hold buffers nor sign-off's power is known. Release 1.0.1's ECO added 449 hold buffers to its 1,689 after global routing.
