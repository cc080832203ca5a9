Physical design
===============

The block is built flat by OpenROAD-flow-scripts, driven by the project's ``Makefile`` with the settings in ``flow/memc/config.mk`` and a Tcl file for each stage in ``flow/lib``. Every object that a script places is found by query on the database, by instance name or master, so the scripts follow the netlist.

Outline
-------

The core is a rectangle of width to height 1.4:1, sized so that the standard cells after synthesis, without the buffers that ABC leaves on high-fanout nets, and the seven macros fill 54% of it. ``flow/lib/outline.tcl`` computes it from the synthesized database and rounds it to whole sites (0.48 um) and rows (3.78 um). The trial synthesis gave 908,798 um2 of cells and 971,464 um2 of macros, so the core is 2,208.00 x 1,580.04 um (``runs/trial_synthesis.rst``).

Floorplan
---------

The macros follow the data flow. The P luma banks, which search reads in every backward pass, and the N luma banks, which it reads in every forward pass, face each other across the core, with the search lanes between them.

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
   * - ``u_chroma_prev``, ``u_chroma_next``
     - centre-east, back to back, 150 um from the east edge
     - MX, R0
     - north, south
   * - ``u_vectors``
     - centre, 100 um west of the chroma pair
     - R0
     - south

Every macro has a 20 um halo, and a placement blockage fills each channel narrower than 40 um, between macros or between a macro and the core's edge. The pixel input, the register port, the resets, ``reg_clk`` and the scan ports are on the west edge; the pixel output is on the east edge, in its middle 40%; ``clk`` is on the south edge in the gap between the N luma banks.

Power grid
----------

Metal1 follow-pin rails drop straight to vertical TopMetal1 straps, 5 um wide at a pitch of 75.6 um, which are the block's supply pins. Over each memory, horizontal Metal5 straps cross the macro's vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps. Metal5 carries no strap elsewhere, because the rails run parallel to it and a core-wide Metal5 layer left channels that the grid generator could not repair (``runs/placement_first.rst``). Signals use Metal1 to Metal5. Nothing is drawn on TopMetal2, which belongs to the chip.

Clock tree
----------

``clk`` enters on the south edge and ``reg_clk`` on the west edge. The insertion delay, SRAM clock pins included, is limited to 2.7 ns at every corner, and the two trees' mean insertion delays must lie within 0.2 ns of each other, because paths between the two clocks are timed as synchronous.

Every clock gate is clocked by the free clock, so each gated branch starts at the first level of the tree. The ``clk`` tree is built by ``flow/lib/clock_tree.tcl`` before the flow's tree builder runs, which then builds only the small ``reg_clk`` tree above the branches that the same script has built for that clock. The script works from the sinks upward:

#. Each clock gate is placed at the centre of its registers. Its registers are grouped by recursive bisection across the wider side of their spread, at most 8 to a group (the library's fanout limit) and within 120 um of half-perimeter, and each group gets a ``sg13g2_buf_8`` at its centre. The buffers are grouped again, at most 8 to a ``sg13g2_buf_16``, until 8 or fewer remain, and a ``sg13g2_buf_16`` beside the gate drives them, because ``sg13g2_slgcp_1`` has a single weak output stage.
#. Every gated branch is brought to the depth of the deepest one by buffers beside its gate, so that every gated register has the same number of stages below its gate.
#. The free-running registers and the SRAM clock pins are grouped in the same way under ``sg13g2_buf_8`` leaves, each behind a chain as deep as a gated branch.
#. The gates and the chain heads are grouped upward to a centre buffer, which a root buffer beside the ``clk`` port drives.
#. With the placement's parasitics at the slow corner, each free-running group and each SRAM clock pin gets further buffers ahead of its chain until its arrival meets the mean arrival of the gated registers of its clock, within one buffer delay (0.14 ns).

The flow's tree builder, given the whole clock, balanced its branches with chains of up to 12 buffers and placed 10 to 12 stages ahead of most registers, and it left sparse free-running registers on leaf nets of up to 1.4 mm (``runs/clock_tree_own.rst``). Clock nets are routed on Metal4 and Metal5, whose resistance per micrometre is about a quarter of Metal2's, and the tree is built and repaired against that resistance. Each buffer that a project script adds and its output net have different names, since a Verilog netlist cannot give both one name.

After the tree, ``flow/lib/clock.tcl`` reads the constraints again with the tree built, gives any clock net with more than 8 loads or with a register or macro more than 150 um from its driver buffers of its own, and places buffers ahead of the ``reg_clk`` tree until its mean insertion delay equals that of ``clk`` at the slow corner.

Scan
----

Every flip-flop is replaced by ``sg13g2_sdfrbpq_1`` at the floorplan, before the grid is built. After global placement ``flow/lib/chains.tcl`` stitches eight chains by location, seven in the ``clk`` domain and one in the ``reg_clk`` domain, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects the scan input; ``test_mode`` opens every clock gate, forces the SRAM enables low and takes every flip-flop's reset from its reset port.

Routing
-------

Signals are routed on Metal2 to Metal5, and Metal1 carries only the cells' own pins and rails. The global router keeps 35% of Metal2's tracks, 50% of Metal3's and 85% of Metal4's and Metal5's, because Metal2 carries the cells' pin access. Fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap) are placed before detailed routing, so the router sees them. Antenna violations are repaired with ``sg13g2_antennanp`` diodes after global routing, and again after detailed routing, where the fill is taken out while the diodes are placed and their nets routed again.

The hand-off is the routed database finished as the ``final`` variant, after ``flow/lib/names.tcl`` gives every net a name apart from the instances, which a Verilog netlist requires. ``make eco`` (``flow/lib/eco.tcl``) repairs setup, hold, slew, capacitance and clock fanout on the routed database as the ``eco`` variant, with parasitics extracted by the flow's rules and scaled to the slow and fast corners as sign-off scales them. New and resized cells are legalized around the others, which stay in place, and only the nets whose pins changed are routed again.
