First scan shift simulation
===========================

``scripts/scan_shift/run.sh`` was run on 2026-12-20 on a copy of the placed database ``3_place.odb`` that the flow wrote at 00:30, with the scan flops replaced at the floorplan and the eight chains stitched after global placement. The script writes the netlist from the database, traces every chain in it and then shifts a pseudo-random sequence through all eight chains at once in Icarus, with ``scan_en`` and ``test_mode`` at 1, the resets released and both clocks at 40 ns.

Chains
------

Each chain is traced back from ``scan_out[i]`` over ``Q`` to ``SCD`` and through buffers, and must end at ``scan_in[i]``. Each flop's clock is traced back through buffers and clock gates to a port, and a chain must have one clock. The simulation then finds, for each chain, the shortest delay at which its output repeats its input bit for bit, and that delay must equal the length found in the netlist.

=====  ========  =========  =======  ========  =============
chain  clock     netlist    shifted  buffers   bits compared
=====  ========  =========  =======  ========  =============
0      clk       1,519      1,519    1         257
1      clk       1,519      1,519    8         257
2      clk       1,519      1,519    7         257
3      clk       1,519      1,519    18        257
4      clk       1,519      1,519    16        257
5      clk       1,519      1,519    15        257
6      clk       1,519      1,519    2         257
7      reg_clk   193        193      0         1,583
=====  ========  =========  =======  ========  =============

All 10,826 scan flops of the netlist lie in exactly one chain, and no chain inverts. The run took 1,776 shift cycles (71 us simulated). Writing the netlist and tracing took about 15 s (after the clock trace was given a cache per net, 3 s), compiling in Icarus about 2 minutes and the simulation 2.5 to 3 minutes on a machine shared with the flow. The whole script took 5 minutes 12 seconds.

::

   chain 3  clk      netlist  1519  shifted  1519  257 bits compared  ok
   chain 7  reg_clk  netlist   193  shifted   193  1583 bits compared  ok
   1776 shift cycles at 40.0 ns
   SCAN SHIFT PASS

Simulator
---------

Icarus reads the kit's cell models with their primitives. Every flop and latch output is given 0.1 ns in a run-time copy of the models, because in a zero-delay simulation a flop behind clock buffers or a clock gate would otherwise take the data that its neighbour has just loaded. The placed database has no clock tree yet, so this matters only from the clock tree on. Verilator was not used here: it leaves the models' delayed timing-check inputs undriven, and a flop built from them never loads (seen in a one-flop test, where ``Q`` stayed 0 with ``D`` at 1).

Failing inputs
--------------

The script was seen to fail on three bad inputs:

==========================================================  ===================================================================
input                                                       result
==========================================================  ===================================================================
chain 3 given as 1,518 flops to the simulation               ``chain 3 clk netlist 1518 shifted 1519 FAIL (126 mismatches ...)``
netlist with ``SCE`` of one ``reg_clk`` flop tied to 0        ``chain 7 reg_clk netlist 193 shifted -1 FAIL (1410 mismatches ...)``
database with ``SCD`` of the same flop disconnected          ``FAIL chain 7 starts at none`` and ``FAIL 10634 flops in chains, 10826 scan flops in the netlist``, exit status 1
==========================================================  ===================================================================

After the clock tree
--------------------

The script was run again on a copy of ``4_cts.odb`` (written at 01:39 by the flow's next run, with one more scan flop). Its first attempt stopped at the trace (``FAIL chain 0: hold34267 (sg13g2_dlygate4sd3_1) lies in the chain``), because hold repair had put delay cells on the chains; the trace now passes through them like buffers. The netlist written from that database declares 22 cells (``reg_clk_delay_2`` and others) under the names of nets, which Icarus refuses (``'reg_clk_delay_2' has already been declared in this scope``), so the script renames those cells in its own copy before writing the netlist.

=====  ========  =========  =======  ==================
chain  clock     netlist    shifted  buffers and delays
=====  ========  =========  =======  ==================
0      clk       1,520      1,520    60
1      clk       1,520      1,520    101
2      clk       1,520      1,520    90
3      clk       1,520      1,520    50
4      clk       1,520      1,520    127
5      clk       1,520      1,520    98
6      clk       1,514      1,514    117
7      reg_clk   193        193      0
=====  ========  =========  =======  ==================

All 10,827 scan flops lie in a chain, and the run gave ``SCAN SHIFT PASS`` in 2 minutes 58 seconds (build 11 s, simulation 168 s).

Open
----

The run must be repeated on ``6_final.odb``.
