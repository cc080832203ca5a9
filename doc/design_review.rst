Design review
=============

The plan was reviewed against the customer's requirements before any design work, and again after the first specification. The power-recovery plan of release 1.1 was reviewed once more against release 1.0.1's records (DR-26 to DR-30). Release 1.1 is deferred, so the changes given for DR-26 to DR-30 are not in the current RTL or flow. Each finding below gives the failing case, its severity, the change made or the reason for none, and the test or run that covers it. Bench runs are named as in ``design.json``, and cases as in ``tests/cases``.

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
     - The input flag is raised only when the writer needs a beat in the next cycle and the FIFO will have none, and only while one picture is in flight. With two in flight the writer's demand is the newer picture's, and the writer waits for its beat without stalling the older picture's search, compensation and output.
     - every bench run: the input ends after the last picture and every output block must arrive; ``tests/repairs`` runs ``pause_3d``, ``pause_passthrough`` and ``pause_2d``: the next picture's input pauses for 60,000 cycles after 1 to 700 beats, and the older picture must finish during the pause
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
   * - DR-17
     - The input FIFO's storage under a unit gate that the stall closes: at edge k the writer needs a beat and the FIFO is empty, so the input flag is raised, and the DMA's beat accepted in cycle k gets no clock edge into its slot. The writer then takes a stale beat. The output FIFO has the same hazard while the merger takes beats during an output stall.
     - serious
     - Each FIFO entry has its own gate, enabled by the accepted handshake alone and never by the stall, and the pointers and flags run free. The RTL already had this form, and it is kept in the bank of root gates.
     - ``test=fifo_input`` (the DMA pauses while the input flag is raised and resumes beat by beat) and ``test=fifo_output`` (the merger drops and raises ``m_axis_tready`` while the output flag is raised), bit-exact with the model, on RTL and on the final netlist (gatesim)
   * - DR-18
     - The first outline was sized from the synthesized cells before scan replacement. The 11,047 flip-flops grow by 14.515 um2 each as ``sg13g2_sdfrbpq_1``, so placement started at 58.5%, not 54%.
     - serious
     - The outline counts the scan-replaced netlist of the frozen RTL and is fixed in the flow settings: core 2,296.80 x 1,644.30 um (53.87%), die 2,316.96 x 1,666.98 um, under the locked goal on ``die_area_um2``.
     - ``make check-floorplan`` (utilization after scan replacement, 54% +/- 0.5; die area)
   * - DR-19
     - Search passes centred on a winner left the vector range and the window.
     - serious
     - Handled as DR-12.
     - DR-12's case
   * - DR-20
     - With the east column centred between the luma rows, the rows above and below it were given as about 285 um, and the first outline left 267 um, halos aside.
     - minor
     - The corrected outline leaves about 279 um above and below the column, halos aside, with the vector memory's channel widened to 100 um (a 60 um channel overflowed at global route). The pixel output and its FIFO stand above the column.
     - ``make check-floorplan`` (column order and centring); global-route record of the new floorplan
   * - DR-21
     - The floorplan of the plan's revision split the pixel output above and below the east column. The output FIFO then stood on both sides, and its select and control nets ran round the column: at global route such nets were 3.3 to 3.9 times their half-perimeter.
     - serious
     - Every ``m_axis`` pin is on the east edge above the column, where the output FIFO and the blend's last stage are placed.
     - global-route record of the new floorplan (``runs/floorplan_east_column.rst``); ``make check-floorplan`` (no output pin beside the column)
   * - DR-22
     - With every clock gate in a bank at the root, a gate's clock arrives about 1.1 ns before its registers' at the slow corner, so each enable has that much less time. The input FIFO's entry gates, enabled from ``s_axis_tvalid`` with 3.3 ns of the period spent outside the block, missed setup by 0.53 ns after the tree and 0.19 ns after global-route repair.
     - serious
     - The input FIFO's entry gates stand beside their storage and take their clock from the free-running branch, and the enable nets that now run to the bank are buffered after the tree. The other gates stay in the bank.
     - sign-off setup in ``func``; ``runs/floorplan_east_column.rst``
   * - DR-23
     - The plan nests finer gates below each unit's root gate. The RTL's finer gates (FIFO entries, capture rows, counters, compensator loads) take the free clock beside the unit gates instead, so the bank holds 100 gates rather than one a unit, each adding one clock pin to the part of the tree that never stops. Nesting them would have changed every finer enable's timing and test-mode behaviour after freeze.
     - minor
     - Kept. Idle power counts the bank, and the finer gates still stop their branches.
     - ``make idle-power`` on the routed block
   * - DR-24
     - An SRAM clock pin on a unit's gated branch still sees an edge in every cycle that its unit runs. The wrappers gate each macro's clock with that macro's own registered access enable instead, so a macro is clocked only for an access, and its held output is captured as before.
     - minor
     - Adopted in ``sram_512x64`` and ``sram_256x48`` (``u_macro_gate``).
     - bench and gatesim runs; ``make clock-tree`` (SRAM pins within the insertion limit)
   * - DR-25
     - The frame write-data rows each feed three macros (a luma pair on one edge and a chroma memory in the column), so they cannot stand at every pin edge. A row in each wrapper would have added 384 flip-flops and taken utilization past 54.5%.
     - minor
     - One row a frame, placed by timing. Write data has the whole period less the macro's setup time, and carries no arithmetic.
     - sign-off setup at the SRAM ``A_DIN`` pins
   * - DR-26
     - The input FIFO's entry gates take their clock from the free-running branch (DR-22), and a register below them holds the latest ``clk`` pin, 2.088 ns at slow. A 0.7 ns delay at the root of that branch would put it near 2.79 ns, over the 2.7 ns limit, and would make the stall flags and the synchronized reset launch later into the enables of the bank's gates.
     - serious
     - The free-running registers get a root of their own below the split to the entry gates, and the delay goes there. The comparison with release 1.0.1 includes the latest pin and the setup of the stall and reset paths into gate enables.
     - ``make clock-tree`` and sign-off setup in ``func`` on the release build; the release 1.1 run record's comparison at clock tree
   * - DR-27
     - The synchronizer's two flip-flops have no reset pin, so a domain enters and leaves reset at the second edge after the port changes. A register stage per region behind the synchronizer would release at the third edge, which the bench rejects, and clearing that stage from the port would let ``busy`` and ``done_pulse`` fall between edges while ``reg_clk`` samples them as data.
     - serious
     - No register stage and no second synchronizer. The reset net below the single synchronizer is a balanced tree of strong buffers, and the specification gives assertion as taken at a clock edge.
     - bench runs ``reset_core`` and ``reset_reg``, gate-level simulation, ``make four-state``, and sign-off recovery and removal at every corner
   * - DR-28
     - Every gate in the bank takes the free clock about 1.1 ns before its registers' at the slow corner, so a hold condition that meets timing at its registers must arrive that much earlier as a gate enable, over up to 1 mm of wire. The input FIFO's gates missed setup by 0.53 ns for this reason.
     - serious
     - Each candidate enable is timed at the bank at slow before its saving is counted, and a gate placed by its registers is weighed against the clock pin that it adds to the part of the tree that never stops.
     - sign-off setup in ``func``; the release 1.1 run record's table of new gates with their enable slack and saving
   * - DR-29
     - Pass-through draws 6.09 mW of standard cells against 52.57 mW at full load (11.6%), 1.8 mW under the 15% limit. At 50.7 mW full load the headroom falls to about 0.95 mW, while a root delay and each gate in the bank add power in every idle state.
     - serious
     - Every change is judged in both idle runs as well as at full load, against 15% of the projected full load.
     - ``make idle-power`` on the release build; each change's row in the release 1.1 run record
   * - DR-30
     - A goal of 420 hold buffers assumed that most came from the free-running branch. The records put most of the hold repair at the SRAM inputs, which need about 0.9 ns of hold at slow on about 1,000 macro input pins, and release 2's tree, which balanced the free registers, still needed 1,184.
     - serious
     - Hold buffers are counted by cause. Each SRAM clock pin is scheduled ahead of its input rows by the tree, which gives its read captures the same time, and the goal is at most 500 hold buffers.
     - ``make hold-buffers`` on the release build, seen to fail on release 1.0.1's database
