SRAM inputs from register rows at the pin edge
==============================================

Release 4's sign-off run failed setup at the slow corner in ``func`` by -1.050 ns on 52 endpoints (``release_fourth.rst``). The failing paths ran from the compensator's address arithmetic (``first_word`` and the slot counters of ``comp_chroma_fetch``) through the bank arbitration in ``memc`` to ``A_ADDR`` of ``u_chroma_next`` and ``u_chroma_prev``, through cells loaded by long wires. Every other macro input also had arbitration muxes or enable logic in front of its pin.

Each wrapper now registers the enable, the write flag and the address in an input row, and the vector memory's wrapper also registers its write data and bit mask. The window memories take their write data from one row per frame in ``memc``, because the writer sends the same word to all six of them and a row in every wrapper would have added 384 flip-flops. Search had already registered its bank addresses and vector port, so those registers moved into the input rows and search keeps its schedule. The compensator's vector read, its four fetch engines and the vector post-processor gained one stage of read-data tracking. Every port of a macro goes through the same input row, so the order of accesses at each macro, and with it the window release, the raw and filtered vector fields and the writer's progress, is unchanged. The winner-latency assertion in ``search`` is not affected.

The netlist of ``make synth`` (4 threads) was read back into Yosys, and the driver of every pin of the seven macros was traced. Before the change (the RTL of 14cb9b9) the trace gave, among others::

    u_chroma_next.u_macro                    A_ADDR  LOGIC sg13g2_buf_1 x9
    u_vectors.u_macro                        A_DIN   LOGIC sg13g2_buf_1 x48
    SRAM PINS FAIL (7 macros, 142 faults)

and after it::

    u_chroma_next.u_macro                    A_ADDR  ff u_chroma_next.addr_to_macro x9
    u_chroma_next.u_macro                    A_DIN   ff next_wdata_to_macro x64
    u_chroma_next.u_macro                    A_MEN   depth 8 sources ff u_chroma_next.enable_to_macro; ff u_stall.input_flag_south; ff u_stall.output_flag_south; port test_mode
    u_vectors.u_macro                        A_BM    ff u_vectors.mask_to_macro x48
    SRAM PINS PASS (7 macros, 0 faults)

The enable depth counts the buffers that ABC leaves, which the floorplan removes. The window memories' masks are tie cells, and bit 7 of the vector address, which is always 0, is a tie cell.

A first version with a write-data row in every wrapper added 450 flip-flops, which put the planned core at 54.66% with scan growth, outside the 54% +/- 0.5 that the floorplan check holds. In that version synthesis also merged 35 of the vector mask's 36 equal bits, and merged registers were a cause of the ``rtl`` check's failure in release 2 (``rtl_registers.rst``). Search now sends a constant mask with its vector port, since the mask is read only on writes, and all 48 mask bits stay apart.

=====================================  ==============  ==============
figure                                 14cb9b9         this change
=====================================  ==============  ==============
cells at synthesis                     105,202         105,737
flip-flops at synthesis                11,111          11,340
cells and macros, buffers aside        1,874,448 um2   1,886,230 um2
utilization after scan replacement     53.76%          54.16%
planned core, with scan growth         53.90%          54.30%
``block_cycles``                       186             186
``block_row_cycles``                   5,911           5,911
``blend_cycles_per_kpixel``            1,000           1,000
``interp_2d``, second picture          52,212 cycles   52,736 cycles
``workload_3d``, last picture          39,504 cycles   39,455 cycles
=====================================  ==============  ==============

The utilization is that of ``make check-floorplan`` on the fixed outline (core 2,296.80 x 1,644.30 um), measured after scan replacement with the tie cells counted apart, from the floorplans of the two trial runs of the east-column floorplan (``floorplan_east_column.rst``). The planned core line counts 14.515 um2 for each flip-flop's scan replacement. The three goals did not move. The 3D block row stays bound by search, and in 2D each phase's fetch, which does not overlap its blend, takes at least one cycle more, so the 2D picture took 1.0% longer. The picture cycle counts are the bench's own ``CYCLES`` lines.

With the change, ``tb/run_bench.sh`` passed 12 of 12, ``tests/four_state/run.sh`` and ``make model-test`` passed, and ``signoff run signoff/memc.toml -j 4 --only lock,design,bench,coverage,mutants`` passed every stage, with the same three survivors as before (``mutants_survivors.rst``). Placement, routing and sign-off timing of the change are in ``floorplan_east_column.rst``; ``flow/lib/pin_rows.tcl`` places the rows at their pin edges.
