Activity
========

The SAIF files here were written by ``scripts/power/run.sh`` (``make idle-power``) on the final netlist of release 2 (commit a5d6c46, ``runs/release_first.rst``): the testbench's ``workload_3d``, ``passthrough`` and ``blanking`` runs, each over its own window, with the pins of the routed netlist. The script reads them back with the typical corner's extracted parasitics to give the figures below.

==============  ==========================  ===========  ==============
run             window                      cells (mW)   of full load
==============  ==========================  ===========  ==============
workload_3d     111,380 to 763,482 ns       65.61        full load
passthrough     358,491 to 766,224 ns       9.35         14.3%
blanking        193,020 to 226,356 ns       5.43         8.3%
==============  ==========================  ===========  ==============
