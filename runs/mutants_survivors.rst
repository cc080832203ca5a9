Mutants: survivors and the tall case
====================================

Runs: ``signoff run signoff/memc.toml --only mutants -j 4``, default draw and ``--seed 2``, on the RTL of commit 6936702 with the bench and cases of the following commit, 2026-12-19.

The first draw left a chroma slot wrap alive (``win_write.sv:168``, ``chroma_base >= 10`` read as ``>= 8``), because no case had more than five block rows and the chroma base first reaches 9 in tile row 5. The ``tall`` case, with pictures of 11 and 9 block rows, fails that mutant at block row 6 with chroma mismatches. Two checks were added to the bench after the second draw: ``STALLS`` must be 0 when neither stream stops, and the workload's block row may not exceed the schedule's 5,911 cycles. They catch a stall raised after every push (6,271 cycles a row) and a compensator that waits for whole rows (6,358), which the sign-off goal of 7,111 would pass.

==================  ============  ==========
draw                all modules   control
==================  ============  ==========
default, before     29 of 30      17 of 20
default, after      30 of 30      17 of 20
seed 2, before      28 of 30      14 of 20
seed 2, after       30 of 30      16 of 20
==================  ============  ==========

Each remaining survivor was also run by hand as a patched copy of the RTL against all 12 runs, and each passed. No test was found that can see them, for these reasons:

* ``search.sv:747``, ``vector_write_q`` without reset: the search clock runs in reset and the flop is 0 from the first edge inside it. The only difference is one stray write into vector word 0 as the reset asserts, which the next picture's search of block 1 rewrites before anything reads it.
* ``sram_512x64.sv:46``, ``read_pending`` without reset: at most one capture of ``dout_q`` differs, at reset, and every reader takes its data two edges after its own read.
* ``comp_chroma_fetch.sv:239``, the second-word load taken every cycle: when a fetched row enters the buffer the second word is loaded at the same edge as before, and a row of one word never selects it.
* the P odd bank's enable stuck at 1 (seed 2): the bank also reads while idle; reads no one captures change no output. The check's own analysis of this case did not finish.
* ``control_d`` of search without reset (seed 2): it takes its value from reset state at the first edge inside the reset, and every field that starts an action is 0 in that value.
* the chroma fetch's ``done`` cleared early (seed 2): ``done`` only gates a restart, which another flag already holds off until long after.
* ``vec_post`` filtered dx loaded every cycle (seed 2): the median's inputs do not change between the end of the read and the next slide, so the register holds the same value through its users.

The arguments are reasoning over the RTL and the patched runs, not proofs.

After the fine clock gates on pix_in, pix_out and regs, the default draw gave a new survivor in ``regs.sv:82``, the write-data handshake taken without ``wready``. It shows only when a master offers write data while ``wready`` is low, which the bench never did, since each write waited for its response before the next began. The random run now ends some writes once both halves are accepted, so the next write is offered while the response is still held; a patched copy of ``regs.sv`` with that mutant fails the run with five errors. The default draw then left two survivors, both lost resets in ``search`` (``control_q`` and ``vector_write_q``), and passed with 30 of 30 and 18 of 20 (``signoff run ... --only lock,design,bench,coverage,mutants -j 4``, 2026-12-20 02:30). ``control_q`` is loaded from reset state at the first edge inside the reset, as ``control_d`` is, so the argument above holds for it too.

Mode changes and the survivors behind clock gates
-------------------------------------------------

Run: ``signoff run signoff/memc.toml -j 3 --only lock,design,bench,coverage,mutants`` on the RTL of commit 02dbc82 (pass-through gating and gates without chains), 2026-12-20 04:40, and again with the ``mode_change`` case below.

No case sent pictures of different modes back to back, which is where the N gate of the compensator could keep N contents or weights from a 3D picture into pass-through, or start a 3D picture after pass-through with stale N state. The ``mode_change`` case sends five pictures of three block rows: 3D at phase 1/4, pass-through with mode field 2, 2D interpolation, pass-through with mode field 3, and 3D at phase 3/4. Eight bands move with their own motion over a background of (1, 1), so the quarter-pel fractions change along each block row, with 10 distinct luma fraction sets in each 3D picture and 14 in the 2D picture. The design check accepts at most 12 bench runs (``fail bench/runs: 13 runs (at most 12)``), so the case is loaded after ``settings_change`` in the ``settings_change`` run and in the ``random`` run, which adds input gaps and output back-pressure across the mode changes. Both runs pass with 8 pictures each. No fault was planted to show that the case catches a mode-change error.

::

    PASS  mutants      2 of 2 items passed, 381 s
    100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    note: survivor 95 (control): rtl/search.sv:758: u_search.vector_write_q is never reset
    note: survivor 110 (control): rtl/comp.sv:611: u_comp.blend_start stuck at 1 as the condition of 'if (blend_start) begin', in the logic of u_comp.blend_phase_mark
    note: survivor 111 (control): rtl/regs.sv:251: u_regs.read_fire stuck at 1 as the condition of 's_axil_rdata <= read_value;', in the logic of u_regs.s_axil_rdata

Coverage in the same run: 97.09% of lines (1,502 of 1,547) and 94.47% of branches (785 of 831).

The two new survivors are hold conditions behind a clock gate whose enable already implies them. Patched copies of ``comp.sv`` and of ``regs.sv`` passed all 12 runs. ``u_regs.u_read_gate`` opens only on ``read_fire`` or in reset, so ``s_axil_rdata`` sees an edge only when ``read_fire`` holds. ``u_comp.u_job_gate`` opens only in ``JOB_SCALE``, in ``JOB_PLACE`` and at a blend start, so the mutant adds loads at the scale and place edges only. The job parameters are written only at the place edge, and a job leaves ``JOB_WAIT`` only after the blend start that copies them into the blend parameters, so at every scale and place edge the job parameters still hold the values of the blend in progress. Pass-through and the later phases of 2D interpolation go from ``JOB_WAIT`` to ``JOB_SCALE`` directly, with the same pair of edges. After a core reset the first scale edge can load a job that was placed but never blended, but ``blend_active`` and every stage valid are then low, and the first blend start of the new picture loads its own values. A probe in an unpatched copy compared the two register sets at every extra edge over the 12 runs: 7,408 edges during a blend and 4,232 outside one, none with a differing value. Both conditions matter only while the gates are transparent, in test mode, where pictures are not processed correctly anyway (a trial with ``test_mode`` held high gave 20 errors on the unchanged RTL, see the architecture chapter's clock gating section). This is reasoning over the RTL and the patched runs, not a proof.

Proofs of the three
-------------------

The record "Mutants: proofs of the three control survivors" (``mutants_proofs.rst``) takes all three to a proof at the level of the unit. The ``search.sv`` and ``regs.sv`` mutants change no output of their unit, by k-induction from any common start. The ``comp.sv`` mutant does change the unit's outputs, so the argument above is incomplete there. After a core reset that leaves a placed job unblended, the first scale edge of the next picture copies that job's marks into the blend parameters, and the select stage takes them at every edge of its gate, valid or not. Four edges later ``pixel_row_first`` and ``pixel_picture_first`` differ while ``pixel_valid`` is low. What is proved is that every output is equal whenever ``pixel_valid`` is high, and that the other outputs are always equal. That ``pix_out`` never passes the difference to a port is argued, not proved, so this mutant stays a survivor.
