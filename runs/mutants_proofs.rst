Mutants: proofs of the three control survivors
==============================================

The mutant check of sign-off leaves three control mutants alive, and the record "Mutants: survivors and the tall case" argues them by reasoning only. Each was taken to a formal proof at the level of its unit with ``tests/mutant_proofs/run.sh`` (to be called by ``make mutant-proofs``), on commit 7cfe198 with the new files of ``tests/mutant_proofs``, on 2026-12-21 at 08:03. Two are proved. The third, in the compensator, changes pixel marks at the unit's outputs while ``pixel_valid`` is low, and only a weaker property holds for it.

Method
------

Each proof is a miter of the unit, flattened with its submodules, and a copy patched with one mutant (``*.patch``, module renamed). Both copies get the same inputs, and every output is compared in every step. The unit's own assertions are left out. SRAM read data are free inputs in every step, unrelated to the addresses, which covers anything a wrapper can return.

The clock has two steps a period, low and then high. ``rtl/clock_gate.sv`` is replaced by ``clock_gate_model.sv``, which has the function of ``sg13g2_slgcp_1``. A latch that is open while the clock is low holds the OR of enable and test enable, and the gated clock is the AND of clock and latch. Sby's multiclock mode turns every flop and latch into logic on the step clock. A gated flop then sees a rising edge exactly when the enable was true at the end of the low phase, as in the cell. Inputs are free in every step, so any time at which a synchronous input settles within the cycle is covered. The test enable is held at 0, its functional value.

The unit's reset comes from ``reset_sync`` on the same clock. It is asserted in the first cycle and otherwise changes only at the falling step, so it lasts at least one cycle and always holds through a rising edge. Moving its change from just after the rising edge to the falling step changes nothing, because no flop samples and no latch opens in between. A change in the rising step itself would be seen by an asynchronous reset as already released at that edge, which the synchronizer never does. Both copies start from one common state, which is arbitrary, or all zeros in one run. A flop whose reset the mutant removes starts free in the mutant's copy.

To keep the solver off two copies of the same datapath, each register of the mutant that must stay equal is read from the original, and its own flop runs beside it as a shadow that is asserted equal to the original in every step. While the shadows match, this is the full miter, so a proof of all assertions proves the full miter by induction over time. Registers that may differ are kept as two copies (``*.apart``), each with the condition under which it must match. For the compensator a wrapper around the unit (``comp_*_view.sv``) chooses what is compared and states invariants of the original, which are proved along with the rest. Proofs are k-induction (``sby`` mode prove, ``smtbmc z3``), and a depth counts steps, two to a clock cycle.

Results
-------

==========================  =============================================================  =====  =============================  ====
run                         property                                                       depth  result                         time
==========================  =============================================================  =====  =============================  ====
search_vector_write_reset   every output equal in every step                               4      proved                         14 s
comp_blend_start_marks      pixel marks equal in every step                                24     counterexample at step 17      8 s
comp_blend_start_zero       the same, from a start of zeros                                32     counterexample at step 27      61 s
comp_blend_start_valid      pixel and marks equal with ``pixel_valid``, the rest always    4      proved                         11 s
regs_read_fire              every output equal in every step                               4      proved                         1 s
regs_read_fire_inverted     every output equal in every step                               8      counterexample at step 3       1 s
==========================  =============================================================  =====  =============================  ====

The whole script took 1 minute 36 seconds and used two solver processes at a time. Its own lines were::

    PROVED                         search_vector_write_reset   depth 4, 14 s, as expected
    PROVED                         comp_blend_start_valid      depth 4, 11 s, as expected
    FAILED (counterexample)        comp_blend_start_marks      depth 24, 8 s, outputs differ at step 17, as expected
    FAILED (counterexample)        comp_blend_start_zero       depth 32, 61 s, outputs differ at step 27, as expected
    PROVED                         regs_read_fire              depth 4, 1 s, as expected
    FAILED (counterexample)        regs_read_fire_inverted     depth 8, 1 s, outputs differ at step 3, as expected
    MUTANT PROOFS PASS

The logs, models and traces stay in ``build/mutant_proofs``.

Search: ``vector_write_q`` without reset
----------------------------------------

Proved. No output of ``search`` differs in any step, for any inputs and any common start. The other 472 registers (5,016 bits) of the mutant match the original in every step. ``vector_write_q`` matches too, except in the low half of a cycle in which the reset has just been asserted, before the first edge inside it. At that edge the gate is open in reset and loads ``block_end_q``, which the reset holds at 0. The flop drives only ``block_written``, which the sequencer reads into ``progress_q`` while that is held in reset. The stray write into vector word 0 described in the survivors record does not leave the unit, since ``vectors_write`` comes from ``block_end_q``.

::

    472 registers of 5016 bits shared, 1 held apart
    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    summary: successful proof by k-induction.

Compensator: ``blend_start`` stuck at 1 in the blend parameters
---------------------------------------------------------------

