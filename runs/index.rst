Runs
====

Every run that decided something, newest last. Figures are at the slow corner in ``func`` unless stated; WNS and TNS in ns; area is the core.

===================  ==========  ==========  ===========  ========  ==============  ========  ===========  ========================
run                  commit      stage       WNS          TNS       hold (slow)     overflow  DRC          core (mm2)
===================  ==========  ==========  ===========  ========  ==============  ========  ===========  ========================
trial synthesis      6936702     synthesis   not timed                                                     3.489 (sized from it)
first placement      6936702     placement   -0.098       -0.274    -0.439 (ideal)  not run   not run      3.489
CI, gated capture    8d23c58     placement   +0.487       0.000     -0.527 (ideal)  not run   not run      3.474
===================  ==========  ==========  ===========  ========  ==============  ========  ===========  ========================

Records:

* ``trial_synthesis.rst``: cell counts, lane count and outline
* ``placement_first.rst``: grid, halos, fences and the SRAM capture paths
* ``ci_first.rst``: the first whole CI run on a clean checkout
* ``mutants_packing.rst``: the output packing that Yosys read differently
* ``mutants_survivors.rst``: the tall case and the remaining survivors
* ``review_probes.rst``: review findings put back into patched RTL
