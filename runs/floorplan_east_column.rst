East column, fixed outline and a bank of root gates
===================================================

Release 4 (5a51d82) put the chroma pair and ``u_vectors`` side by side across the middle of the core. The SRAM views block Metal1 to Metal4, so north-south nets and clock nets there were routed round them: its 20 longest signal nets came out at 1.75 times their half-perimeter after detailed routing, the clock trunk at 2.39 times, and these detours gave most of its setup, slew and capacitance failures and its latest clock pin (3.267 ns at slow). Its idle power in pass-through was 19.4% of full load, about 2.8 mW of it in the part of the clock tree that never stops. Four trial runs led to the flow of this record, each on 5 or 6 threads.

Run 1 and run 2: bank of gates, output port split
-------------------------------------------------

Run 1 placed the macros in the east column, fixed the outline, and moved every clock gate into a bank at the centroid of the registers. After the tree, 122 endpoints failed setup, nearly all gate enables::

    0* | ... |   -3.349 | ... |    122 | u_pix_in.g_entry\[4\].u_entry_gate.u_cell/GATE
    final | ... |   -0.479 | ... |     46 | u_pix_out.g_entry\[2\].u_entry_gate.u_cell/SCE

A gate in the bank sees its clock about 1.1 ns before its registers, and the enable nets now ran up to 1 mm to the bank on the drivers that placement had sized for short wires. The SCE failures were the flow's own constraint on ``scan_en``, which both sign-off modes hold by case analysis. Run 2 made ``scan_en`` a false path in the flow's SDC, as ``test_mode`` already was, and ran ``repair_design`` after the tree. Its global route had 0 overflow, but its longest nets were still 3.3 to 3.9 times their half-perimeter: the pixel output, split above and below the column, had put the output FIFO on both sides, and its select nets ran round the column. Routed and extracted (slow corner), run 2 had its latest ``clk`` pin at 3.037 ns in the output FIFO, a mean of 1.985 ns, ``reg_clk`` 0.072 ns from it, and setup at -1.09 ns. The output port went wholly above the column, and the input FIFO's entry gates, still 0.21 ns short after the tree, took their clock from the free-running branch beside their storage.

Run 3: SRAM input rows and the vector channel
---------------------------------------------

Run 3 added the SRAM input rows (``sram_input_rows.rst``) and placed every register on a macro pin at its pin edge. Global routing failed::

    Total          2028129        578233           28.51%             6 /  4 / 1179
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put 1,153 of its overflowing cells between x = 1,500 and 2,300 um and y = 500 and 900 um: the 60 um channel into which ``u_vectors`` faces, with 18 um of rows between the halos, its register rows and every one of its nets on their way west. Run 4 widened the channel to 100 um, which leaves 279 um of rows above and below the column, halos aside.

Run 4
-----

Run 4 is the flow of this commit. At global route it had 0 overflow, 227 antenna diodes and no antenna violation, 5.45 m of wire, and no setup violation left after the stage's repair. The lengths below are the global router's guides, and for release 4 and run 2 also the detailed routes, which came within 2% of them. Half-perimeters are between cell origins.

=================================================  =========  ==========  ==========
figure                                             release 4  run 2       run 4
=================================================  =========  ==========  ==========
20 longest signal nets, routed to half-perimeter   1.87       1.70        1.03
same, nets above twice their half-perimeter        13         11          0
12 longest clock nets, routed to half-perimeter    1.78       2.35        1.24
clock trunk to the bank, routed / half-perimeter   1,850 /    871 /       742 /
                                                   767 um     863 um      735 um
total wire at global route                         5.57 m     5.51 m      5.45 m
setup at placement, ideal clocks                   +0.330     +0.325      -0.057
setup after the tree, after repair                 n/a        -0.364      +0.124
gated branches at placement, slow                  2.032      1.873 to    1.763 to
                                                   (mean)     2.017       1.919
free-running sinks at placement, slow              n/a        1.368 to    1.232 to
                                                              1.540       1.479
=================================================  =========  ==========  ==========

Run 4's setup at placement is -0.057 ns on the vector memory's mask row, which the pin rows moved away from its logic, and the tree's repair mended it. With the clock built, the bank holds 87 gates of ``clk`` at (1,131, 843) um, the input FIFO's 8 gates hang on the free branch, and 297 ``sg13g2_buf_4`` equalize the gated branches. The routed figures of run 4 are in ``release_sixth.rst``.
