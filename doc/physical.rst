Physical design
===============

The block is built flat by OpenROAD-flow-scripts, driven by the project's ``Makefile`` with the settings in ``flow/memc/config.mk`` and a Tcl file for each stage in ``flow/lib``. Every object that a script places is found by query on the database, by instance name or master, so the scripts follow the netlist.

Outline
-------

The outline was fixed at RTL freeze and is given to the flow as ``DIE_AREA`` and ``CORE_AREA``. It is sized so that the scan-replaced netlist and the seven macros fill 54% of a core of width to height 1.4:1. The frozen RTL's standard cells without synthesis buffers take 902,815 um2, its 11,047 flip-flops grow by 14.515 um2 each from ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` (160,349 um2), and the macros take 971,464 um2, which gives 3,767,830 um2 of core. Rounded up to whole sites (0.48 um) and rows (3.78 um) the core is 2,296.80 x 1,644.30 um (53.87%), and with 21 sites and 3 rows of margin for the pins the die is 2,316.96 x 1,666.98 um (3,862,326 um2, under the locked goal of 3,863,000 um2).

Synthesis keeps each top-level unit whole until its cells are mapped, names every cell after its unit and then flattens the netlist (``flow/lib/synth.tcl``), so that area, power and the placement picture add up by unit from the names. Only the top level's own glue keeps bare names. Mapping the units apart cost 0.16 points of utilization against flattening first. Synthesis gives every tied pin a tie cell of its own, mostly the reset pins of flip-flops without a reset, and placement gathers them onto shared tie cells (``flow/lib/ties.tcl``). ``make check-floorplan`` therefore measures utilization on the database after scan replacement with the tie cells counted apart, and fails outside 54% +/- 0.5. The first outline was sized before scan replacement and started placement at 58.43% by the same measure.

Floorplan
---------

The SRAM views block Metal1 to Metal4, so only Metal5, which runs east-west, crosses a macro. Every macro therefore stands on an edge of the core, and the middle keeps its vertical routing.

.. list-table::
   :header-rows: 1

   * - instances
     - place
     - orientation
     - pins face
   * - ``u_luma_prev_even``, ``u_luma_prev_odd``
     - north edge, from 200 um east of the west edge, 20 um apart
     - R0
     - south
   * - ``u_luma_next_even``, ``u_luma_next_odd``
     - south edge, 60 um apart for the clock entry
     - MX
     - north
   * - ``u_chroma_prev``
     - top of the east column, against the east edge
     - MX
     - north
   * - ``u_vectors``
     - middle of the east column, against the east edge, 20 um below ``u_chroma_prev``
     - R0
     - south, into a 100 um channel that opens to the west
   * - ``u_chroma_next``
     - bottom of the east column, against the east edge
     - R0
     - south

The column is 784.48 um wide and 621.5 um tall, centred between the luma rows, and leaves about 279 um of rows above and below it, halos aside. The vector memory's channel holds its register rows and all of its nets on their way west, and a 60 um channel overflowed at global route (``runs/floorplan_east_column.rst``). Every macro has a 20 um halo, and a placement blockage fills each channel narrower than 40 um, between macros or between a macro and the core's edge. After global placement ``flow/lib/pin_rows.tcl`` moves every flip-flop that alone drives a macro input, or captures a macro output, to the row just outside the halo facing its pin, and legalization spreads each row.

The pixel input, the register port, the resets, ``reg_clk`` and the scan ports are on the west edge. The pixel output is on the east edge above the column, because a port split above and below it put the output FIFO on both sides, with its nets routed round the column (``runs/floorplan_east_column.rst``). ``clk`` is on the south edge in the gap between the N luma banks.

