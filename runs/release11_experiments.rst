Release 1.1 changes at clock tree and global route
==================================================

Each change of release 1.1 was judged against release 1.0.1 (release 8, commit c1f0ada) at the clock tree, and the changes that touch the hold repair also at global route. Power is ``scripts/power/run.sh`` on the stage's database with placement estimates, each run's own gate-level activity of the testbench's three power runs and the typical corner, and ``scripts/power/parts.sh`` gives the parts. Release 1.0.1's own clock-tree database (``base/4_cts.odb`` of release 8) was measured the same way, so that every row compares like with like. The runs were made on worktrees of the branch that this commit merges, on 5 or 6 threads beside other work, from 12:00 to 15:30 on 2026-12-21. None of them was routed in detail, so no figure here is signed off.

=====  =======  ============================================================================================
run    commit   what it adds
=====  =======  ============================================================================================
1      a7e4bea  unit names, fanout trees with bisected leaves, clock leaves on ``sg13g2_buf_4`` up to 40 fF,
                the SRAM lead, the free-running root and the branch-affine scan walk
2      c615b56  the walk after the tree, leaves gathered within 120 um, ``sg13g2_buf_4`` up to 80 fF
3      e8784fa  the SRAM gates' own buffer, and a 0.2 ns lag on the SRAM write rows' branches
4      bdbe5c7  no write-row lag, every branch buffer sized by load, smaller fanout-tree buffers
5      3f6d886  the search's control copies, strong buffers sized by their wire from the bank, larger limits
6      092ac90  the fifteen clock gates, balancing to the first round's latest branch
7      fee6c61  the walk after the tree passing through repair buffers
8      1054b00  run 7's tree database, with the walk again on a first global route that the next commit adds
=====  =======  ============================================================================================

The changes
-----------

Unit names (run 1 on). Synthesis keeps each top-level unit whole until its cells are mapped and flattens the netlist afterwards, naming every cell after its unit (``flow/lib/synth.tcl``, ``flow/lib/registers.tcl``). The utilization after scan replacement rose from 54.16% to 54.32%, inside the floorplan check's band, with 11,273 flip-flops against 11,272.

Nets of large fanout (run 1 on). ``flow/lib/fanout_trees.tcl`` replaces the repair buffers that global placement strings on every net of more than 24 loads by a balanced tree: 199 nets, 4,812 repair buffers out and 4,621 tree buffers in (run 4). The trees of the resets and ``scan_en`` keep their nets through the clock tree and open them before global routing, because antenna repair stopped with ``ODB-0373 Attempt to connect iterm to dont_touch net`` on the first try.

Leaves and buffer sizes (runs 1, 2, 4 and 5). The leaves are gathered round seeds within 120 um instead of by bisection, and every buffer of a branch is sized by its estimated load. Offline on the same placement, bisection within 120 um gave 2,661 leaves (1,336 with one or two registers) and 160,163 um of leaf half-perimeter, and seeds within 120 um 1,917 leaves (337 small) and 180,234 um.

SRAM lead and the free-running root (runs 1 and 3, DR-26 and DR-30). The SRAM branches get no equalizing buffers and skip the bank's levels on a buffer of their own, and the free-running registers hang below a root of their own, brought to 0.1 ns before the gated target. The input FIFO's entry gates stay above the split. A lag of 0.2 ns on the SRAM write rows' branches (run 3) left the 359 hold buffers after the tree and their 263 endpoints exactly as in run 2, and was dropped.

Scan walk (runs 1, 2 and 7). The chains keep to one clock branch where they can when they are stitched (``flow/lib/chains.tcl``), and ``flow/lib/restitch.tcl`` walks them again by the clock arrivals after the tree. Release 1.0.1's hops between branches carried 1,490 of its 2,138 hold buffers (``runs/release11_baseline.rst``).

Search control copies (run 5). Each lane group registers its own copy of the horizontal and vertical pass flags, and the normalizer's two result multiplexers each get a copy of the lane select, 10 copies in all; three original bits became unread, so the net cost is 5 flip-flops. The larger chains of release 1.0.1 were on the search's buffer-read and span multiplexers, which no lane group owns, and the fanout trees took those.

