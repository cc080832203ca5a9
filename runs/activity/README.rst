Activity
========

The SAIF files here were written by ``scripts/power/run.sh`` (``make idle-power``) on the final netlist of release 4 (commit 5a51d82, ``runs/release_fourth.rst``): the testbench's ``workload_3d``, ``passthrough`` and ``blanking`` runs, each over its own window, with the pins of the routed netlist. The script reads them back with the typical corner's extracted parasitics to give the figures below.

==============  ==========================  ===========  ==============  ==============
run             window                      cells (mW)   clock (mW)      of full load
==============  ==========================  ===========  ==============  ==============
workload_3d     111,380 to 763,482 ns       59.80        19.95           full load
passthrough     358,491 to 766,224 ns       11.60        8.88            19.4%
blanking        193,020 to 226,356 ns       8.24         7.86            13.8%
==============  ==========================  ===========  ==============  ==============

Release 2's tree from the flow's tree builder gave 65.61, 9.35 (14.3%) and 5.43 mW (8.3%) on the same runs. The project's tree costs about 2.8 mW more whenever the gates are closed, in the part that never stops: the distribution to the 85 gates and the buffer chains ahead of the free-running registers and the SRAM clock pins.
