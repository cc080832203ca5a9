Release 7: the first clean-checkout sign-off, tagged v1.0
==========================================================

Release 7 is commit 4177bd2, built by ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone with an empty ``build/`` (2026-12-20 21:49 to 2026-12-21 00:04, 2 h 15 min, beside other runs on 15 cores). The commit tagged ``v1.0`` adds to 4177bd2 only this build's records (``runs/signoff.csv``, ``runs/activity``, the picture and the documents), so that its own ``make signoff`` compares its figures with this run's. 4177bd2 differs from release 6 in two ways. ``flow/lib/chains.tcl`` puts an ``sg13g2_buf_2`` at every ``scan_in`` and ``scan_out`` port (05fae69), and sign-off runs the kit's main DRC rules only, as a release of over 10,000 cells does, with the extra rule sets run apart by ``make drc-extra``.

================  ==========  ==========================================================================
stage             time        result
================  ==========  ==========================================================================
synthesis         1.1 min     105,730 cells
floorplan         0.3 min     core 2,296.80 x 1,644.30 um, 54.16% after scan replacement, ties apart
global placement  5.6 min
clock tree        4.6 min     1,576 hold buffers after the tree
global route      7.3 min     0 overflow, no setup violation, 155 hold buffers
detailed route    32.0 min    0 markers after 4 passes, 0 antenna violations after one repair
ECO round 1       20.6 min    508 cells new or changed, 1,001 nets routed again, 0 markers, 0 antennas
ECO round 2       19.3 min    37 cells, 60 nets, 0 markers, 0 antennas
names, fill, GDS  6.0 min
views             4.7 min     GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of both modes
sign-off          19.4 min    ``SIGNOFF PASS``
project checks    12.0 min    all pass
================  ==========  ==========================================================================

Timing through the ECO
----------------------

From the ECO's log (``5_4_eco_round1.log`` and ``5_4_eco_round2.log``, the flow's extraction, one corner a session) and the sign-off run, in ns:

=========================================  ============  ============  ============
figure                                     routed        round 1       round 2
=========================================  ============  ============  ============
setup worst, slow, func                    +0.417        +0.418        +0.418
hold worst, fast, func                     -0.010        +0.062        +0.083
=========================================  ============  ============  ============

Round 1 split 7 clock nets again, for the same reason as in release 6 (the flow's split measures a macro from its origin, the ECO from its clock pin).

Sign-off
--------

The sign-off command of ``make signoff`` (23:32 to 23:52) ended::

    PASS  electrical   19 of 19 items passed, 168 s
    PASS  slack        39 of 39 items passed, 174 s
    PASS  lvs          11 of 11 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1163 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS memc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========  ======  ==============================================================================
check        result  figure
===========  ======  ==============================================================================
slack        pass    39 of 39; setup +0.418 ns (slow, func), hold +0.083 ns (fast, func), +0.098 (fast, shift)
electrical   pass    19 of 19; port_buffers passes, worst slew 0.528 of 0.595 ns, worst load 292.6 of 300 fF
clocks       pass    16 of 16; clock slew 44 ps, port skew 0.429 ns (limit 0.5)
lvs          pass    11 of 11, 442,478 instances, 67,306 nets and 273 ports compared
drc          pass    3 of 3, 590 rules, 0 markers
ir           pass    0.26% (3.09 mV) on VSS and 0.10% on VDD, at the 330 and 310 feed points
power        pass    56.46 mW at typical, 13.76 mW of it clock and 4.26 mW macros
gatesim      pass    24 of 24
mutants      pass    100% of 30 and 85% of 20 (control)
coverage     pass    97.14% lines, 94.52% branches
goals        pass    4 of 4; die 3,862,326 um2
size         pass    51,305 logic cells, 11,340 registers; 66,952 placed cells, 59.68% of the core
===========  ======  ==============================================================================

Every other check passed. The figures are in ``runs/signoff.csv``. The worst setup path runs from the search's control register into a SAD lane's difference register, and the worst hold path is the chroma-next SRAM's read enable at its macro pin.

The project's checks on the same database, as ``make signoff`` runs them after the sign-off command: ``check-floorplan`` (54.16% after scan replacement), ``check-views`` (273 pins, obstructions on Metal1 to Metal5 and TopMetal1), ``clock-tree`` (latest ``clk`` pin 2.140 ns at slow, at an SRAM clock pin, the two trees' means 0.004 ns apart at slow and 0.052 ns at fast), ``scan-shift`` (11,272 of 11,272 flip-flops in 8 chains, each shifted), ``idle-power`` (pass-through 11.6%, blanking 5.1% of full load) and ``four-state`` all pass.

Release run
-----------

``signoff run signoff/memc.toml --release -j 8`` on the same database, right after ``make signoff`` (2026-12-21 00:06 to 00:26, 1,218 s), with the figures that the first run had recorded::

    PASS  lvs          11 of 11 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 1208 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS memc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives ``"release": true`` and no check not run. Density was not checked in either run. The configuration does not ask for the kit's density rules, and the flow places no metal fill (``USE_FILL`` is off), so fill is left to the chip.

DRC with the extra rule sets
----------------------------

``make drc-extra`` (``signoff run --only drc`` with ``[decks] extra_rules = true``, 6 jobs) on release 7's GDS, from 00:06, beside the release run and the rebuild below::

    PASS  drc          3 of 3 items passed, 8967 s
            note: density was not checked

Every extra rule set ended with ``Number of DRC errors for maximum rule set: 0``. The latch-up set ``extra4`` (``LU.c`` and ``LU.c1``) took the longest. The same run on release 6's repaired GDS, from 22:16 the day before, also passed (9,537 s).

Rebuild of the tagged commit
----------------------------

``make signoff NUM_CORES=8``, without ``--record``, on a fresh clone of the commit tagged ``v1.0`` (2026-12-21 00:31 to 02:42, 2 h 11 min) gave the same final netlist, byte for byte, and the same figures as release 7, apart from the bench's own simulation time. Its sign-off command compared them with the recorded ones::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS memc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks that ``make signoff`` runs after it (floorplan, views, clock tree, scan shift, idle power and four-state) passed, with the same clock-tree and idle-power figures, and ``make signoff`` exited 0.

CI passed on clean clones with an empty HOME and ``NUM_CORES=4``, on 4177bd2 in 1,053 s and on a3e01a5 in 1,006 s.