.. figure:: pictures/placement.png
   :width: 100%

   Placement of release 8 (commit c1f0ada, release 1.0.1), drawn from its final DEF by ``scripts/layout_picture.py placement``. Standard cells are coloured by top-level unit, from their instance names or, where synthesis left none, from the unit of the cells they connect to. Clock buffers and gates are dark grey, hold and repair buffers light grey, and fill cells are left out. The pixel input and the register port sit at the west pins, the search fills the middle of the core, the vector post-processor stands beside ``u_vectors``, and the compensator lines the luma macros on the north and south edges, with the pixel output in the north-east corner at its east pins.

Power grid
----------

Metal1 follow-pin rails drop straight to vertical TopMetal1 straps, 5 um wide at a pitch of 75.6 um, which are the block's supply pins. Over each memory, horizontal Metal5 straps cross the macro's vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps. Metal5 carries no strap elsewhere, because the rails run parallel to it and a core-wide Metal5 layer left channels that the grid generator could not repair (``runs/placement_first.rst``). Signals use Metal1 to Metal5. Nothing is drawn on TopMetal2, which belongs to the chip.

Clock tree
----------

``clk`` enters on the south edge and ``reg_clk`` on the west edge. The insertion delay, SRAM clock pins included, is limited to 2.7 ns at every corner, and the two trees' mean insertion delays must lie within 0.2 ns of each other, because paths between the two clocks are timed as synchronous.

Every clock gate takes the free clock, and each SRAM clock pin hangs on a gate opened by that macro's own access. ``flow/lib/clock_tree.tcl`` builds both trees before the flow's tree builder runs, which then builds only the small ``reg_clk`` top above the bank that the script builds for that clock. The script works as follows:

#. The gates stand in a bank of rows of ten at the centroid of their clock's sinks, each with a strong buffer beside it, because ``sg13g2_slgcp_1`` has a single weak output stage. The input FIFO's entry gates are the exception. They stand beside their storage and take their clock from the free-running branch, because their enables come from ``s_axis_tvalid`` with 3.3 ns of the period spent outside the block, and a gate in the bank sees its edge about 1.1 ns before the registers that the input budget counts from.
#. Below each strong buffer, the gate's registers are gathered into leaves of at most 8 (the library's fanout limit), each round a seed taken from the west with the nearest registers within 120 um of it. Recursive bisection had cut between registers a few microns apart and left 1,438 of 2,779 leaves with one or two registers (``runs/release11_baseline.rst``). The leaves are grouped again by bisection, at most 8 to a buffer, until 8 or fewer remain on the strong buffer.
#. Every buffer of a branch, the strong one included, is the smallest that its estimated load allows: the load pins' capacitance and 0.2 fF for each micron of half-perimeter, and for the strong buffer the wire from the bank to its branch. A leaf takes ``sg13g2_buf_2`` up to 45 fF, ``sg13g2_buf_4`` up to 100 fF and ``sg13g2_buf_8`` up to 220 fF, and a buffer above the leaves ``sg13g2_buf_4`` up to 60 fF and ``sg13g2_buf_8`` up to 250 fF, above which ``sg13g2_buf_16`` is used. A strong buffer costs its input and its switching on every edge that its gate passes.
#. The free-running registers hang below a root of their own, below the split that feeds the input FIFO's entry gates, so that a delay at that root moves them and not the entry gates, which hold the latest ``clk`` pin (DR-26).
#. The SRAM gates skip the bank's own levels on a ``sg13g2_buf_16`` of their own, so that each macro's clock pin leads the rows that launch into it. An SRAM input needs 0.96 ns of hold at slow and 0.37 ns at fast, and its read data gains the same time (DR-30).
#. The gates' clock pins and the free branch are grouped upward in the bank, and one ``sg13g2_buf_16`` at the ``clk`` port drives the bank over the trunk.
#. With the placement's parasitics at the slow corner, ``sg13g2_buf_4`` buffers go between each early gate and its strong buffer until the branch's mean arrival is within one buffer delay (0.12 ns) of the latest gated branch's. The free-running registers' root is brought to 0.1 ns before that, and the SRAM branches are left ahead of it. Those buffers stop with their gate.

