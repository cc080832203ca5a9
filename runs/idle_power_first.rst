First idle power estimate
=========================

``scripts/power/run.sh`` was run on 2026-12-20 on a copy of the placed database ``3_place.odb`` that the flow wrote at 00:30. That database has no clock tree and no extracted parasitics, so the wires were estimated from placement (``estimate_parasitics -placement`` with the platform's layer resistance and capacitance), and every figure below is a placement estimate at the typical corner (1.2 V, 25 C).

Method
------

The script writes the netlist from the database and builds the unchanged testbench on it in Verilator, with the kit's cell and SRAM models. It runs ``workload_3d``, ``passthrough`` and ``blanking`` at the constraints' periods (``clk`` 8.333 ns, ``reg_clk`` 16.666 ns), and each run writes a SAIF of the netlist's nets over its own window, from the first to the last edge that the testbench reports in its ``FIGURE`` lines. The nets' activity is written onto every cell pin that they reach, and OpenROAD reads that file with ``read_saif -scope memc_tb/dut``. Standard-cell power is the total less the macros.

All three runs gave ``BENCH PASS`` on the netlist, with the same cycle counts as on the RTL (95,356, 26,246 and 50,424), and the windows equal the RTL's figures. The activity annotated all 237,656 pins in each run.

Results
-------

==============  ==========  ==============  ===========  ========  ==========  =============  ========
run             window      standard cells   sequential   combin.   clock net   macros         ratio
==============  ==========  ==============  ===========  ========  ==========  =============  ========
workload_3d     652.1 us    37.46 mW        25.00 mW     11.81 mW  0.65 mW     8.63 mW
passthrough     147.7 us    17.62 mW        14.77 mW     2.43 mW   0.42 mW     1.21 mW        0.470
blanking        33.3 us     11.52 mW        11.14 mW     0.37 mW   0.01 mW     0.01 mW        0.307
==============  ==========  ==============  ===========  ========  ==========  =============  ========

::

   ratio passthrough / workload_3d = 0.470 (limit 0.15) FAIL
   ratio blanking / workload_3d = 0.307 (limit 0.15) FAIL
   figures are placement estimates
   IDLE POWER FAIL

Both idle figures miss the limit of 15% of full load by a factor of two to three.

Diagnosis
---------

In the blanking pause 11.1 of the 11.5 mW are flip-flops that are clocked on every edge. The 2,012 scan flops whose clock pin sits on ``clk`` itself take 10.6 mW there, and the 193 on ``reg_clk`` take 0.5 mW. The flops behind the 42 clock gates take almost nothing. The ungated flops alone are 28% of the full-load figure, so the limit cannot be met while they stay on the free clock.

====================================  =====
owner of the ungated ``clk`` flops    flops
====================================  =====
``u_pix_out``                         896
``u_pix_in``                          575
SRAM capture rows (7 wrappers)        439
``u_search.u_sequencer``              83
``u_stall``, ``u_win_write``, other    19
====================================  =====

The two FIFOs' storage and the SRAM capture rows hold about 1,900 of them. Gating their clocks by the push and by the read enable would take most of the 10.6 mW away. The per-flop cost is about 5.3 uW at 120 MHz for ``sg13g2_sdfrbpq_1`` at the typical corner.

Activity files
--------------

The activity that the figures came from is kept gzip-compressed: ``workload_3d.saif.gz`` 1,716 kB, ``passthrough.saif.gz`` 928 kB and ``blanking.saif.gz`` 372 kB.

Simulator
---------

Two faults of the cell models under Verilator had to be worked around in the run-time copy of the models. Verilator leaves the timing checks' delayed inputs (``delayed_D`` and the like) undriven, so a flop never loads: the copy wires the cells' inputs straight. The flop primitive then loaded in the active region, and the testbench saw register responses one edge early (``s_axil_rvalid without a held read``). The copy maps the primitive to a register that loads nonblocking, as the RTL does, and the bench then passes.

Failing inputs
--------------

Besides the real result above, which fails the limit, the power step was given the activity under a wrong scope (``memc_tb/u_dut``). It annotated no pin and stopped with ``FAIL activity annotates less than 95% of the pins`` and exit status 1.

After the clock tree
--------------------

The script was run again at 02:37 on a copy of ``4_cts.odb`` (the flow's next run, with its clock tree of 2,765 buffers), still with placement estimates. The testbench had changed in the meantime, and its ``passthrough`` run now takes 92,396 cycles with a window of 407.7 us. All three runs passed, and 234,319 of 235,029 pins (99.7%) were annotated.

==============  ==============  ===========  ========  ==========  ========
run             standard cells  sequential   combin.   clock net   ratio
==============  ==============  ===========  ========  ==========  ========
workload_3d     85.62 mW        34.65 mW     11.81 mW  39.17 mW
passthrough     29.62 mW        10.45 mW     1.16 mW   18.00 mW    0.346
blanking        23.19 mW        8.76 mW      0.31 mW   14.13 mW    0.271
==============  ==============  ===========  ========  ==========  ========

The clock tree now dominates. In the blanking pause it takes 14.1 mW, because the buffers between the ports and the clock gates and the ungated flops toggle on every edge. The activity files of this run are 1,660 kB, 900 kB and 336 kB.

Open
----

The figures must be repeated on the routed database with its SPEF. The clock tree is not in this database, and its buffers on the free part of the tree will add to the idle figures.
