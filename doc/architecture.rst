Architecture
============

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It receives the luma and chroma of two consecutive frames, the previous frame P and the next frame N, for a window of 272 pixels, estimates a forward and a backward vector for every 8x8 block, filters and classifies the vectors, and blends interpolated pixels for the 240-pixel stripe that it owns. The block is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros.

Units
-----

======================  ==================================================================================
unit                    function
======================  ==================================================================================
``pix_in``              input FIFO of 8 beats in flip-flops, stream position and marks check, picture settings
``win_write``           writes the tiles of both frames into the six window macros, behind the release rule
``search``              predictors, horizontal and vertical passes, ``SAD_LANES`` lanes, Q15 reciprocal table, MAD normalizer, winner compare; forward and backward searches interleaved
``vec_post``            3x3 component median, consistency check, classifier
``comp``                quarter-pel bilinear fetch from P and N, blend in sixteenths, rounding half up
``pix_out``             output FIFO of 8 beats, block marks
``stall``               global stall, an OR of the registered input and output FIFO flags, copied per region
``regs``                AXI4-Lite slave, registers and status in the ``reg_clk`` domain
``reset_sync``          two-flop reset synchronizer, one per domain
``clock_gate``          wrapper of ``sg13g2_slgcp_1``
``sram_*``              wrappers of the kit's macros
======================  ==================================================================================

Search, post-processing, compensation and the window writer run concurrently, block by block. Search runs one block row ahead of compensation. Post-processing of block ``(b, n)`` starts when search has finished block ``b + 2`` of row ``n + 1``, or all of row ``n`` when it is the last, and compensation follows post-processing.

Memories
--------

====================================================  ===============================  =============================================================
instances                                             macro                            contents and address
====================================================  ===============================  =============================================================
``u_luma_prev_even``, ``u_luma_prev_odd``             RM_IHPSG13_1P_512x64_c2_bm_bist  P luma, even and odd words; ``slot * 17 + w / 2``
``u_luma_next_even``, ``u_luma_next_odd``             RM_IHPSG13_1P_512x64_c2_bm_bist  N luma, likewise
``u_chroma_prev``, ``u_chroma_next``                  RM_IHPSG13_1P_512x64_c2_bm_bist  ``((cslot * 2) + plane) * 17 + c``
``u_vectors``                                         RM_IHPSG13_1P_256x48_c2_bm_bist  ``(n mod 4) * 32 + b - 1``
====================================================  ===============================  =============================================================

Luma line ``y`` lies in slot ``y mod 28`` and chroma line ``cy`` in slot ``cy mod 14``. Each luma macro uses 476 of its 512 words, and each chroma macro 476 (plane 0 is Cb, plane 1 Cr). With word-parity banks, any 8-pixel segment of a line, and any 16-pixel span that starts on a word, is read in one cycle from the two banks of a frame.

The vector word holds the fields below. Search writes the raw fields and post-processing writes the class and the filtered vector through the bit masks, so the median of the next block row still reads raw neighbours.

=========  ===============================
bits       field
=========  ===============================
5:0        raw forward ``dx``
9:6        raw forward ``dy``
15:10      raw backward ``dx``
19:16      raw backward ``dy``
27:20      forward MAD
35:28      backward MAD
37:36      class (0 normal, 1 covered, 2 uncovered)
43:38      filtered forward ``dx``
47:44      filtered forward ``dy``
=========  ===============================

Each wrapper ties the BIST port off and ``A_DLY`` high, forces the enables low in test mode, and holds two register rows at the macro's pin edge. The input row registers the enable, the write flag and the address, and in the vector memory also the write data and the bit mask. The output row captures ``A_DOUT``. The window memories take their write data from one data row per frame (``prev_wdata_to_macro``, ``next_wdata_to_macro`` in ``memc``), which loads when the writer is granted a bank of that frame, at the same edge as the input row. The three memories of a frame face one region, between the frame's luma pair and its chroma memory, which is where the row belongs. The window memories always write whole words, so their masks are tied high. Every macro input therefore comes from a flip-flop, or from a tie cell, and no arbitration or address arithmetic lies in front of a pin. Only the AND with the stall and ``test_mode`` sits between the input row and the enable pins.

