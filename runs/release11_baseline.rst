Release 1.1 baseline
====================

Release 1.1 is judged against release 1.0.1, the build of commit c1f0ada (release 8, ``runs/release_eighth.rst``). The figures below were measured on that build's routed database (``final/6_final.odb``) with its extracted typical-corner parasitics and the gate-level activity that ``make idle-power`` wrote for the three power runs of the testbench. The scripts are ``scripts/power/parts.sh`` (``make power-parts``), ``scripts/goals/hold_buffers.sh`` (``make hold-buffers``), ``scripts/goals/buffer_series.sh`` (``make buffer-series``) and ``scripts/activity/run.sh`` (``make register-activity``). The two goal checks fail on this database, as they must.

Power by part
-------------

Typical corner, in mW. A clock net's switching is split between its wire and its load pins, and each pin's share goes to the cell that owns the pin. The sinks' clock pins carry the switching of the registers' and macros' clock-pin capacitance and the registers' internal power that their clock alone causes. That second part was taken from a second evaluation in which every register pin except the clock has zero activity. The macros' own internal power stays under macros. The parts add up to ``scripts/power/power.tcl``'s total within 0.001 mW, which is the single-precision sum that OpenSTA uses.

=========================================  ======  ===========  ===========  ========
part                                       cells   workload_3d  passthrough  blanking
=========================================  ======  ===========  ===========  ========
clock: trunk, bank buffers and gates       109     0.590        0.567        0.554
clock: gated branches' buffers             3,242   7.758        0.736        0.003
clock: free-running branch's buffers       241     0.829        0.811        0.797
clock: ``reg_clk`` tree                    61      0.081        0.081        0.081
clock: wire                                        2.589        0.596        0.324
clock: sinks' clock pins                   11,279  17.748       1.787        0.753
sequential, other                          11,272  11.993       0.736        0.019
combinational                              39,721  7.576        0.316        0.015
hold buffers                               2,138   0.212        0.127        0.098
other buffers                              7,284   3.195        0.333        0.053
ties and antenna diodes                    2,804   0.000        0.000        0.002
macros                                     7       4.219        0.094        0.006
total                                              56.789       6.183        2.704
=========================================  ======  ===========  ===========  ========

The clock tree and the registers' clock pins together take 29.6 mW of the 56.79 mW at full load. Sign-off's own figure for the same build is 56.34 mW, from its own simulation of the same run. The clock nets below the ports hold 79.3 pF of wire and 73.0 pF of load pins. Of the 2,779 leaf nets of the clock, 1,438 drive one or two registers, because the recursive bisection that groups the leaves cut between registers a few microns apart.

By unit, at full load. Flat synthesis left 53,218 of the 66,879 cells with a name from synthesis alone, nearly all of the logic, so this table is incomplete for release 1.0.1. The rule takes the first part of a cell's hierarchical name.

=================  ======  =========  ==========  ==========  ==========
unit               cells   area um2   power mW    sequential  clock pins
=================  ======  =========  ==========  ==========  ==========
``u_search``       4,933   312,155    22.933      9.656       13.177
no unit in name    53,218  552,329    20.036      0.072       0.035
``u_comp``         5,444   231,995    3.512       0.944       2.509
clock wire                            2.589
four luma SRAMs    371     620,372    5.725       0.813       0.759
``u_pix_out``      911     57,364     0.505       0.188       0.271
``u_win_write``    179     11,335     0.454       0.082       0.367
``u_pix_in``       585     36,823     0.303       0.171       0.101
``u_vec_post``     365     23,146     0.216       0.009       0.204
chroma SRAMs       501     312,472    0.302       0.043       0.158
``u_vectors``      158     80,722     0.094       0.015       0.060
others             214     13,361     0.121       0.001       0.107
=================  ======  =========  ==========  ==========  ==========

Hold buffers by cause
---------------------

The layout holds 2,138 hold buffers, all ``sg13g2_dlygate4sd3_1``: 1,472 from the repair after the tree, 217 at global routing and 449 in the ECO. Each is classified by the worst min-delay path through its output, with the flow's constraints (``constraints/memc_flow.sdc``, which time the scan paths) and extracted parasitics. Spread is the capture clock's arrival less the launch clock's.