Clock gates for registers that hold (run 6, DR-28). Fifteen gates in the bank, each on the free clock with its unit's enable folded in and open in test mode, replace the hold multiplexers of registers that load rarely: the eight lanes' results, the search sequencer's settings, the window writer's beat buffer and settings, the compensator's settings and the address rows of the chroma and vector memories. Utilization after scan replacement fell to 54.16%. In test mode each of these registers now loads at every capture edge where release 1.0.1 held it, so the proofs below hold the test enable low.

Figures at the clock tree
-------------------------

Placement estimates, typical corner, mW. Run 3 was measured for hold buffers only, and run 7 at global route.

========================================  =======  ======  ======  ======  ======  ======
part                                      1.0.1    run 1   run 2   run 4   run 5   run 6
========================================  =======  ======  ======  ======  ======  ======
clock: trunk, bank and gates              0.591            0.591   0.612   0.612   0.684
clock: gated branches' buffers            7.813            4.232   3.618   2.558   2.407
clock: free-running branch                0.845            0.318   0.289   0.235   0.250
clock: ``reg_clk`` tree                   0.081            0.096   0.092   0.095   0.092
clock: wire                               2.753            2.641   2.661   2.670   2.572
clock: sinks' clock pins                  17.741           17.618  17.614  17.456  16.247
sequential, other                         12.080           12.143  12.146  12.196  12.379
combinational                             7.700            7.757   7.767   7.815   7.784
hold buffers                              0.172            0.060   0.059   0.058   0.069
other buffers                             3.240            3.633   3.239   3.209   3.215
macros                                    4.219            4.219   4.219   4.219   4.218
full load, ``workload_3d``                57.233   54.459  53.307  52.317  51.124  49.919
pass-through, ``passthrough``             6.266    5.646   5.358   5.291   5.197   5.018
blanking, ``blanking``                    2.744    2.356   2.161   2.165   2.102   2.034
pass-through's cells over full load       11.6%    11.1%   10.7%   10.8%   10.9%   10.8%
blanking's cells over full load           5.2%     4.7%    4.4%    4.5%    4.5%    4.4%
clock buffers                             3,525    3,401   2,533   2,567   2,692   2,652
clock leaves                              2,779    2,726   1,949   1,955   1,953   1,978
hold buffers after the tree               1,472    876     359     362     370     390
utilization after scan replacement        54.16%   54.32%  54.32%  54.32%  54.34%  54.16%
========================================  =======  ======  ======  ======  ======  ======

Run 1's parts were not taken, only its totals. The gated branches' buffers fell from 7.81 to 2.41 mW: fewer leaves, small leaf buffers (1,636 of 1,978 leaves on ``sg13g2_buf_2`` in run 6) and strong buffers only where the wire needs them. In run 6 the sinks' clock pins fell by 1.21 mW at full load and 0.20 mW in pass-through, against about 0.53 mW that the register activity had estimated for the fifteen gates from the flip-flops' internal power alone, and the trunk and bank rose by 0.07 mW with the new gates. Run 6 also fixed the balancing target at the first round's latest branch, which had risen round by round in run 5 to 2.06 ns. The free-running branch's root left its registers 0.2 to 0.4 ns later than in release 1.0.1 (1.67 ns against 1.24 to 1.47 ns at slow after the tree, run 6). The sinks' clock pins, 16.2 mW, are now a third of full load. Both idle figures stay near 11% and 4.5% of full load while full load falls. Release 1.0.1's clock-tree estimate (57.23 mW) lies 0.44 mW above its routed figure from the same script (56.79 mW) and 0.89 mW above sign-off's (56.34 mW).

Hold buffers by cause
---------------------

``scripts/goals/hold_buffers.sh`` on each stage's database. After the tree the check puts no hold buffer of runs 2 and 3 on a scan hop, nor any of run 7's tree buffers when it is run on run 7's global route, but removing every hold buffer of run 7's tree database (below) left its worst hold misses at the fast corner on the pixel input's settings (``u_pix_in.input_cfg``, -0.22 ns, from the register port), on scan inputs of the compensator and the SRAM read rows (-0.17 ns) and on the SRAM inputs, so a buffer whose worst path now ends on a macro can have been inserted for a scan hop that shares its driver. Run 7's walk after the tree passes through repair buffers, where the earlier walks had stopped at the first buffered hop of each chain; it moved 10,994 of the 11,278 scan flip-flops. At global route the scan hops come back:

=====================================  ===================  ===================  ===================
cause                                  run 3, global route  run 5, global route  run 7, global route
=====================================  ===================  ===================  ===================
SRAM input hold                        359                  369                  388
launch from the free-running branch    1                    12                   2
other skew, over 0.1 ns                21                   37                   36
short paths at equal clocks            385 (373 on scan)    470 (465 on scan)    259 (254 on scan)
all                                    766                  888                  685
=====================================  ===================  ===================  ===================

The global route's clock wires move arrivals by more than a scan hop between branches can take under the 0.1 ns hold margin, so some hops that the walk after the tree had judged safe need buffers again. Release 1.0.1 had 1,689 hold buffers at the same stage. A third walk on a first global route, before the stage's own route and repair, stopped the stage with ``EST-0104 inconsistent parasitics state`` at its first repair in run 6, and again inside an incremental route. Estimating placement parasitics after the walk, so that the stage's own route starts from them, let it run (run 8, on run 7's tree database): 10,440 flip-flops moved, no hold buffer of the tree's repair stood on a scan hop, and the stage added 231 hold buffers where run 7's added 297, 619 in all, with setup at +0.067 ns after the repair against +0.045 ns. The walk on the global route is kept. The goal of at most 500 hold buffers is not met at global route by any run, and the ECO stage, which added 449 in release 1.0.1, has not been run.

Timing at global route
----------------------

Global-route estimates at the slow corner in ``func``, after the stage's repair unless a row says otherwise.

===========================================  ============  =======  =======  ============
figure                                       1.0.1         run 3    run 5    run 7
===========================================  ============  =======  =======  ============
overflow                                     0             0        0        0
setup before the stage's repair, flow SDC    no miss       -0.155   -0.625   -0.358
setup after it, flow SDC with 0.05 margin    no repair     +0.062   +0.050   +0.045
setup in ``func``                            +0.136                          +0.013
worst gate enable in the bank, setup         +0.27                           +0.02
``clk`` mean / latest insertion              1.740/2.103                     1.771/2.060
SRAM clock pins, latest                      1.838                           1.151
``reg_clk`` mean, apart from ``clk``         1.822, 0.082                    1.902, 0.131
hold buffers added at the stage              217           407      518      297
===========================================  ============  =======  =======  ============

``make buffer-series`` passed on runs 5 and 7 at global route: the longest reset series is 3 buffers, the longest control series 6 (``scan_en``: a port buffer, one ``sg13g2_buf_8``, three ``sg13g2_buf_4`` and one ``sg13g2_buf_1``) and the longest data series 5. The worst gate enable of run 7 comes from ``u_comp.blend_count`` through two fanout trees' ``sg13g2_buf_1`` leaves to the red-plane gate of ``u_comp.u_chroma_next``, not from a stall flag: the free-running root left the stall paths out of the worst five. The two trees' means lie 0.131 ns apart at this stage, against 0.2 ns allowed, because ``reg_clk`` was matched to ``clk`` on placement estimates.

Equivalence and bench
---------------------

``tests/equivalence/run.sh`` proves each changed unit equal to release 1.0.1's RTL (commit 65925ca) at its outputs on every cycle from reset, by k-induction with sby, each clock gate modelled as its latch and AND gate, as ``tests/mutant_proofs`` does. Registers pair by name, and each copy pairs with the bit it copies. The search, the window writer, the compensator and the memory wrappers passed at depth 4, each in 1 to 18 s. A copy with its input inverted failed at step 3, a beat-buffer gate enabled without its pop condition at step 1 and a lane result gate without ``last`` at step 1. A copy taken one stage early was only undecided at depth 4 and was not refuted within 900 s at depth 40, which the script counts as a failure. The proofs hold ``test_mode`` low for the gated units, and scan is outside them, since the RTL has no chains. The locked testbench passed every run on the changed RTL, and so did ``make four-state`` and ``make mutant-proofs``.

CI (``.ci/run`` with an empty HOME and ``NUM_CORES=4``) passed on a clean clone of 1a6eb19 in 1,160 s. Its sign-off run passed the mutant bars (2 of 2 items), but the changed RTL draws a different sample of mutants, and a new control mutant survives: ``rtl/comp_chroma_fetch.sv:266``, the high word's load condition ``flight[2] & flight_second[2]`` stuck at 1, so that ``span_high`` also takes the low word of a two-word row. If a one-word row never selects the high word and a two-word row always loads it again before ``span_valid``, the mutant is invisible at the unit's outputs. Neither premise has been checked, and no test or proof for the mutant has been written yet.

