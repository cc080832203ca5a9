First routed release and the routed-block ECO
=============================================

Two release runs were made from clean work folders with ``make signoff NUM_CORES=8``, each in its own checkout.

==========  =======  ==============================================================================================
run         commit   RTL and flow
==========  =======  ==============================================================================================
release 1   c2f590c  RTL before the pass-through gating; the stock clock tree
release 2   7594baa  RTL of 02dbc82 (pass-through gating, no gate behind another); gates at their loads, clock on Metal4 and Metal5
==========  =======  ==============================================================================================

Release 1
---------

Placement met setup at the slow corner with +0.661 ns (ideal clocks). The tree took 3.5 minutes and global routing 20 minutes, with no overflow and 0 antenna violations after repair. Detailed routing reached 0 markers in 47 minutes::

    [INFO DRT-0199]   Number of violations = 22186.
    [INFO DRT-0199]   Number of violations = 4667.
    [INFO DRT-0199]   Number of violations = 3905.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The stage then stopped in the flow's own antenna repair, which found 27 violations and could not place a diode among the fill cells placed before routing::

    [INFO GRT-0012] Found 27 antenna violations.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [ERROR DPL-0036] Detailed placement failed.

No routed database was written. ``flow/lib/antennas.tcl`` now runs after detailed routing in place of the flow's repair: it removes the fill, adds diodes, routes again and fills, for up to five rounds. Release 1 was not routed again, since release 2 carried the newer RTL.

Release 2
---------

=========================  ==========  =========================================================================
stage                      time        result
=========================  ==========  =========================================================================
synthesis                  1.6 min     90 clock gates, none clocked by another
global placement           11.7 min    setup +0.551 ns slow (ideal clocks), hold -0.518 ns
clock tree                 3.5 min     ``clk`` mean 2.400 ns, latest 2.665 ns (placement parasitics); 1,184 hold buffers
global route               30.4 min    0 overflow; setup +0.041 ns after repair, 331 buffers for slew and 68 for hold
detailed route             72.9 min    0 markers after 5 passes; 27 antenna violations, 0 after two rounds of diodes
final report and GDS       5.6 min
=========================  ==========  =========================================================================

The route stage was started again from ``5_1_grt.odb`` with the antenna hook, after the first attempt had run 20 minutes of detailed routing with the flow's own repair still configured.

Sign-off on the routed database
-------------------------------

The whole sign-off run on the routed database (``signoff run signoff/memc.toml -j 8 --record``, 2026-12-20 07:00) failed in several checks, and its findings shaped the ECO below:

* ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``, ``ir`` and the final-netlist part of ``gatesim`` could not read the netlist: ``ERROR: Cannot add cell `\reg_clk_delay_0' because a signal with the same name was already created``. The tree's hooks had given each new buffer and its output net the same name (``reg_clk_delay_N``, and ``GATE_drive`` for the 90 gate drivers), which Verilog does not allow. The same names left 97 nets without parasitics.
* ``slack``: setup -1.526 ns at the slow corner, from the synchronized reset through ``sg13g2_buf_1`` buffers loaded with up to 0.43 pF (2.7 ns of slew) to the enables of the search buffer's row gates; hold -0.220 ns at the fast corner, 62 endpoints, on SRAM read data into the compensator's span registers; and in ``shift``, -1.79 ns from ``rst_n`` to ``s_axis_tready``, where the reset's bound of 10 ns also covered the output's external 10 ns.
* ``electrical``: 108 slew, 75 capacitance and 40 fanout violations at the slow corner. The fanout ones were small gated branches, where the tree builder gave one buffer up to 32 sinks against the library's limit of 8, and two SRAM inputs missed their slew limit at the typical and fast corners.
* ``clocks``: clock-pin slew at the typical corner up to 1,384 ps (limit 150) on 59 free-running registers, whose leaf nets ran over 1 mm, and two port registers 0.85 ns after the mean arrival.

Global routing had estimated setup at +0.041 ns. The extracted wires, with the 1.12 capacitance factor of the slow corner, loaded the reset tree's buffers far more than the estimate.

ECO on the routed block
-----------------------

``flow/lib/eco.tcl`` was run on a copy of the routed database of release 2 (6 threads). It extracts the wires with the flow's rules, scales their capacitance by 1.12 for the slow corner and 0.88 for the fast one as sign-off does, and then repairs. Without the scaling its first measure was -0.905 ns; with it, the measure matched sign-off's::

    eco: 100 nets renamed apart from instances
    eco: before slow setup worst -1.526 ns, total -69.322 ns; hold worst 0.117 ns
    eco: before fast setup worst 2.860 ns, total 0.000 ns; hold worst -0.189 ns
    eco: 197 clock nets split into groups of at most 8 sinks within 100 um
    [INFO RSZ-0034] Found 131 slew violations.
    [INFO RSZ-0036] Found 41 capacitance violations.
    [INFO RSZ-0038] Inserted 61 buffers in 130 nets.
        final |       0 |      17 |        0 |      0 |     4 |    +0.0% |    0.053 | ...
    [INFO RSZ-0032] Inserted 505 hold buffers.
    eco: 2491 nets to route again

The repair closed setup with a margin of 0.053 ns and hold with 505 buffers on the estimate, and split the 40 clock nets over the fanout limit and the 157 with sinks over 200 um from their driver. Detailed routing of the changed nets then stopped in its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1464.96, 996.35) end=(1462.56, 1017.24), layer Metal3 on net net34474
    Error: eco.tcl, 185 DRT-1010

Twenty-six nets kept wires whose ends no longer met their pins. Their ends lie a few sites apart in x, as after a move by the legalizer, although the script rips up every net whose pins, masters or places changed between its two snapshots. The cause was not found in this session, and no database was written. The same router pass had run 20 minutes for 20% of the block, so a routed ECO costs about as much as the first detailed route here.

Hand-off database
-----------------

``make eco`` therefore stays a separate variant. The hand-off is the routed database of release 2 with the 100 clashing nets renamed (``flow/lib/names.tcl``, no change to any wire), finished as the ``final`` variant, on which the whole sign-off run and the project's checks below were made.

Sign-off of the hand-off database
---------------------------------

``signoff run signoff/memc.toml -j 8 --record`` on the ``final`` variant of release 2, commit a5d6c46, 2026-12-20 08:05. Every check but DRC had finished, in both modes and at the three corners, when this record was written. DRC started at 08:24 as KLayout runs of the kit's decks. At 09:38 six had ended, each with 0 items (``front``, ``back``, ``wells`` and three extra rule sets), and three were still running, among them two density and filler rule sets that had run 74 minutes. In the earlier run of 07:00 the same two sets had not ended after 115 minutes when that run was stopped. So this run has no verdict yet, and ``runs/signoff.csv`` was not written.

===========  ==========  ===============================================================================
check        result      figure or cause
===========  ==========  ===============================================================================
bench        pass        16 of 16, every run on RTL
gatesim      pass        24 of 24, every run on the synthesized and the final netlist
equiv        pass        6 of 6, final netlist against synthesis
rtl          fail        1,677 of 9,556 registers differ; 1,533 RTL registers merged or renamed by synthesis have no partner
coverage     pass        97.09% lines, 94.47% branches
mutants      pass        30 of 30 and 17 of 20
structure    fail        4 constant and 22 unread ports of the register port, not yet listed (listed in commit a632d4b, which passes 7 of 7)
crossings    fail        216 crossings between ``clk`` and ``reg_clk`` (related in the same commit, which passes 3 of 3)
placement    pass
macros       pass        11 of 11
grid         pass        7 of 7
routing      pass        6 of 6, no marker, open or short
antenna      pass
power        pass        4 of 4
ir           pass        2 of 2, VDD and VSS fed over their 29 TopMetal1 pins each
lvs          pass        11 of 11
drc          running     6 KLayout runs ended by 09:38, each with 0 items; 3 running
parasitics   fail        net30333 partial at every corner
slack        fail        setup -1.526 ns (slow, func), hold -0.221 ns (fast), -0.119 ns (typical)
clocks       fail        clock-pin slew 1,384 ps at typical; port-register skew 0.84 ns at slow
electrical   fail        108 slew, 75 capacitance, 40 fanout violations at slow
sdc          pass        21 of 21
constrained  pass        19 of 19
exceptions   pass        3 of 3
corners      pass        12 of 12
===========  ==========  ===============================================================================

The project's own checks ran on the same database: the floorplan check passes, the scan shift passes through all eight chains (10,830 of 10,830 scan flip-flops, 1,777 shift cycles at 40 ns), the four-state simulation passes, and the idle power passes, with pass-through at 14.3% and blanking at 8.3% of full load (``runs/activity``). The clock-tree check fails::

    FAIL slow  clk     sinks 10644  insertion 4.124 ns (limit 2.70) at u_comp.u_luma_next.line[1]$_DFFE_PN0P_/CLK  earliest 2.278  mean 2.888  skew 1.606  macros 3.934 ns
    ok   slow  reg_clk sinks   193  insertion 2.414 ns (limit 2.70) at u_regs.stalls[2]$_DFFE_PN0P_/CLK  earliest 2.093  mean 2.382  skew 0.100  macros 0.000 ns
    FAIL slow  mean insertion clk 2.888 ns, reg_clk 2.382 ns, apart 0.506 ns (limit 0.20)
    FAIL typ   clk     sinks 10644  insertion 2.897 ns (limit 2.70) ...
    ok   fast  clk     sinks 10644  insertion 2.142 ns (limit 2.70) ...

At placement parasitics the tree's mean was 2.400 ns and its latest pin 2.665 ns. The routed wires and the slow corner's capacitance factor added about 0.5 ns to the mean, and the leaf nets of over 1 mm, which the placement estimate rated at under 0.2 ns, set the latest pins. The ``reg_clk`` tree was delayed to the ``clk`` mean of the estimate, so the two means drifted 0.5 ns apart.

The four-state simulation was also run once on a bad input: a copy of the RTL in which ``pix_out`` keeps ``level`` through the reset instead of clearing it (``BUILD=build/four_state_bad/build tests/four_state/run.sh build/four_state_bad/rtl``). It failed as it should::

    ERROR 37.5 ns: clk edge 5: unknown m_axis_tvalid m_axis_tlast m_axis_tuser
    ERROR 129.2 ns: clk edge 16: unknown s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser
    60072 clk edges, 0 of 1632 input beats, 0 of 720 output beats, 90100 errors
    FOUR STATE FAIL

Release 3: the whole sign-off run
---------------------------------

Release 3 rebuilt commit 491da4a from a clean work folder on this machine with ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``, the flow of release 2 unchanged. Synthesis took 1 minute, global placement 5, the tree 2, global routing 20 and detailed routing with two antenna rounds 45. It gave the same tree, slack and violations as release 2. The sign-off run (2026-12-20 11:25 to 13:05) finished every check in both modes and at the three corners, and wrote ``runs/signoff.csv``::

    SIGNOFF FAIL memc (not signed off): 23 passed; failed: drc; open: rtl, parasitics, slack, clocks, electrical

DRC ran 862 KLayout rules of the kit's decks in 5,706 s and found 0 violations, so it failed only on the pending row that it no longer needed. Sign-off notes that it did not check density, and that it did not look inside the two SRAM macros, which are the kit's. The other checks repeat release 2's figures:

===========  ======  =====================================================================
check        result  figure
===========  ======  =====================================================================
drc          pass    0 violations of 862 rules (fails only on its unneeded pending row)
lvs          pass    11 of 11
structure    pass    7 of 7
crossings    pass    3 of 3
parasitics   open    net30333 partial at every corner
slack        open    setup -1.526 ns (slow, func, 85 endpoints); hold -0.221 ns (fast)
clocks       open    clock-pin slew 1,384 ps at typical; port skew 0.844 ns at slow
electrical   open    108 slew, 75 capacitance, 40 fanout violations at slow
rtl          open    1,677 of 9,556 registers differ; 1,533 RTL registers without a partner
===========  ======  =====================================================================

The project's checks on the same database: the floorplan check and the scan shift pass, and the clock-tree check fails as in release 2 (``clk`` 4.124 ns at slow, means 0.506 ns apart).
