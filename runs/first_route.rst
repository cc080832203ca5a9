First routed layout
===================

The flow was taken from placement to a routed GDS on the RTL of commit 8d23c58, in which the SRAM wrappers' capture rows are clock-gated. Every stage ran in ORFS with ``WORK_HOME`` at ``build/flow`` on 8 cores. The runs are listed in ``index.rst``.

Tie cells
---------

Every flip-flop of the library has a reset pin, and the floorplan's ``repair_tie_fanout`` gives each tied pin a tie cell of its own: 9,777 ``sg13g2_tiehi`` and 962 ``sg13g2_tielo``, nearly all on ``RESET_B`` of flops without a reset. The library's ``default_max_fanout`` is 8, and the tie cells' pins have no limit of their own, so one tie cell may drive 8 pins. After global placement ``flow/lib/ties.tcl`` takes the tied pins in 20 um bands, alternately east and west, cuts them into groups of at most 8 whose members lie within 35 um of the group's first pin, keeps one tie cell a group at the group's centre and removes the rest. Ties on a port are left alone.

The first attempt stopped in the hook, because ORFS clears ``TIEHI_CELL_AND_PORT`` before placement::

    Error: global_place.tcl, 78 can't read "::env(TIEHI_CELL_AND_PORT)": no such variable

The cell names are now written in the script. With 10 um bands and a reach of 25 um, 4,411 tie-high cells remained. With 20 um and 35 um:

::

    ties: 9777 pins on sg13g2_tiehi, 9777 tie cells before, 2386 after
    ties: 962 pins on sg13g2_tielo, 962 tie cells before, 122 after

==================  ========  ==========
                    before    after
==================  ========  ==========
tie cells           10,739    2,508
tie cell area, um2  77,940    18,231
==================  ========  ==========

Supply pins and the vector-chroma channel
------------------------------------------

The floorplan check now also holds every supply pin to ``VDD`` or ``VSS`` and runs ``check_power_grid`` on both nets. On the placed database of the second run it failed twice::

    FAIL supply                 129893 supply pins, 15826 not on VDD or VSS {place34287/VDD on nothing} ...
    FAIL supply                 check_power_grid VDD: PSM-0069

ORFS connects supply pins only in its final report, so the 7,913 buffers that placement added had none. ``flow/lib/supply.tcl`` now runs ``global_connect`` after detailed placement, after the tree and after fill.

The second failure stood after that. Its unconnected cells lay in the 100 um channel between ``u_vectors`` and the chroma pair, whose rows are 60 um long between the two halos. A row piece reaches the supply only where it spans a whole TopMetal1 strap of each net. The VDD strap at x = 1,195.5 um lies 0.14 um into the rows, so no via stack was made, and the VDD rail pieces of the channel were left floating::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1200.000um, 725.540um) - (1259.520um, 725.980um), layer: Metal1.

``flow/lib/floorplan.tcl`` now blocks every channel between macros side by side whose rows are shorter than a strap pitch and a strap width (75.6 and 5 um), over the macros' facing edges and their halos, and removes the rows under it. The run that was routed had been placed before the row removal was written: its blockages were added to the database after the tree, detailed placement moved 76 cells out of them, and the 41 rows and 21 VDD rail pieces of the channel were removed, after which ``check_power_grid`` passed on both nets. The corrected floorplan script was run once on its own and left no row in the channel.

Clock trees
-----------

The tree was built with ``CTS_CLUSTER_SIZE = 8`` and ``SKIP_CTS_REPAIR_TIMING = 1``. ``flow/lib/clock.tcl`` reads the committed constraints again with the tree built, puts buffers ahead of the ``reg_clk`` tree until its mean insertion is that of ``clk``, then repairs setup and hold::

    clock: reg_clk tree 2.688 ns ahead of clk at slow
    clock: 22 buffers ahead of the reg_clk tree, now 0.014 ns from clk at slow
    [INFO RSZ-0032] Inserted 1152 hold buffers.

The first hook failed at ``get_nets -of_objects`` on a port (STA-0100), and ``insert_buffer`` crashed in ``makeNewInstName``, so the buffers are now made in the database directly.

With ``CTS_BUF_DISTANCE = 100`` the ``clk`` tree's mean insertion at the slow corner was about 3.6 ns, and with 200 it was 3.23 ns, against the specification's limit of 2.7 ns for every clock pin. At placement parasitics the slow corner's latencies were 2.69 to 4.09 ns. The path to the latest register shows the causes::

     2    0.181    1.147    0.974    1.975 ^ u_comp.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     1    0.019    0.078    0.499    2.474 ^ clkbuf_regs_2_clk/X (sg13g2_buf_16)

The library's only clock gate with a test enable, ``sg13g2_slgcp_1``, drives two branch roots far apart (0.18 pF, 1.15 ns of slew), the gated trees are eight ``sg13g2_buf_16`` levels deep, and the tree builder delays the SRAM clock pins to the registers' latency with chains of up to 30 buffers. Moving each gate onto its loads cut the leaf gates' output slew to 0.13 ns but the mean only to 3.16 ns, so it was not kept. The tree therefore misses the limit in this run.

Global routing
--------------

After the tree the stage's timing repair found 2,070 failing endpoints (worst -1.275 ns at global-route parasitics). A repair of every endpoint and then of 5% of them had not ended after several minutes, so this run was routed with ``SKIP_INCREMENTAL_REPAIR = 1``. Global routing itself left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          210886        113958           54.04%             0 /  0 /  0
    Metal3          399350        218061           54.60%             0 /  0 /  0
    Metal4          522436        121509           23.26%             0 /  0 /  0
    Metal5          676352        153944           22.76%             0 /  0 /  0
    Total          1809024        607472           33.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5750272 um

The antenna repair after global routing left none::

    [INFO GRT-0012] Found 157 antenna violations.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing
----------------

Fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap) are placed before detailed routing. The router's first pass left 21,431 markers in about 15 minutes, its second 4,817 in about 14 and its third 4,088 in about 8::

    [INFO DRT-0199]   Number of violations = 21431.
    [INFO DRT-0199]   Number of violations = 4817.
    [INFO DRT-0199]   Number of violations = 4088.

Detailed routing was started with timing not met, because the session had a fixed end. The router stopped at 03:04, ten per cent into its fourth pass, when the processes that ran it ended with their session; its log ends at ``Start 3rd optimization iteration`` with 4,088 markers, and no ``5_route.odb`` was written. So no GDS, whole sign-off run, hand-off view or routed clock-tree figure exists from this run. The next run starts from ``4_cts.odb`` with the committed scripts, once the RTL changes for pass-through power and a clock tree within the insertion limit are in.

Open
----

- The clock trees miss the insertion limit by about 1.2 ns at the slow corner. A tree whose gates sit at the roots of short branches, with fewer buffer levels behind each gate, is the next change.
- Setup at global route was -1.275 ns before repair, largely from the 1.4 ns spread of the ``clk`` tree. Repair at global route was skipped in this run.
- The floorplan's channel fix and the shared ties were checked on this run's databases, and the corrected floorplan script was run once alone. A full run from a clean checkout has not been made with them.
