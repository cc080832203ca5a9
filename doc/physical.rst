Physical design
===============

The block is built flat by OpenROAD-flow-scripts, driven by the project's ``Makefile`` with the settings in ``flow/memc/config.mk`` and a Tcl file for each stage in ``flow/lib``. Every object that a script places is found by query on the database, by instance name or master, so the scripts follow the netlist.

Outline
-------

The outline was fixed at RTL freeze and is given to the flow as ``DIE_AREA`` and ``CORE_AREA``. It is sized so that the scan-replaced netlist and the seven macros fill 54% of a core of width to height 1.4:1. The frozen RTL's standard cells without synthesis buffers take 902,815 um2, its 11,047 flip-flops grow by 14.515 um2 each from ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` (160,349 um2), and the macros take 971,464 um2, which gives 3,767,830 um2 of core. Rounded up to whole sites (0.48 um) and rows (3.78 um) the core is 2,296.80 x 1,644.30 um (53.87%), and with 21 sites and 3 rows of margin for the pins the die is 2,316.96 x 1,666.98 um (3,862,326 um2, under the locked goal of 3,863,000 um2).

Synthesis gives every tied pin a tie cell of its own, mostly the reset pins of flip-flops without a reset, and placement gathers them onto shared tie cells (``flow/lib/ties.tcl``). ``make check-floorplan`` therefore measures utilization on the database after scan replacement with the tie cells counted apart, and fails outside 54% +/- 0.5. The first outline was sized before scan replacement and started placement at 58.43% by the same measure.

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

   Placement of the antenna build (the flow of 57a2532, ``runs/antenna_build.rst``), drawn from its final DEF by ``scripts/layout_picture.py placement``. Standard cells are coloured by top-level unit, from their instance names or, where synthesis left none, from the unit of the cells they connect to. Clock buffers and gates are dark grey, hold and repair buffers light grey, and fill cells are left out. The pixel input and the register port sit at the west pins, the search fills the middle of the core, the vector post-processor stands beside ``u_vectors``, and the compensator lines the luma macros on the north and south edges, with the pixel output in the north-east corner at its east pins.

Power grid
----------

Metal1 follow-pin rails drop straight to vertical TopMetal1 straps, 5 um wide at a pitch of 75.6 um, which are the block's supply pins. Over each memory, horizontal Metal5 straps cross the macro's vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps. Metal5 carries no strap elsewhere, because the rails run parallel to it and a core-wide Metal5 layer left channels that the grid generator could not repair (``runs/placement_first.rst``). Signals use Metal1 to Metal5. Nothing is drawn on TopMetal2, which belongs to the chip.

Clock tree
----------

``clk`` enters on the south edge and ``reg_clk`` on the west edge. The insertion delay, SRAM clock pins included, is limited to 2.7 ns at every corner, and the two trees' mean insertion delays must lie within 0.2 ns of each other, because paths between the two clocks are timed as synchronous.

Every clock gate takes the free clock, and each SRAM clock pin hangs on a gate opened by that macro's own access. ``flow/lib/clock_tree.tcl`` builds both trees before the flow's tree builder runs, which then builds only the small ``reg_clk`` top above the bank that the script builds for that clock. The script works as follows:

#. The gates stand in a bank of rows of ten at the centroid of their clock's sinks, each with a ``sg13g2_buf_16`` beside it, because ``sg13g2_slgcp_1`` has a single weak output stage. The input FIFO's entry gates are the exception. They stand beside their storage and take their clock from the free-running branch, because their enables come from ``s_axis_tvalid`` with 3.3 ns of the period spent outside the block, and a gate in the bank sees its edge about 1.1 ns before the registers that the input budget counts from.
#. Below each strong buffer, the gate's registers are grouped by recursive bisection across the wider side of their spread, at most 8 to a group (the library's fanout limit) and within 120 um of half-perimeter, and each group gets a ``sg13g2_buf_8`` at its centre. The buffers are grouped again, at most 8 to a ``sg13g2_buf_16``, until 8 or fewer remain on the strong buffer.
#. The free-running registers hang in the same way below one ``sg13g2_buf_16`` in the bank, without any chain, so that the part of the tree that never stops stays small.
#. The gates' clock pins and the free branch are grouped upward in the bank, and one ``sg13g2_buf_16`` at the ``clk`` port drives the bank over the trunk.
#. With the placement's parasitics at the slow corner, ``sg13g2_buf_4`` buffers go between each early gate and its strong buffer until the branch's mean arrival is within one buffer delay (0.12 ns) of the latest branch's. Those buffers stop with their gate.