=====================================  =======  =============  =========================  ===============
cause                                  buffers  on scan input  spread min / median / max  endpoint hold
=====================================  =======  =============  =========================  ===============
SRAM input hold                        574      0              -0.054 / -0.006 / 0.306    0.365 ns
launch from the free-running branch    71       66             0.116 / 0.195 / 0.331      -0.095 ns
other skew, over 0.1 ns                80       14             0.101 / 0.212 / 0.216      -0.108 ns
short paths at equal clocks            1,413    1,378          -0.050 / 0.033 / 0.100     -0.095 ns
=====================================  =======  =============  =========================  ===============

1,458 of the buffers stand on scan paths, from one flip-flop's output to the next one's scan input. The chains were stitched by location, so 4,786 of their 11,264 hops join registers of different clock branches, and 1,490 of those hops have a hold buffer in the final layout (976 after the tree), under the flow's hold margin of 0.1 ns. Of the 6,478 hops within one branch, 11 have one. The SRAM inputs, with a hold time of 0.365 ns at the fast corner and 0.96 ns at slow, are the second cause, and the free-running branch is a small one. ``make hold-buffers`` ends ``HOLD BUFFERS FAIL: 2138 hold buffers, at most 500``.

Buffers in series
-----------------

Every net that a cell other than a buffer drives is walked forward through its buffers. A reset net comes from the reset ports or the synchronizers, and a control net is ``scan_en``, ``test_mode`` or any other net that reaches at least 32 load pins. Clock nets are left to ``make clock-tree``.

=======  ======  ======  =======  ==========================================================================
class    nets    over 6  longest  longest series
=======  ======  ======  =======  ==========================================================================
reset    8       1       12       core synchronizer to ``u_search.control_q[58]``: 2 ``buf_2``, 10 ``buf_1``
control  187     22      94       ``scan_en`` port to 11,273 scan enables: 94 ``buf_1``
data     53,920  0       4        a 26-load net through 1 ``buf_2`` and 3 ``buf_1``
=======  ======  ======  =======  ==========================================================================

The other control nets over six are the clock gates' test enable (12), the search's ``control_q[445]`` and ``control_q[546]`` (11 each), ``control_q[441]`` and ``control_q[550]`` (9), eight more search and compensator control registers with 7 or 8, and ``s_axis_tvalid`` (7). ``make buffer-series`` ends ``BUFFER SERIES FAIL``.

Registers that hold
-------------------

``scripts/activity/run.sh`` binds a monitor into the locked testbench, built with Verilator on the RTL, that compares each register group (a register as declared, per instance, arrays as one group) with its value at the previous edge of its own clock. An edge counts as held only if no bit of the group changes. Its edge counts agree with release 1.0.1's gate-level activity within one edge for every group. A flip-flop's clock pin costs 0.0217 pJ an edge at the typical corner with its data unchanged, 2.6 uW when it is clocked on every edge.

===============  ======  ==============================  =================================
unit             flops   clock pins uW, full/pass/blank  on held edges uW, full/pass/blank
===============  ======  ==============================  =================================
``u_search``     4,899   7,246 / 0 / 0                   1,412 / 0 / 0
``u_comp``       3,415   1,349 / 440 / 0                 697 / 237 / 0
``u_vec_post``   364     99 / 0 / 0                      92 / 0 / 0
``u_pix_in``     575     54 / 38 / 26                    28 / 27 / 26
``u_pix_out``    896     149 / 123 / 44                  58 / 52 / 44
``u_regs``       191     9 / 9 / 9                       9 / 9 / 9
``u_win_write``  178     196 / 55 / 8                    166 / 43 / 8
SRAM wrappers    610     561 / 230 / 213                 151 / 204 / 213
stall and top    144     59 / 47 / 39                    39 / 38 / 39
all              11,272  9,722 / 943 / 340               2,652 / 610 / 340
===============  ======  ==============================  =================================

At full load 2.65 mW of clock-pin power falls on edges where a register holds. A gate in the bank costs 2.7 uW in each idle run and its branch buffers on each edge that it passes, so a set of gates one a register, over the eight lanes' results, the predictor rows, the winner, the sequencer's settings, the window writer's beat buffer and settings and the compensator's settings, saves about 0.72 mW at full load and costs 0.02 mW in pass-through and 0.05 mW in blanking, and frees 422 hold multiplexers. The search lanes' own pipeline (2,010 flip-flops, 5.1 mW of clock pins) mostly changes value on edges whose result is not used, which held edges do not capture.

The two power figures of this record are those of ``scripts/power/power.tcl``: 56.79 mW at full load and 13.90 mW for OpenSTA's clock group, where sign-off gives 56.34 and 13.67 mW.
