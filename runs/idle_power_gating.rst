Idle power after fine clock gating
==================================

Run: ``scripts/power/run.sh`` on the placed database of commit b464d8e's RTL (``make place FLOW_WORK=build/flow_power NUM_CORES=4``, setup WNS +0.661 ns at the slow corner), 2026-12-20 02:50. No clock tree and no extracted parasitics, so every figure is a placement estimate at the typical corner. The pass-through run's input is paced at the 2D rate (816 beats in 14,222 cycles), as the DMA delivers it.

The RTL change behind it put each FIFO entry of ``pix_in`` and ``pix_out``, the packing and accounting registers, the cycle and stall counters and the register bank behind clock gates opened by their load enables, and the SRAM wrappers' capture rows behind gates opened by a read. 143 of 11,072 flip-flops stay on the free clocks.

::

   workload_3d cells 30.1391 mW  total 38.7643  macros 8.6252  sequential 18.1581  combinational 11.1439
   passthrough cells 7.0654 mW  total 7.3470  macros 0.2815  sequential 5.7444  combinational 0.9063
   blanking cells 2.2068 mW  total 2.2124  macros 0.0056  sequential 1.9805  combinational 0.1593
   ratio passthrough / workload_3d = 0.234 (limit 0.15) FAIL
   ratio blanking / workload_3d = 0.073 (limit 0.15) ok
   figures are placement estimates

==============  ===============  ===============
window          before (3_place   after
                of 6936702)
==============  ===============  ===============
workload_3d     37.46 mW         30.14 mW
passthrough     17.62 mW (47%)   7.07 mW (23.4%)
blanking        11.52 mW (31%)   2.21 mW (7.3%)
==============  ===============  ===============

The pass-through figure before the change was taken with the input offered in every cycle, so it is not comparable to the paced one after.

The blanking pause now meets the limit with margin. Pass-through does not. Its standard-cell power by unit, from the same activity (``sta::instance_power`` summed over each top-level instance): ``u_comp`` 3.01 mW, ``u_pix_in`` 1.25 mW, ``u_pix_out`` 0.92 mW, top-level logic 0.91 mW, ``u_search`` 0.57 mW (its ungated sequencer), ``u_win_write`` 0.15 mW, the rest under 0.1 mW each. The compensator still fetches the 9x9 luma and 5x5 chroma of both frames and runs the bilinear and blend stages for each pass-through block, although only the P pixels at the block's own position are sent. Fetching only the P block and holding the N fetch and the arithmetic behind their gates in pass-through is the next change. The clock tree's own power comes on top after clock tree synthesis.