Trial build to the final layout
-------------------------------

``make signoff NUM_CORES=8`` was started on a clean clone of 3f4b7d0 (run 7's flow, without the walk on the global route) at 15:23 beside the other work, to see the stages after global routing. It repeated run 7 exactly through global route, and detailed routing ended with 0 violations. The figures below are the ECO's own and, for the final layout, ``flow/lib/eco_timing.tcl`` on the final database with the slow SPEF of ``make views``; sign-off had not finished when this record was written.

=========================================  ==================  ============  ============
figure, slow corner in ``func``            release 1.0.1       trial         trial
=========================================  ==================  ============  ============
routed, before the ECO                     +0.476              -0.659        TNS -1.778
after the ECO's first round                +0.522              -1.152        TNS -10.207
final layout                               +0.522 (sign-off)   -1.198        TNS -12.759
hold buffers added by the ECO's rounds     427 + 22            422 + 102
hold buffers in the final layout           2,138               1,209
=========================================  ==================  ============  ============

Sign-off on the same database (``signoff run signoff/memc.toml -j 8``, started by ``make signoff`` at 16:59) failed ``slack`` (setup -1.1981 ns at slow in ``func``, 31 of 23,235 endpoints, and ``s_axis_tready`` at -0.8366 ns) and ``rebuilt`` (the kept views are release 1.0.1's), and passed ``gatesim`` (24 of 24), ``equiv``, ``clocks`` (16 of 16), ``corners``, ``electrical`` and ``power`` among the checks that had ended when this record was written. Its power check's table of instances adds up to 49.64 mW at full load, against the goal of 50.7 mW and 56.34 mW for release 1.0.1.

The worst paths end at the compensator's plane gates in the bank (-1.20 and -1.03 ns), at ``u_comp.select_prev`` (-0.95 ns) and at ``s_axis_tready`` (-0.85 ns). Each passes two fanout trees, and between their levels the ECO's ``repair_design`` has strung ``sg13g2_buf_1`` fanout buffers: ``fanout33952`` drives 8 loads and 0.25 pF with a 1.58 ns slew, and ``fanout33956`` on the core reset's tree 0.29 pF with 1.83 ns. The trees' leaves and levels were made small in run 4 (``sg13g2_buf_1`` and ``sg13g2_buf_2``), which cut 0.39 mW at the clock tree but leaves slew to repair once the wires are extracted. Run 2's sizes (``sg13g2_buf_2`` at the leaves, ``sg13g2_buf_4`` or ``sg13g2_buf_8`` above) gave -0.495 ns at the tree against run 4's -1.564 ns. The flow of this commit therefore does not close timing after routing, and the release build needs the larger tree buffers, or trees that the ECO's repair leaves alone, judged through the ECO first. The ECO's own hold repair, about 520 buffers on extracted parasitics, keeps the count above the goal of 500 even with the walk on the global route.

Lane pipeline gates, not adopted
--------------------------------

A clock gate per SAD lane for its pipeline registers (185 flip-flops a lane) was built on top of run 5's RTL and measured on the bench only. On ``workload_3d`` a lane's pipeline stages hold rows that no later ``last`` capture uses on 31% (lanes 0 to 3), 39% (lane 4) and 48% (lanes 5 to 7) of the datapath edges, and a gate per lane, open while any of its four stages holds a live row, would close on 23 to 43% of them, about 1.2 mW of clock-pin power at full load by the register activity's figure per edge. The enable is an OR of ``first`` and ``last`` bits that the control pipeline already carries, because every window is exactly eight rows long. The locked testbench passed every run, and the utilization after scan replacement stayed at 54.34%. The proof of the search unit against release 1.0.1 was undecided at depth 20 after 844 s (base case passed, induction timed out), and only proofs of single lanes under a modelled block schedule passed, so the change is not in this commit.

Not done
--------

Only the trial build above was routed, repaired and judged by sign-off, and it misses setup, so its power of 49.64 mW is not yet a figure of a design that closes timing.