A request made in the cycle before edge 0 reaches the input row at edge 0, the macro samples it at edge 1, and its read data is registered at edge 2. Every port of a macro passes the same input row, so accesses reach the macro in the order in which they were granted. The window release, the write-back of the class and filtered vector and the writer's dependencies therefore hold as stated below. Search presents its bank decode and its vector port directly to the input rows, so its schedule keeps its edges. The compensator and the vector post-processor receive read data three edges after the grant.

Window release
~~~~~~~~~~~~~~

The luma window holds 28 lines. While search works on block row ``s`` (lines ``8s - 6`` to ``8s + 13``) and compensation on row ``s - 1`` (lines ``8s - 13`` to ``8s + 4``), 27 lines are in use, and the writer fills tile row ``s + 1`` (lines ``8s + 14`` to ``8s + 21``) into the slots of lines ``8s - 14`` to ``8s - 7``. Those lines are released per word column as compensation passes them. The chroma window of 14 lines is released the same way.

============================  ==========================================================================================
tile row ``k`` of a picture   its luma word ``w`` or chroma word ``c`` may be written when
============================  ==========================================================================================
``k >= 2``                    compensation has finished row ``k - 2`` of this picture, or blocks up to ``w + 2`` (chroma ``2c + 3``) of it
``k < 2``                     compensation has finished the previous picture, or blocks up to ``w + 2`` (chroma ``2c + 3``) of its last row
============================  ==========================================================================================

The writer takes one beat at a time into a write buffer and writes it in the next bank cycle that search and compensation leave free, so it accepts at most one beat every three cycles, 2,448 cycles for a tile row. Compensation counts a block as finished, for the release rule, once every window read of its last phase has been made.

Search of block ``(b, n)`` waits until tile row ``n`` has been written up to luma word ``b + 2`` in both frames. In pass-through, compensation of row ``n`` waits for the whole of tile row ``n``.

Search schedule
---------------

A searched block takes ``B = 184`` cycles at ``SAD_LANES = 8``. The forward search reads the N banks for its reference and the P banks for its current block, and the backward search the reverse, so the two are interleaved and each fills the other's wait for a winner.

==========  ============================  ================  =====================================
cycles      step                          reference banks   lanes
==========  ============================  ================  =====================================
0-31        forward predictors            N even and odd    lane ``p`` takes predictor ``p`` for 8 rows
32-63       backward predictors           P even and odd    likewise
64-103      forward horizontal pass       N even and odd    5 groups of 8 candidates, 8 rows each
104-143     backward horizontal pass      P even and odd    likewise
144-163     forward vertical pass         N even and odd    13 candidates in rotation, 20 reference rows
164-183     backward vertical pass        P even and odd    likewise
==========  ============================  ================  =====================================

In a predictor step each cycle reads one reference row, an 8-pixel segment at any column, from both banks of the frame. In the horizontal pass group ``g`` covers ``dx = 8g - 16`` to ``8g - 9``; each cycle reads one 16-pixel span that starts on word ``b - 2 + g`` and broadcasts it with the current row to every lane. In the vertical pass cycle ``t`` reads line ``8n + cy - 6 + t`` at column ``8b + cx``, and lane ``j`` takes candidates ``j`` and ``j + 8``, selecting current row ``t - k`` for candidate ``k``. Lines outside the picture are not read.

The current block of the next searched block is read from the other frame's banks while they are free: the forward one (P, word ``b + 1``) during cycles 0-7 and the backward one (N) during cycles 32-39. The compensator and the writer use the cycles in which search leaves a bank idle, compensation first. One block row takes ``32 B`` plus a fill of 23 cycles, 5,911 cycles, against the 3D budget of 7,111.

Winner latency
~~~~~~~~~~~~~~

=========  ================================================================
edge       stage
=========  ================================================================
0          address of the pass's last row registered at the macro pins
1          macro samples the address
2          read data captured at the macro's edge
3          read data and current row copied to each group of four lanes
4          lane's reference segment selected and masked, absolute differences
5          adder tree, first half
6          adder tree, second half, and accumulator
7          finished lane selected, reciprocal looked up
8          normalizer multiply, first half
9          normalizer multiply, second half: MAD
10         compare with the running winner, winner registered
11         next pass's centre at the candidate generator
=========  ================================================================

