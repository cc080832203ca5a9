Verification
============

The reference model in ``model/`` is written from the algorithm and interface chapters and is bit-exact by construction of those rules. Its own tests check hand-worked cases of each rule. Its generator writes the test cases in ``tests/cases``: the input beats, the register settings of each picture and the expected output beats.

The top-level testbench in ``tb/`` is written from the specification alone, apart from the RTL. It drives both streams and the register port, compares every output beat with the model's, checks protocol rules with assertions, and fails on the first mismatch. Every run has a watchdog.

Runs
----

The runs are listed in ``design.json``. Each reads one case.

====================  =================================================================================================================================================
run                   what it shows
====================  =================================================================================================================================================
``workload_3d``       sustained 3D traffic with neither stream stopped; prints the throughput figures; activity for power
``interp_2d``         2D interpolation, three phases per block
``passthrough``       2D pass-through with the input paced at the 2D rate (816 beats in 14,222 cycles); idle activity
``blanking``          a pause between pictures with both streams stopped
``random``            random output back-pressure, input gaps and register-port timing (seeded), over the cases of ``settings_change``
``edges``             left and right engines, top and bottom rows, fast pan
``reset_core``        ``rst_n`` alone mid-picture with the DMA running, and a beat offered in the first cycle after
``reset_reg``         ``reg_rst_n`` alone mid-traffic, and an access in the first cycle after
``settings_change``   a register write mid-picture, pictures with different settings back to back, then 3D, pass-through, 2D, pass-through and 3D pictures back to back
``vectors``           fast pan at the stripe's ends, the vector range limits, the DR-3 median pattern and the MAD rule
``odd_height``        heights that are not multiples of 28, back to back, and a wrong input mark
``tall``              pictures of 11 and 9 block rows, so the window slots wrap fully
====================  =================================================================================================================================================

Besides the comparison with the model, the bench checks the block row interval of the workload against the search schedule's 5,911 cycles, that ``STALLS`` is 0 in a picture where neither stream stopped, the register map and the AXI4-Lite rules, and the reset behaviour of the interface chapter.

A short four-state simulation in Icarus (``tests/four_state/run.sh``) starts every flip-flop at X, applies both resets and runs one picture. It fails if any control output is unknown at any edge from the first one after the synchronized resets assert.

Figures
-------

The workload run prints the figures that the sign-off limits bound.

=============================  ==============================================================================================
figure                         meaning
=============================  ==============================================================================================
``sad_lanes``                  ``SAD_LANES``
``block_cycles``               longest interval between the first output beats of consecutive blocks of one block row
``block_row_cycles``           longest interval between the first output beats of consecutive block rows
``blend_cycles_per_kpixel``    for each output block, cycles from its first to its last beat plus 8, times 1,000 over its pixels
=============================  ==============================================================================================

Intervals are taken in steady state, leaving out the first block row of each picture and intervals that cross a picture boundary.