In an idle state only the trunk, the bank and the free branch toggle. The free-running registers come out of the tree about 0.4 ns ahead of the gated ones. Since several of them sit on port paths, where the limit is 500 ps from the clock's mean, the ECO gives each free-running register more than 0.38 ns before the mean at slow ``sg13g2_buf_1`` of its own ahead of its clock pin (on the build of 57a2532, 130 buffers for 112 registers in the first round and one more in the second, ``runs/antenna_build.rst``); the input FIFO's entry gates on that branch, whose registers already stand later, are left alone. The earlier tree placed each gate at its registers and balanced every branch, free ones included, with chains of ``sg13g2_buf_16``, whose always-running part took about 2.8 mW in pass-through (``runs/release_fourth.rst``).

After the tree, ``flow/lib/clock.tcl`` reads the constraints again with the tree built, gives any clock net with more than 8 loads or with a register or macro more than 150 um from its driver buffers of its own, buffers the enable nets that now run to the bank (``repair_design``), and places buffers ahead of the ``reg_clk`` tree until its mean insertion delay equals that of ``clk`` at the slow corner. Clock nets are routed on Metal4 and Metal5, and each buffer that a project script adds and its output net have different names, since a Verilog netlist cannot give both one name.

Scan
----

Every flip-flop is replaced by ``sg13g2_sdfrbpq_1`` at the floorplan, before the grid is built. After global placement ``flow/lib/chains.tcl`` stitches eight chains by location, seven in the ``clk`` domain and one in the ``reg_clk`` domain, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects the scan input; ``test_mode`` opens every clock gate, forces the SRAM enables low and takes every flip-flop's reset from its reset port.

Routing
-------

Signals are routed on Metal2 to Metal5, and Metal1 carries only the cells' own pins and rails. The global router keeps 35% of Metal2's tracks, 50% of Metal3's and 85% of Metal4's and Metal5's, because Metal2 carries the cells' pin access. Fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap) are placed before detailed routing, so the router sees them. Antenna violations are repaired with ``sg13g2_antennanp`` diodes after global routing, and again after detailed routing, where the fill is taken out while the diodes are placed and their nets routed again.

The SRAM pins get diodes of their own. ``check_antennas`` judges an SRAM pin by the figures of the macro's LEF, and the kit's antenna deck counts a net's diode or driver on every layer once any metal joins it, so neither sees a net whose Metal2 over an SRAM's gates outgrows the ratio of 200 before its diode or driver is joined; an SRAM's own wire already takes up to 41% of that ratio. ``flow/lib/macro_diodes.tcl`` therefore puts an ``sg13g2_antennanp`` beside each connected SRAM input and beside each gate that an SRAM output drives, one diode to a pin: on each net, pins and diodes are paired nearest first, so that pins sharing a net, such as eight address pins on one tie cell, do not share a diode. Before global routing, a macro pin's diode is fixed in the free site nearest to the pin on one of the four rows beyond the macro's 20 um halo, and the logic there is legalized around it; a gate's diode is legalized with the gate. After the repairs at global route and after the ECO's hold repair, pins that were moved onto nets without a diode of their own get one, and the stage fails if any SRAM pin is left without its diode within 40 um, or any gate without one within 30 um; ``make macro-diodes`` repeats that check on the final database and shows it failing once a diode is taken off a net of seven SRAM pins. The tie cells of tied SRAM pins stand at those pins, since ``flow/lib/ties.tcl`` groups tied loads by their pins' places rather than by the instance's origin, which for an SRAM is its corner. ``make antenna-strict`` runs the kit's antenna deck on the hand-off GDS with a diode or driver counted only from the metal that joins it (a copy of the deck made at run time under ``build/``), and fails on any marker. On the build of 57a2532's flow (``runs/antenna_build.rst``), with 2,354 such diodes serving 1,922 SRAM inputs and 432 gates, the farthest 31.3 um from its SRAM pin, it finds no marker. The GDS of the same build before its last ECO, with those diodes taken out (``tests/antenna_strict/strip_macro_diodes.sh``), fails on 108 gates, up to 572.5 on Metal3. The earlier flow of 2e7793a, which let pins on one net share a diode within reach, left one net at 243.7 on Metal2: the tie-low net of ``u_luma_next_odd``'s ``A_BIST_ADDR[0]`` to ``[7]``, whose tie cell stood more than 400 um away at the macro's corner.

The hand-off is the routed database finished as the ``final`` variant, after ``flow/lib/names.tcl`` gives every net a name apart from the instances, which a Verilog netlist requires. ``make eco`` (``flow/lib/eco.tcl``) repairs setup, hold, slew, capacitance and clock fanout on the routed database as the ``eco`` variant, with parasitics extracted by the flow's rules and scaled to the slow and fast corners as sign-off scales them. New and resized cells are legalized around the others, which stay in place, and only the nets whose pins changed are routed again. ``repair_design`` has no wire estimates in that session, so a net that it leaves over the slew limit on its extracted wires, typically a gate with no stronger size driving a long route, gets a ``sg13g2_buf_4`` beside its driver.
