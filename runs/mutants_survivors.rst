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
