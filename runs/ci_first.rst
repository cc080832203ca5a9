First whole CI run
==================

Run: ``.ci/run`` on a clean clone of commit 8d23c58, with an empty HOME, ``NUM_CORES=4`` and a build folder of its own, 2026-12-20 from 00:40 to 01:05 (24 min 33 s).

Every step passed::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 375 s
    FOUR STATE PASS
    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  constrained  19 of 19 items passed, 105 s
    PASS  sdc          21 of 21 items passed, 106 s
    floorplan check: passed

Outside the project's folder there is no locked copy of the limits to compare, so ``lock`` printed N/A there. The early check noted that ``design.json`` named the shift and common SDCs for the main mode; it now names ``constraints/memc_func.sdc`` alone.

The SRAM wrappers' capture rows had just become clock-gated instead of muxed. At placement, with ideal clocks, the slow corner's worst setup slack went from -0.098 ns (commit 6936702, eight threads) to +0.487 ns:

=========================  ===============  ================
item                       6936702          8d23c58
=========================  ===============  ================
setup, slow, ``clk``       -0.098 ns        +0.487 ns
setup, slow, ``reg_clk``   +1.67 ns         +2.07 ns
hold, slow, before repair  -0.439 ns        -0.527 ns
hold, fast, before repair  -0.185 ns        -0.220 ns
worst endpoints            SRAM captures    ``m_axis_tdata`` from the output FIFO's read mux
=========================  ===============  ================

The worst ``clk`` path is now the output FIFO's read mux to ``m_axis_tdata`` against the 3.8 ns output budget, followed by SRAM captures at +0.62 ns.
