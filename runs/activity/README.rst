Activity
========

The SAIF files here were written by ``scripts/power/run.sh`` (``make idle-power``) on the final netlist of the antenna build (the flow of 57a2532, views of e9448e6, ``runs/antenna_build.rst``): the testbench's ``workload_3d``, ``passthrough`` and ``blanking`` runs, each over its own window, with the pins of the routed netlist. The script reads them back with the typical corner's extracted parasitics to give the figures below.

===========  =====================  ==========  ==========  ===========  ============
run          window                 cells (mW)  clock (mW)  macros (mW)  of full load
===========  =====================  ==========  ==========  ===========  ============
workload_3d  111,646 to 762,382 ns  52.67       14.00       4.22         full load
passthrough  358,758 to 766,982 ns  6.33        3.19        0.09         12.0%
blanking     193,570 to 226,906 ns  2.88        2.03        0.01         5.5%
===========  =====================  ==========  ==========  ===========  ============

Release 4, with every gate at its registers and chains of ``sg13g2_buf_16`` ahead of the free-running registers and the SRAM clock pins, gave 59.80, 11.60 (19.4%) and 8.24 mW (13.8%) on the same runs. The bank of root gates leaves only the trunk, the bank and the free-running branch toggling in an idle state, and each SRAM is clocked only for an access.
