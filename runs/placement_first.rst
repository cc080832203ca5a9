First placement
===============

Runs: ``make place`` on 2026-12-19 and 2026-12-20, on the RTL of commit 6936702 (the last two runs, at 23:35 and 00:17, gave identical figures). Eight threads.

The first full-size placement decided four things in the floorplan and the flow.

Grid. With Metal5 straps across the whole core, the grid generator stopped::

    [ERROR PDN-0179] Unable to repair all channels.

The Metal1 rails run parallel to Metal5, so the core grid drops from the rails straight to the TopMetal1 straps, and Metal5 straps, each over a rail of its own net, cross the SRAMs' vertical Metal4 supply pins in a grid over each memory. This departs from the plan's Metal5 straps over the whole core.

Halos. Hard placement blockages around the macros made the macro placer fail (MPL-0065), so the 20 um halos are set on the macros themselves, and blockages are made only for channels narrower than 40 um.

Capture rows. A fence for each wrapper's read-data registers at the macro's pin edge made global placement diverge at three and at six rows of registers::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The committed floorplan has no fence. Timing-driven placement brings the capture rows to the pin edges instead.

Test inputs in the flow. With ``scan_en`` and ``test_mode`` under case analysis in the flow's SDC, ``scan_en`` kept its 10,826 loads unbuffered and ``test_mode`` broke the slew limit (2.86 ns against 2.51). The flow's own SDC therefore leaves ``scan_en`` free with the 3.3 ns budget and cuts ``test_mode``; the sign-off SDCs hold both by case analysis.

Result at placement, slow corner, func, 5% derates, 0.25 ns uncertainty, ideal clocks::

    slow: setup worst -0.098 ns, total -0.274 ns; hold worst -0.439 ns
    fast: setup worst 2.521 ns, total 0.000 ns; hold worst -0.185 ns
    clk  -0.10    reg_clk  1.67    asynchronous  2.87

All four failing paths and the 40 worst ``clk`` endpoints were SRAM read captures. The macro's clock-to-output is 6.70 ns at the slow corner, and the mux that holds a stalled capture added about 1.1 ns with its wire (``u_luma_prev_odd`` ``A_DOUT[55]`` to the capture register). The following commit gates the capture rows' clock instead of muxing their data. Hold at the slow corner is set by the SRAM inputs, which need about 0.9 ns, so hold repair after the clock tree will delay about 1,000 macro input pins.

=====================  ==============================
item                   value
=====================  ==============================
core                   2,208.00 x 1,580.04 um
utilization            53.9% at the floorplan, 62.5% placed
placed cells           72,301 (10,826 scan flops, 10,742 tie cells, 8,177 buffers)
scan chains            7 of 1,519 flops on ``clk``, 1 of 193 on ``reg_clk``
=====================  ==============================