The schedule lets at most one candidate finish in any cycle (slot ``s`` of a horizontal group finishes ``7 + s`` cycles into the group), so one normalizer and one comparator serve all lanes, and the first minimum follows from the order in which candidates finish. The winner reaches the candidate generator 11 cycles after the pass's last row address, within the 14-cycle limit, and an assertion in ``search`` checks the limit on every pass. The schedule leaves at least 20 cycles between a pass's last address and the next pass of the same direction.

Reads that no eligible candidate needs are not made: the upper word of a segment that starts on a word, the upper word of horizontal group 4, and rows of predictors or vertical candidates outside the vector range. Every read of block ``(b, n)`` therefore lies within words ``b - 2`` to ``b + 2`` and lines ``8n - 6`` to ``8n + 13``.

A block row starts after the previous row's last vector write, and its fill reads the top and top-right predictors of its first block and loads both current blocks. Block ``b`` reads the raw vectors of block ``(b + 2, n - 1)`` at its cycle 40 for the next block's top-right predictor. The fill takes 23 cycles, so a row of 32 searched blocks takes 5,911 cycles.

Lane count
~~~~~~~~~~

A cycle reads one 16-pixel span from the two banks of a frame, so a group of horizontal candidates that starts ``o`` pixels past a word holds at most ``9 - o`` candidates. The vertical pass needs 8 lanes to finish in 20 cycles, since up to 8 candidates take the same reference line.

==========  =============  ===============  ==========  =========================
lanes       horizontal     vertical         ``B``       3D block row, 32 blocks
==========  =============  ===============  ==========  =========================
6           9 groups, 72   34               276         8,832 + fill, over budget
7           9 groups, 72   27               262         8,384 + fill, over budget
8           5 groups, 40   20               184         5,888 + fill
9 to 12     4 groups, 32   20               168         5,376 + fill
==========  =============  ===============  ==========  =========================

The budget with 3% to spare is 6,897 cycles, so 8 to 12 lanes qualify. The trial synthesis gave 53,384 cells at 8 lanes, above the planned 30,000, and each lane above 8 adds about 1,085, so 8 lanes is the count nearest the planned size. The schedule and the RTL are written for ``SAD_LANES = 8``.

Throughput
----------

A 60 Hz input period is 2,000,000 cycles, of which the active 1,080 of 1,125 lines give 1,920,000. The engine searches 32 blocks per block row and blends 30.

======================  =======  ==============================  ==============  ===============
mode                    passes   active cycles per block row     blend, block    input beats
======================  =======  ==============================  ==============  ===============
3D, 120 Hz per eye      2        7,111                           96              816
2D, 240 Hz              1        14,222                          288             816
2D pass-through         1        14,222                          96              816
======================  =======  ==============================  ==============  ===============

In 3D the block row takes 5,911 cycles, bound by search. In 2D interpolation compensation takes 30 x 3 x (96 + fetch) cycles, about 11,500, within 14,222.

Compensation
------------

For each output block the compensator first fetches the 9x9 luma pixels of P and of N around the displaced block, and the 5x5 pixels of Cb and Cr of both frames, into a buffer, with each coordinate clamped as the algorithm states. It then blends one pixel per cycle with no gap for the block's 96 pixels. A luma row fetch reads two words from the two banks of a frame. The next block's fetch starts when the blend has finished reading the buffer.

In pass-through the vector is zero and the class is covered, so the output is P at the block's own position. Only the P fetch engines run. The N engines make no request, the blend starts when the P buffers are filled, and the N half of the bilinear stages holds its contents while its weight of zero gives a product of zero.

Stall
-----