In an idle state only the trunk, the bank and the free branch toggle. The earlier tree placed each gate at its registers and balanced every branch, free ones included, with chains of ``sg13g2_buf_16``, whose always-running part took about 2.8 mW in pass-through (``runs/release_fourth.rst``).

After the tree, ``flow/lib/clock.tcl`` reads the constraints again with the tree built, gives any clock net with more than 8 loads or with a register or macro more than 150 um from its driver buffers of its own, places buffers ahead of the ``reg_clk`` tree until its mean insertion delay equals that of ``clk`` at the slow corner, walks the scan chains again by the clock arrivals (below), and buffers the enable nets that now run to the bank (``repair_design``). Clock nets are routed on Metal4 and Metal5, and each buffer that a project script adds and its output net have different names, since a Verilog netlist cannot give both one name.

Nets of large fanout
--------------------

After global placement, ``flow/lib/fanout_trees.tcl`` gives every net of more than 24 loads that is not a clock a balanced tree of buffers: leaves of at most 8 loads gathered within 150 um, levels of at most 8 above them, ``sg13g2_buf_1`` at the leaves and ``sg13g2_buf_2`` above, or ``sg13g2_buf_4`` where a level spans more than 1 mm. The repair buffers that global placement had strung on the net are removed first. Timing repair buffers such nets as chains, which put the core reset through 12 buffers in series, ``scan_en`` through 94 and the search's broadcast control through up to 11 (``runs/release11_baseline.rst``). The trees of the two resets and of ``scan_en`` keep their nets through the clock tree, so that repair resizes their buffers but adds none, and open them before global routing, whose antenna repair needs them. Repair upsizes the other trees' buffers where timing needs it.

Scan
----

Every flip-flop is replaced by ``sg13g2_sdfrbpq_1`` at the floorplan, before the grid is built. After global placement ``flow/lib/chains.tcl`` stitches eight chains by location, seven in the ``clk`` domain and one in the ``reg_clk`` domain, from ``scan_in[i]`` to ``scan_out[i]``. Each chain walks its strip in 20 um bands, and the next flip-flop is the nearest of the next 16 along the walk, a hop to another clock branch counting as 40 um longer. After the tree, ``flow/lib/restitch.tcl`` walks each chain twice more with the same flip-flops and ends, and a hop to a clock more than 0.02 ns later at slow also counts as 200 um longer. Global routing starts with a first route on which the chains are walked in the same way by the routed clock arrivals, the scan hops' hold buffers of the old walk are removed, and the stage then routes again from the start before its repair. A hop whose capture clock arrives later than its launch needs a hold buffer, and in release 1.0.1 such hops carried 1,458 of the 2,138 hold buffers. ``scan_en`` selects the scan input; ``test_mode`` opens every clock gate, forces the SRAM enables low and takes every flip-flop's reset from its reset port.

Routing
-------

Signals are routed on Metal2 to Metal5, and Metal1 carries only the cells' own pins and rails. The global router keeps 35% of Metal2's tracks, 50% of Metal3's and 85% of Metal4's and Metal5's, because Metal2 carries the cells' pin access. Fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap) are placed before detailed routing, so the router sees them. Antenna violations are repaired with ``sg13g2_antennanp`` diodes after global routing, and again after detailed routing, where the fill is taken out while the diodes are placed and their nets routed again.

The hand-off is the routed database finished as the ``final`` variant, after ``flow/lib/names.tcl`` gives every net a name apart from the instances, which a Verilog netlist requires. ``make eco`` (``flow/lib/eco.tcl``) repairs setup, hold, slew, capacitance and clock fanout on the routed database as the ``eco`` variant, with parasitics extracted by the flow's rules and scaled to the slow and fast corners as sign-off scales them. New and resized cells are legalized around the others, which stay in place, and only the nets whose pins changed are routed again.
