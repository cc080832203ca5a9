Clock tree: gate placement, drive and chained gates
====================================================

The first routing run's tree missed the insertion limit of 2.7 ns by about 1.2 ns at the slow corner (``first_route.rst``). The trials below rebuilt only the tree, with ``clock_tree_synthesis`` and placement parasitics at the slow corner, on the placed database of the release run of commit c2f590c (77 clock gates, 10,640 ``clk`` sinks). Each took about 25 seconds.

Cause
-----

The latest register of the stock tree showed where the time went::

    u_comp.u_gate.u_cell/CLK      sg13g2_slgcp_1   arr 1.105 slew 0.135
    u_comp.u_gate.u_cell/GCLK     sg13g2_slgcp_1   arr 1.903 slew 0.937
    clkbuf_4_7_0_u_comp.gated_clk_regs/X           arr 3.090            at 1094.4  533.0
    clkbuf_6_31_0_u_comp.gated_clk_regs/A          arr 3.421 slew 0.634 at 1422.2 1345.7
    u_comp.u_luma_prev.span[121]$_DFFE_PP_/CLK     arr 3.879

Three things added up. The gate drove two branch roots up to 500 um apart with its single drive stage (0.8 ns of gate delay). The compensator's gated branch wandered across the die over eight levels, since its registers sit beside the P luma macros on the north edge, the N luma macros on the south edge and the blend at the east. And gates clocked by another gate (the fetch engines' row gates behind the compensator's gate, the search buffer's 32 row gates behind the search gate) came at the end of a first gated branch, so the tree builder delayed every other sink, the SRAM clock pins and the free-running registers too, to their latency with chains of up to 17 ``sg13g2_buf_16``.

Changes
-------

``flow/lib/clock_gates.tcl`` runs before the tree. It places every gate at the centre of its loads and gives it a ``sg13g2_buf_16`` beside it, which drives the branch. Clock nets are routed on Metal4 and Metal5 (``set_routing_layers -clock``) and the tree is built against that wire resistance (``set_wire_rc -clock -layer Metal4``), with buffers 400 um apart and balanced levels.

In the RTL, no gate is clocked by another gate any longer. A finer gate takes the free clock with its unit's enable folded into its own enable, and each fetch engine has a copy of its unit's gate beside its own registers. The synthesized netlist of commit 02dbc82 has 90 gates, all on ``clk`` or ``reg_clk``.

Figures
-------

``clk`` latency at the slow corner, all register and macro clock pins, placement parasitics, before timing repair:

==========================================================  ========  ========  ========  ==============
tree                                                        mean      min       max       setup WNS
==========================================================  ========  ========  ========  ==============
stock (cluster 8, buffers 200 um apart)                     3.443     3.087     3.902     -1.074
gates at their loads, driver beside, Metal4 wires, 400 um   2.719     2.437     3.289     -0.307
same, buffers 300 um apart                                  2.709     2.450     3.257     -0.306
same, buffers 500 um apart                                  2.724     2.408     3.216     -0.275
same, 400 um, clusters at most 100 um across                2.711     2.401     3.283     -0.343
==========================================================  ========  ========  ========  ==============

The buffer distance and the cluster diameter moved the mean by less than 0.02 ns, so the second row's settings were kept. In that tree the chained row gates of the search buffer received their clock at 1.83 ns against 1.0 ns for the unit gates, which set the latency that every other branch was delayed to. ``repair_clock_nets -max_wire_length 300`` after the tree was also tried, to cut the longest leaf nets (up to 1,355 um between a leaf buffer and a free-running register of ``pix_out``): it inserted 288 buffers in 143 nets and raised the mean to 3.50 ns, so it was not kept.

The RTL without chained gates was first built in the release run of commit 7594baa (90 gates, 10,644 ``clk`` sinks, 8 threads). Its tree stage, measured the same way on its ``4_cts.odb`` after the stage's timing repair:

==========================================================  ========  ========  ========  ==============  ==========
tree                                                        mean      min       max       setup WNS       hold WNS
==========================================================  ========  ========  ========  ==============  ==========
``clk``, commit 7594baa                                     2.400     2.112     2.665     +0.209          +0.099
``reg_clk`` after its 10 delay buffers                      2.389     2.317     2.422
==========================================================  ========  ========  ========  ==============  ==========

Without the chained gates every gated branch starts at about 1 ns, and the latest pin is now an SRAM clock pin delayed to the registers' latency. The margin to 2.7 ns is 0.035 ns at placement parasitics, so the routed and extracted figure decides.
