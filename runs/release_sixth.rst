Release 6: east column, root gates and the routed-block ECO
===========================================================

Release 6 is commit 6f0b6e1, built through detailed routing as run 4 of ``floorplan_east_column.rst`` with ``NUM_CORES=5``, then finished by ``make final`` (the two ECO rounds, the names and the GDS) and ``make views`` on the same threads. The flow files of the run equal those of 6f0b6e1; the stages were not rebuilt after the commit, because only the files' dates had changed.

================  ==========  ==========================================================================
stage             time        result
================  ==========  ==========================================================================
synthesis         1.2 min     105,737 cells, 2,318,240 um2 with the macros
floorplan         0.2 min     core 2,296.80 x 1,644.30 um, 54.16% after scan replacement, ties apart
global placement  5.9 min     pin rows: every register on an SRAM pin moved to the row facing it
clock tree        4.9 min     3,253 buffers from the hook, gated branches 1.763 to 1.919 ns at slow
global route      13.9 min    0 overflow; no setup violation left, hold +0.078 ns against a 0.1 ns margin
detailed route    49.1 min    0 markers, 4.13 m of wire; 1 antenna round
ECO round 1       30 min      459 cells new or changed, 902 nets routed again, 0 markers, 0 antennas
ECO round 2       33 min      90 cells, 165 nets, 0 markers, 0 antennas
================  ==========  ==========================================================================

The stage times were taken beside other runs on 15 cores.

Timing through the ECO
----------------------

The ECO's own figures, from ``flow/lib/eco_timing.tcl`` and the ECO's log on the flow's extraction (one corner a session), in ns:

=========================================  ============  ============  ============
figure                                     routed        round 1       round 2
=========================================  ============  ============  ============
setup worst, slow, func                    +0.259        +0.067        +0.067
hold worst, fast, func                     -0.012        +0.060        +0.098
slew / capacitance violations, slow        0 / 0         n/a           0 / 0
=========================================  ============  ============  ============

After round 2 every corner and mode meets: setup +0.067 (slow), +2.047 (typical) and +2.955 (fast) in ``func`` and at least +3.572 in ``shift``; hold +0.177 (slow), +0.136 (typical) and +0.098 (fast) in ``func`` and at least +0.098 in ``shift``; no slew or capacitance violation at any corner. Round 1 split 7 clock nets, whose macro clock pins the flow's split had measured from the macro's origin.

Clock tree
----------

``make clock-tree`` on the final database, with the views' parasitics:

=======  ========  ==========  ===========  ============  ===========
corner   clk mean  clk latest  SRAM latest  reg_clk mean  trees apart
=======  ========  ==========  ===========  ============  ===========
slow     1.861     2.228       2.226        1.832         0.029
typical  1.212     1.488       1.436        1.149         0.063
fast     0.844     1.054       0.995        0.776         0.068
=======  ========  ==========  ===========  ============  ===========

Release 4 had its latest ``clk`` pin at 3.267 ns and the trees 0.318 ns apart at slow. The latest pin is now in the input FIFO, whose gates hang on the free-running branch.

Sign-off
--------

The sign-off run on the repaired database (``signoff run signoff/memc.toml -j 8 --only`` every check but ``drc``, ``--record``, 2026-12-20 19:59 to 20:22, beside other runs) ended::

    SIGNOFF FAIL memc (not signed off): 27 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

===========  ======  ==============================================================================
check        result  figure
===========  ======  ==============================================================================
slack        pass    39 of 39; setup +0.067 ns (slow, func), hold +0.098 ns (fast, both modes)
electrical   fail    18 of 19; port_buffers: 6 scan ports meet logic with no buffer between
clocks       pass    16 of 16; clock slew 46 ps, port skew 0.412 ns
lvs          pass    11 of 11 (1,364 s)
ir           pass    0.23% on VSS and 0.09% on VDD, fed at the 330 and 310 crossings of ``[power]``
power        pass    56.45 mW at typical, 13.74 mW of it clock and 4.26 mW macros
gatesim      pass    24 of 24
rtl, equiv   pass    6 of 6 each
goals        pass    4 of 4; die 3,862,326 um2
===========  ======  ==============================================================================

Every other check that ran passed. ``electrical`` fails on its last item alone: ``flow/lib/chains.tcl`` joins the first scan input of a chain and its last output straight to the ``scan_in`` and ``scan_out`` ports. Release 4's run passed this item, and why its ports had buffers was not traced. Sign-off notes that the SRAMs are black boxes for LVS, that the extraction rules are nominal (slow and fast are 1.12 and 0.88 times their capacitance), and that power leaves glitches out.

DRC was started on the routed layout before the ECO, as ``signoff run --only drc,lvs`` on that database finished by the same names and GDS steps (from 18:51, beside the ECO and the sign-off run). Its LVS passed (11 of 11, 2,255 s), and its DRC had not finished its last rule set at 21:24, when this record was written, so no DRC verdict is claimed for release 6.

The ECO changed 549 cells and routed 1,067 nets again inside the routed layout. Its GDS was judged the next day by ``signoff run --only drc`` with ``[decks] extra_rules = false`` (the kit's main rules, as at a release of over 10,000 cells), from 21:48 on 4 jobs::

    PASS  drc          3 of 3 items passed, 1048 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The extra rule sets were started on the same GDS at 22:16 and are recorded with release 7.

The project's checks on the repaired database: ``make check-floorplan``, ``make check-views``, ``make clock-tree`` (table above), ``make scan-shift`` (11,272 of 11,272 scan flip-flops in 8 chains of 1,583, 1,581 and 193, each shifted) and ``make idle-power`` (pass-through 11.6%, blanking 5.2% of full load, ``runs/activity``) and the four-state simulation all pass, run after the sign-off command as ``make signoff`` runs them.
