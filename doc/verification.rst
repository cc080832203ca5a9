Verification
============

The reference model in ``model/`` is written from the algorithm and interface chapters and is bit-exact by construction of those rules. Its own tests check hand-worked cases of each rule. Its generator writes the test cases in ``tests/cases``: the input beats, the register settings of each picture and the expected output beats.

The top-level testbench in ``tb/`` is written from the specification alone, apart from the RTL. It drives both streams and the register port, compares every output beat with the model's, checks protocol rules with assertions, and fails on the first mismatch. Every run has a watchdog.

Runs
----

The runs are listed in ``design.json``. Each reads one or more cases.

===================  ================================================================================================================================================================================================================================================================================================================================================================================
run                  what it shows
===================  ================================================================================================================================================================================================================================================================================================================================================================================
``workload_3d``      sustained 3D traffic with neither stream stopped; prints the throughput figures; activity for power
``interp_2d``        2D interpolation, three phases per block
``passthrough``      2D pass-through with the input paced at the 2D rate (816 beats in 14,222 cycles); idle activity
``blanking``         a pause between pictures with both streams stopped
``random``           random output back-pressure, input gaps and register-port timing (seeded), over the cases of ``settings_change``
``reset_core``       ``rst_n`` alone twice: in picture 0's input before any output, and in a later picture with both pixel streams running and register reads and writes inside the reset. After each release a beat offered from the first cycle is taken at the third edge, and after the second a register read offered in the first ``reg_clk`` cycle is taken at the next edge
``reset_reg``        ``reg_rst_n`` alone with both pixel streams running, which keep moving, and the picture finishing on its own settings; an access in the first cycle after; a second reset in which the last picture completes and is not counted
``settings_change``  a register write mid-picture, pictures with different settings back to back, then 3D, pass-through, 2D, pass-through and 3D pictures back to back. The next picture's CTRL changes at the edge that takes picture 0's first beat. Each picture's last output beat is timed so that status reads, and clears of ``done``, meet the edge where ``done`` and ``PICTURES`` change. Before the first picture, discarded beats set ``framing`` at planned edges
``vectors``          the ``edges`` case (left and right engines, top and bottom rows, fast pan at the stripe's ends), then the vector range limits, the DR-3 median pattern and the MAD rule
``odd_height``       heights that are not multiples of 28, back to back, and a wrong input mark, then pictures of 11 and 9 block rows, so the window slots wrap fully
``fifo_input``       DR-17 on the input. Every 53 beats the DMA stops for 40 cycles, so the input FIFO empties and the writer waits, and then offers the next 16 beats one at a time with 3 to 8 idle cycles between them, over the ``mode_change`` pictures
``fifo_output``      DR-17 on the output. Every 41 beats the merger holds ``m_axis_tready`` low for 120 cycles, so the output FIFO fills, and then takes 24 bursts of 1 to 3 beats with 8 to 28 idle cycles between them, over the ``interp_2d`` and ``reset`` pictures
===================  ================================================================================================================================================================================================================================================================================================================================================================================

The two FIFO runs time their pauses from the ports alone, because a bench that reaches into the design fails the sign-off's design check. A stop long enough to empty the input FIFO, or to fill the output FIFO, is followed by single beats spaced wider than the writer's one beat in three cycles, or the compensator's one beat in eight, so most of them meet a raised flag. A copy of the bench with probes on the two flags, kept out of the repository for that reason, counted 2,536 of the 12,240 input beats of ``fifo_input`` accepted with the input flag raised (472 of them in the flag's first cycle), and 1,681 of the 8,640 output beats of ``fifo_output`` taken with the output flag raised. The same copy ran both runs on RTL with each FIFO's storage or read pointer put under the stall, and both runs failed on the first mismatching beat, while ``workload_3d``, ``interp_2d`` and ``settings_change`` passed.

Besides the comparison with the model, the bench checks the block row interval of the workload against the search schedule's 5,911 cycles, that ``STALLS`` is 0 in a picture where neither stream stopped and above 0 in the FIFO runs, the register map and the AXI4-Lite rules, the reset behaviour of the interface chapter, and the outcomes that it gives where requests meet. The ``settings_change`` run performs clears of ``done`` and ``framing`` at the edge where an event sets the bit and at the edges just before and after it, and checks ``STATUS`` and ``irq`` at each.

A short four-state simulation in Icarus (``tests/four_state/run.sh``) starts every flip-flop at X, applies both resets and runs one picture. It fails if any control output is unknown at any edge from the first one after the synchronized resets assert.

A second bench of the same top, ``tests/repairs/memc_repairs_tb.sv`` (``make repairs``, and an ``[[extra_bench]]`` of sign-off), holds the cases that the locked bench leaves out. ``done_reset`` accepts a pass-through picture's last output beat at a ``clk``-only edge and at a ``reg_clk`` edge, and lets ``rst_n`` act at that edge, at each edge up to the status update edge and after it. The picture must be counted in every case but the first, with ``CYCLES`` equal to the edges between the first input beat and the last output beat, ``irq`` one ``reg_clk`` edge after ``done``, and nothing counted for a picture cut by the reset. ``framing_reset`` does the same for a stray beat and for a first beat with a wrong row mark. ``pause_3d``, ``pause_passthrough`` and ``pause_2d`` send the next picture's first 1 to 700 beats directly after a picture and then pause its input for 60,000 cycles. The older picture must send all of its output during the pause, and every beat of both pictures must equal the model's. On release 1.0.1's RTL (commit 65925ca) all five runs fail.

Control mutants that the bench leaves alive are taken to their unit by ``make mutant-proofs`` (``tests/mutant_proofs/run.sh``). Each mutant is applied to a copy of its unit, and both copies are compared output for output by k-induction from any common state, with each clock gate modelled as its latch and AND gate and its test enable held low. The script also runs a mutant that does change an output, and fails unless that proof fails.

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
