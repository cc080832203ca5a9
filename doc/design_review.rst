Design review
=============

The plan was reviewed against the customer's requirements before any design work, and again after the first specification. Each finding below gives the failing case, its severity, the change made or the reason for none, and the test or run that covers it. Bench runs are named as in ``design.json``, and cases as in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-1
     - With compensation one block row behind search, the window needed rows of three block rows at once, so refill could not overlap search and the 3D block row took at least 7,500 cycles. Raster output needed 35 rows, and P-before-N input deadlocked the writer against compensation.
     - blocks 3D rate
     - Column tiles with P and N interleaved, slots released per word column behind compensation, block-order output, all units concurrent. The 3D budget counts only the 1,080 active lines.
     - ``block_row_cycles`` goal in ``test=workload_3d``; ``test=gaps`` (random input gaps)
   * - DR-2
     - Row-parity banks took two cycles for an unaligned predictor row, and forward then backward search in series took about 246 cycles a block.
     - blocks 224-cycle target
     - Word-parity banks; forward and backward searches interleaved so that each fills the other's winner wait; the vertical pass rotates 13 candidates over 8 lanes in 20 cycles. The schedule is in the architecture chapter.
     - ``block_cycles`` goal; winner-latency assertion in ``search``
   * - DR-3
     - With one vector pair per block and full-word writes, filtered vectors overwrote raw ones, so the next row's median read filtered neighbours (forward dx of 5,5,0 / 0,0,5 / 5,5,5 gave 0 instead of 5).
     - blocks bit-exactness
     - The vector word keeps raw vectors, MADs, class and the filtered forward vector; post-processing writes its fields through the bit mask.
     - case ``dr3_median``, compared bit-exactly with the model; model test of the pattern
   * - DR-4
     - At the left engine, stripe block 0, candidate dx = -16 had no valid pixel, so MAD 0 won and compensation fetched outside the picture.
     - blocks border function
     - A candidate with no valid pixel never wins; a block with no eligible candidate gets the zero vector and MAD 255.
     - case ``edges`` (left and right engines, top and bottom rows); model test
   * - DR-5
     - Margin blocks outside the picture fed the median, margin candidates read word -1 of another row, and forward vectors at the stripe's ends landed on blocks that were never written.
     - blocks border function
     - Pixels outside the window are invalid, margin blocks wholly outside the picture are not searched, and a neighbour outside the searched blocks or the picture's block rows is the zero vector for a predictor and the nearest searched block for the median and the landing.
     - case ``edges`` with a fast pan (dx of -16 and +16 at the stripe's ends); gate-level runs from random memory contents
   * - DR-6
     - An almost-empty input flag in the global stall held a picture's last block rows until the next picture arrived, and deadlocked a source that waits for the picture to finish.
     - blocks picture completion
     - The input flag is raised only when the writer needs a beat in the next cycle and the FIFO will have none.
     - every bench run: the input ends after the last picture and every output block must arrive
   * - DR-7
     - A mode or height write mid-picture changed the output sequence, and an asynchronous reset of ``reg_clk`` alone cleared registers that ``clk`` flip-flops sample as data.
     - blocks reset requirement
     - Settings are copied at a picture's first beat; registers read across domains are reset synchronously; the effect of each reset alone is specified.
     - ``test=reset_core``, ``test=reset_reg`` (each with an access in the first cycle after the reset ends), ``test=settings_change``
   * - DR-8
     - A blend figure per output row could not pass with block-order output, a linear lane bound was unreachable at 12 lanes, and ``scan_out`` in ``func`` and the functional ports in ``shift`` had no budget.
     - blocks sign-off
     - The blend figure is per output block, the lane rule of DR-9, and every port has a budget in both modes.
     - ``signoff run --early`` in CI; the goals
   * - DR-9
     - A first synthesis over 30,000 cells would have chosen 7 lanes by cell count alone, and 32 x 256 cycles misses the 3D rate.
     - blocks 3D rate
     - The lane count is the one nearest 30,000 cells among those whose 3D block row fits 7,111 cycles with 3% to spare. With two banks a frame, 6 and 7 lanes do not fit.
     - trial-synthesis record in ``runs/``
   * - DR-10
     - ``cells = 60000`` lets a netlist of up to 90,000 cells pass the size check.
     - minor
     - Not changed: the ceiling is twice the estimate because synthesis settings alone move the count by half. Every synthesis's count is reported against 30,000.
     - runs table
   * - DR-11
     - Post-processing one block row and one block behind search compared a forward vector of (+16, +6) with the backward vector of a block of the next row that was not searched yet, which still held row n - 3.
     - blocks bit-exactness
     - Post-processing of block ``(b, n)`` waits until search has finished block ``b + 2`` of row ``n + 1``; compensation follows post-processing.
     - case ``vector_range`` and ``workload_3d`` (right and downward motion), bit-exact with the model
   * - DR-12
     - A pass centred on a winner at ``dy = +6`` tried +12, which read lines that the window does not hold and did not fit the 4-bit field; dx = +16 plus 16 overflowed 6 bits.
     - blocks bit-exactness
     - Every candidate outside ``|dx| <= 16`` or ``|dy| <= 6`` is ineligible in every pass, in the RTL and the model. Its cycles stay in the schedule.
     - case ``vector_range``; model test
   * - DR-13
     - With one set of shadow registers, the next picture's first accepted beat applied its settings to the current picture's last block rows, and a 2D to 3D change made the output lose its place.
     - blocks reset requirement
     - Each unit keeps its own copy of the settings, taken when it starts the picture.
     - ``test=settings_change`` (pictures back to back with different settings)
   * - DR-14
     - The next picture's first rows went into slots that the previous picture's last compensated rows still needed, when the height is not a multiple of 28.
     - blocks bit-exactness
     - Tile rows 0 and 1 of a picture wait, column by column, for the previous picture's last compensated row.
     - ``test=odd_height`` (pictures of 5 and 3 block rows back to back)
   * - DR-15
     - An asynchronously asserted reset reached configuration D inputs and the stream ports inside a setup window, so a picture could start on a mixture of old and default settings.
     - blocks reset requirement
     - Assertion and release both pass through the two synchronizer flip-flops in functional mode, so every internal reset changes on its own clock edge and is timed there.
     - crossings and timing checks of ``signoff``; ``test=reset_reg``, ``test=reset_core``
   * - DR-16
     - After a reset of ``clk`` alone the DMA's next beat came from the middle of a tile, and the plan did not say whether it was used, waited on or expected to restart.
     - blocks reset requirement
     - After release the input discards beats until the first beat of a picture, and the interrupted output picture is abandoned.
     - ``test=reset_core`` with the DMA running through the reset