Not equivalent. The mutant loads the blend parameters at every edge of ``u_job_gate``, which also opens in ``JOB_SCALE`` and ``JOB_PLACE``. Within a picture it loads the values that the parameters already hold, as the survivors record argues. But a job can be placed and not blended when the core reset comes, and the first scale edge of the next picture then copies that job's marks into the blend parameters. The select stage takes the parameters at every edge of the root gate, valid or not, and four edges later ``pixel_row_first`` and ``pixel_picture_first`` are 1 in the mutant and 0 in the original, with ``pixel_valid`` low. The trace from a start of zeros has a pass-through picture place its first job, a reset at steps 10 and 11, the next picture's scale edge at step 17 and the differing marks at step 27 (a second reset at steps 20 and 21 is the solver's choice)::

    summary: counterexample trace [basecase]: prove/engine_0/trace.vcd
    summary:   failed assertion harness.outputs_equal at tests/mutant_proofs/harness.v:40.5-40.37 step 27

From any start the same happens in the first picture, with the power-up values of the job parameters, and ``pixel_phase`` differs at step 17. Both runs compare only the five mark outputs, which keeps the arithmetic of the pixel path out of the model.

The weaker property is proved. Every output other than ``pixel`` and the marks is equal in every step, and those are equal whenever ``pixel_valid`` is high. It assumes that ``stall``, ``stall_north`` and ``stall_south`` are equal, which holds in ``memc`` because ``rtl/stall.sv`` loads all copies of each flag from one value with one reset on the free clock. The blend parameters must match during a blend, and each later stage while its valid bit is set. The induction needed twelve invariants of the original, all proved in the same run:

* ``job_valid`` only in ``JOB_IDLE`` and ``JOB_WAIT``, and never ``JOB_READ`` or ``JOB_DATA`` in pass-through
* in pass-through, the vector class is ``CLASS_COVERED`` in ``JOB_SCALE`` and ``JOB_PLACE``, and a valid job has an N weight of 0
* ``comp_progress.busy`` whenever a job is valid or the sequence is not idle, and a valid last job only in ``JOB_IDLE``
* the job parameters equal the blend parameters during a blend while no job is valid
* an N weight other than 0 in a valid blend, select or across stage implies that stage's N flag, and the N flags of the select and across stages imply their valid bits

``pix_out`` takes the marks only with ``pixel_valid``, apart from ``pack_user``, which its gate also loads in reset and which the first valid pixel of a beat overwrites before any push. So the mutant is expected to show at no port of ``memc``, but that was not proved, and the mutant stays a survivor with this argument.

Registers: ``read_fire`` stuck at 1 for ``s_axil_rdata``
--------------------------------------------------------

Proved. No output of ``regs`` differs in any step, and all 27 registers (214 bits) match in every step, the clock gate latches included. ``u_read_gate`` opens only on ``read_fire`` or in reset, and the reset holds the register at 0.

::

    27 registers of 214 bits shared, 0 held apart
    summary: successful proof by k-induction.

Chroma fetch: ``span_high`` loaded at every load edge
-----------------------------------------------------

Survivor 111 is in the draw on the RTL of the repair build (``runs/repair_build.rst``), which release 8's draw did not contain, though the line is unchanged since release 1.0.1: in ``comp_chroma_fetch``, ``flight[2] & flight_second[2]`` stuck at 1 as the load condition of ``span_high``. The entries ``comp_chroma_span_high`` and ``comp_chroma_span_high_rows`` were added on commit ace941b.

Not equivalent at the unit. The mutant loads ``span_high`` at every edge of ``u_load_gate``, so it also takes the read data at the SETUP edge and the first word of each two-word row. A blend shift can push those bytes into the chroma row chains, and ``comp_chroma_span_high_rows`` finds ``blue_second`` differing at step 13, after a two-word SETUP edge and four ``shift_blue`` edges with no span valid.

The weaker property is proved at the level of ``comp``, with only ``u_chroma_prev`` patched (``comp_chroma_span_high_prev.patch``, which carries a patched copy of the fetch engine): every output equal in every step, and ``pixel`` equal whenever ``pixel_valid`` is high, at depth 4 in 9 s, with 269 registers (2,923 bits) shared and 20 held apart. The view ``comp_chroma_view.sv`` states 17 invariants of the original, all proved in the run, among them that in a one-word job every column index is below 8, so only ``span_low`` is read, and that each second word follows its first. Removing any one of them leaves the induction undecided at depth 4. The rows that the mutant changes are never read while the blend uses them. Inside ``comp`` the differing chain rows can reach ``select_prev`` while ``select_valid`` is low, so ``pixel`` is expected to differ while ``pixel_valid`` is low; that step is argued, not traced. The patched copy of the fetch engine inside the patch must be written again if ``rtl/comp_chroma_fetch.sv`` changes.

A mutant that changes an output
-------------------------------

To show that the method finds a difference that exists, the same condition was inverted (``regs_read_fire_inverted.patch``, ``if (!read_fire)``). Behind ``u_read_gate`` the register then never loads after reset. The run is an entry of the script that is expected to fail, and it fails at step 3. In its trace the reset is released at step 2 with a read of the status register (0x010) waiting, and ``s_axil_rdata`` is 0x1 in the original and 0 in the mutant::

    summary:   failed assertion harness.outputs_equal at tests/mutant_proofs/harness.v:40.5-40.37 step 3
    FAILED (counterexample)        regs_read_fire_inverted     depth 8, 1 s, outputs differ at step 3, as expected

The bench catches it. ``tb/run_bench.sh "+test=workload_3d" "+test=reset_reg"``, run in a scratch clone of 7cfe198 with the patch applied, failed both runs with 20 errors each, and passed both without it::

    ERROR 204.2 ns: read of 0x000 returned 00000000, expected 4d454d43 in the bits ffffffff
    ERROR 254.2 ns: read of 0x004 returned 00000000, expected 00000008 in the bits ffffffff

What is not covered
-------------------

Test mode was not run, since the test enable is held at 0 and the reset synchronizer then always acts. Apart from the stall copies, the inputs of each unit are unconstrained, which is more than ``memc`` can drive. The mutants were written into the source as the sign-off check describes them, while the check applies them to the RTL as Yosys reads it. The compensator's mutant changes unit outputs only while ``pixel_valid`` is low, and that it stays unseen at the ports of ``memc`` rests on the argument above. The sign-off check still reports the survivors, because these proofs are a project script and do not feed it. Survivor 111, like 109, is proved only with ``pixel`` compared while ``pixel_valid`` is high.