The pipelines run in lockstep with no skid buffers. The stall raised at edge ``k`` holds every clock-gate enable, SRAM enable and ungated flip-flop at edge ``k + 1``. The input flag is raised only when the window writer needs a beat in the next cycle and the FIFO will have none, and only while one picture is in flight. With two pictures in flight the writer's demand is the newer one's, and the writer waits for its beat without raising the flag. A pause between pictures therefore stops nothing, and the last block rows of a picture drain without the next one, also when the next picture's input has begun. The output flag is raised when the output FIFO could not take the beats already in flight. The input flag is computed as the writer's registered request for a beat with the FIFO's level, less a pop in the same cycle, at zero; a beat arriving at that edge is not counted, which keeps ``s_axis_tvalid`` off the flag. The output flag is raised when the output FIFO's level plus a push in the same cycle reaches 8; a pop at that edge is not counted, which keeps ``m_axis_tready`` off the flag. Each rule can cost one extra stall cycle and never loses a beat, and assertions in ``stall`` check that the output FIFO never overflows and the input FIFO is never read empty. The port sides of the two FIFOs, the input position counter and the picture accounting are not held by the stall, so that the flags can clear.

The flag registers are copied for each placement region (west, lanes, centre, north and south compensator, east), and each region ORs its own copies.

Clocks and resets
-----------------

``clk`` is 8.333 ns and ``reg_clk`` 16.666 ns from the same source with rising edges aligned, so paths between them are timed as synchronous. Configuration crosses from ``reg_clk`` to ``clk`` only into the settings copy taken at a picture's first beat, and status crosses back as levels and as two-cycle pulses, which one ``reg_clk`` edge samples exactly once. A pulse's stages after the event register, and the picture figures that wait for it, have no reset, so a reset of ``clk`` that acts while a report crosses does not lose it.

Each reset port passes through two flip-flops of its domain for both assertion and release, so every internal reset changes on its own clock's edge and is timed there. In test mode every flip-flop's reset pin is driven from the reset port directly.

Clock gating and scan
---------------------

Integrated clock gates (``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper) sit near the root, with one or more per unit, and finer gates sit on register banks that load less often than their unit runs. Every enable is low while the stall is raised. The gates of flip-flops with a reset are open in reset, so that a reset present from time zero still acts. The test enable is ``scan_en`` or ``test_mode``, so every gate is transparent in test mode. Many registers behind a gate (the search buffer rows, the N stages of the compensator, the upper counter bits) have no hold condition of their own and load in every cycle while the gate is transparent, so pictures are processed correctly only with ``test_mode`` low.

================================  ===============================================  ====================================================================
gate                              flip-flops                                       open while
================================  ===============================================  ====================================================================
``u_search.u_sequencer_gate``     search sequencer and settings copy               a picture is searched, its vector writes are pending, the datapath drains, or a new picture waits
``u_search.u_gate``               search datapath                                  a block row is filled or run, and 20 cycles after
``u_vec_post.u_gate``             vector post-processor                            a block is filtered or classified
``u_comp.u_gate``                 job sequence, P fetch engines, blend, P stages   a job, a fetch or a blend is in progress
``u_comp.u_job_gate``             scaled vector, job and blend parameters          a job is scaled or placed, or a blend starts
``u_comp.u_next_gate``            N fetch engines, N half of the stages            an N fetch runs, or a blend that uses N is in the select, across or down stage
``u_win_write.u_gate``            window writer                                    a beat is buffered or written
================================  ===============================================  ====================================================================

Below these, each fetch engine has a gate for its column offsets and read span, opened in its setup cycle and when read data arrives, and gates for its buffer rows. The search's current-block buffer has one gate per stored row.

No gate is clocked by another. A finer gate takes the free clock with its unit's enable folded into its own, and each fetch engine has its own copy of its unit's gate, placed beside the engine's registers, so that every gated branch starts at the first level of the tree. A chain of two gates adds a gate delay and a buffered branch across the die to the insertion delay, which the limit of 2.7 ns does not allow. Each FIFO entry of ``pix_in`` and ``pix_out`` has a gate opened by its write, as have the output packing, the picture accounting, the register bank and the SRAM wrappers' capture rows. The vector memory's write-data row and the two frame data rows have gates opened by writes alone. The cycle and stall counters of ``pix_out`` clock their upper 28 bits only at the carry out of the lower four. In pass-through the search sequencer, the search datapath, the vector post-processor and the N side of the compensator stay stopped.

The input data is held at zero while ``s_axis_tvalid`` is low, because the source may change it freely then and it reaches the 512 flip-flops of the input FIFO. Each pixel of an output beat is written straight to its byte of the packing register, so a byte changes once a beat.

Scan replaces every flip-flop with a scan flip-flop and stitches eight chains by placement, each in one clock domain.
