Integration notes
=================

Clocks
------

``clk`` (8.333 ns) and ``reg_clk`` (16.666 ns) must come from one source with rising edges aligned, because paths between them are timed as synchronous. The block's clock insertion delay is at most 2.7 ns at every corner, so that the stripe merger can balance its own tree against it.

Ports and budgets
-----------------

=====================================  ==============  ========================================
interface                              clock           budget outside the block
=====================================  ==============  ========================================
pixel input ``s_axis_*``               ``clk``         3.3 ns in and out
pixel output ``m_axis_*``              ``clk``         3.8 ns in and out
register port ``s_axil_*``, ``irq``    ``reg_clk``     8.3 ns in and out
scan and test ports, ``func``          ``clk``         3.3 ns in, 3.8 ns out
every port, ``shift``                  40 ns clocks    10 ns in and out
=====================================  ==============  ========================================

Budgets count from the mean clock arrival at the block's registers. Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to see 10 fF. ``rst_n`` and ``reg_rst_n`` are asynchronous; each is bounded to one period of its clock up to its synchronizer.

Power
-----

The block's supply pins are its vertical TopMetal1 straps. It is fed where the chip's TopMetal2 straps cross them, taken at a pitch of 150 um for each net. The static IR drop limit of 2.5% per rail belongs to the block alone; the chip's own drop down to TopMetal2 adds to it.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``; chain 7 is in the ``reg_clk`` domain and the others in the ``clk`` domain. In ``func`` mode both test inputs must be held at 0.

Views
-----

The hand-off views are built under ``build/views``: GDS, LEF, Liberty for each corner, the scan-inserted netlist, SPEF for each corner and the SDC of both modes.
