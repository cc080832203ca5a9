Release 4: own clock tree and kept registers
============================================

Release 4 is commit 5a51d82 built from a clean work folder with ``make signoff SIGNOFF_ARGS=--record NUM_CORES=6``: the clock tree of ``flow/lib/clock_tree.tcl`` (groups of 8 at the top), registers kept through synthesis for the comparison with the RTL, and 20% capacitance and slew margins in ``repair_design``.

================  ==========  ========================================================================
stage             time        result
================  ==========  ========================================================================
synthesis         1.3 min     105,203 cells (sign-off's count), 2,318,421 um2 with the macros
outline           --          2,204.64 x 1,576.26 um core, 53.93%
global placement  10.0 min
clock tree        3.3 min     3,391 buffers from the hook, gated mean 2.032 ns at slow (placement)
global route      14.6 min    0 overflow; setup +0.032 ns and hold +0.033 ns after repair
detailed route    35.2 min    0 markers; 1 antenna round
================  ==========  ========================================================================

The stage times were taken beside other runs on 15 cores.

Sign-off
--------

The whole sign-off run on the routed database (2026-12-20 12:54 to 14:55) finished every check in both modes and at the three corners, and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL memc (not signed off): 23 passed; failed: rtl, drc, parasitics, clocks; open: slack, electrical

The four failed checks failed only on their pending rows, which commit 5a51d82 still carried and under which nothing failed any more. The rows for DRC, parasitics, clocks and the comparison with the RTL are gone since.

===========  ======  =============================================================================
check        result  figure
===========  ======  =============================================================================
drc          pass    0 violations of the kit's decks (6,954 s); density not checked
lvs          pass    11 of 11
rtl          pass    6 of 6 with registers kept through synthesis (4 of 6 in release 3)
parasitics   pass    every loaded net annotated at the three corners
clocks       pass    clock-pin slew and port-register skew at every corner
slack        open    setup -1.050 ns (slow, func, 52 endpoints); hold -0.076 ns (fast), -0.025 ns (typical)
electrical   open    85 slew and 90 capacitance violations at slow, 3 SRAM-input slews at typical and fast
===========  ======  =============================================================================

The project's checks on the same database: the floorplan check and the scan shift (11,047 of 11,047 scan flip-flops through 8 chains) pass, the four-state simulation passes, the clock-tree check fails at the slow corner (``runs/clock_tree_own.rst``), and the idle-power check fails in pass-through, at 19.4% of full load against release 2's 14.3%, because the always-running part of the project's clock tree draws about 2.8 mW more (``runs/activity/README.rst``).

Detours around the middle macros
--------------------------------

The extracted wires of release 4 explain most of the gap to sign-off. Long nets were routed at about twice their half-perimeter: the root buffer's net to the centre buffer (767 um) over 1.83 mm, a four-pin data net of 885 um over 2.0 mm, although the block's detailed wire length (4.26 m) is below the global router's (5.57 m). The SRAM views block Metal1 to Metal4, so only Metal5, which runs east-west, crosses a macro. The vector memory and the chroma pair lie side by side across the middle of the core, from about x = 565 um to x = 2,060 um with a 75 um channel between them, so a north-south net in that range has to go round them. The failing setup path of release 4 crosses that band: ``u_comp.u_chroma_next.first_word[3]`` drives 211 fF (1.23 ns at slow), an ``sg13g2_xor2_1`` behind it 199 fF (2.57 ns) and an ``sg13g2_buf_1`` 319 fF (1.45 ns), where the global route had each of them under the repair's limit.

ECO trial
---------

``make eco`` on release 4 first stopped with DRT-1010 on 23 nets whose pins had not changed. Each of them had a wire that starts with an extended point, as do 1,289 nets of the block. With those nets routed again the router passed that stage, but its first pass over the patched block reported 568,924 violations, against about 20,000 in a full route, and the trial was stopped. The script also trimmed the ``reg_clk`` tree by 2 buffers to 0.069 ns from the extracted ``clk`` mean, and split 2 clock nets.
