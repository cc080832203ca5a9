Release 8: release 1.0.1, with the hand-off views kept and compared
===================================================================

Release 8 is commit c1f0ada, built by ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone with an empty ``build/`` (2026-12-21 08:16 to 10:39, beside CI, the extra DRC rule sets and a sign-off run of the same database on 15 cores). It is release 1.0.1. Against release 7 (release 1.0) it changes no RTL, constraint or target. Commit 7cfe198 places the split buffer of each SRAM clock net by the macro's clock pin, obstructs the LEF over the whole outline, and writes the hand-off GDS without timestamps and each SPEF with an empty date. Commit c1f0ada keeps the LEF, Liberty and SDC views in ``views/``, compares them with the built ones in every whole run, and adds ``make mutant-proofs`` to the project's checks.

================  ==========  ==========================================================================
stage             time        result
================  ==========  ==========================================================================
synthesis         1.0 min     105,730 cells
floorplan         0.2 min     core 2,296.80 x 1,644.30 um, 54.16% after scan replacement, ties apart
global placement  5.9 min
clock tree        4.3 min     9 clock nets split, 1,472 hold buffers after the tree
global route      8.0 min     0 overflow, no setup violation, 217 hold buffers
detailed route    42.5 min    0 markers, 0 antenna violations after repair
ECO, two rounds   34.5 min    460 and 34 cells new or changed, 910 and 51 nets routed again, 0 markers
names, fill, GDS  5.4 min
views             4.7 min     GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of both modes
sign-off          19.1 min    ``SIGNOFF PASS``
project checks    14.7 min    all pass
================  ==========  ==========================================================================

Detailed routing took 10 minutes longer than in release 7 because CI, the extra DRC rule sets and another sign-off run shared the machine.

Clock split by the clock pin
----------------------------

``flow/lib/clock.tcl`` splits a clock net whose sink lies over 150 um from its driver, after the tree is built. Each SRAM clock net has one such sink. Up to release 7 the script measured a macro from its origin and placed the split buffer there, while the ECO measured from the clock pin, which lies up to 580 um (Manhattan) from the origin. The ECO's first round therefore split all seven SRAM clock nets again and placed a second buffer at each pin. Both scripts now place a macro by its clock pin. From the ECO's logs (``5_4_eco_round1.log``, ``5_4_eco_round2.log``, the flow's extraction, one corner a session), in ns:

=========================================  ==================  ==================
figure                                     release 7           release 8
=========================================  ==================  ==================
clock nets split at the tree               9                   9
clock nets split again, round 1            7                   0
cells new or changed, round 1              508                 460
nets routed again, round 1                 1,001               910
cells new or changed, round 2              37                  34
nets routed again, round 2                 60                  51
setup worst, slow, routed                  +0.417              +0.476
hold worst, fast, routed                   -0.010              +0.011
setup worst, slow, after round 1           +0.418              +0.522
hold worst, fast, after round 1            +0.062              +0.068
=========================================  ==================  ==================

The latest ``clk`` pin at slow moved from 2.140 ns (an SRAM clock pin) to 2.088 ns (a register of the pixel input), and the latest SRAM clock pin is at 1.883 ns.

Views
-----

``make views`` printed the same digests as the build of 7cfe198 from which ``views/`` was copied, and the sign-off command found the kept views equal to the built ones (``PASS  rebuilt      6 of 6 items passed``)::

    26a0994936633bb31f16930acc03eb1b07be330ab010c9cd8860be3b8a65e8c1  memc.gds
    7dddd04bf76ce66b5dc96c2b2ef786747ff6328f145ae67beb34263ffec01685  memc.v
    886d7b646fb13ddb7ae4aeb8e9036fc5be5bfe91df689bca1252a8f0b25c536e  memc_slow.spef
    74c49bac673752c108b9d79b987089da308c072c97b52df28655b5db2abd69c8  memc_typ.spef
    31efd1d175b9e3ef70cbd67d4d58ce4e80231ed9c9534eea7a4ca10ce35a5a90  memc_fast.spef

The two builds ran on the same machine at 8 threads, the first from 7cfe198's placement and the second from a clean checkout. Their final DEF files are equal as well. ``make check-views`` fails on release 7's LEF, whose obstructions stop at 1,656.27 um and leave 24,814.64 um2 open on each of the six layers, and passes on release 8's.

Sign-off
--------

The sign-off command of ``make signoff`` (10:04 to 10:24, 1,145 s) ended::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        39 of 39 items passed, 181 s
    PASS  lvs          11 of 11 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 1145 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS memc: 30 passed; not applicable: frozen, levels, faults, record

===========  ======  ==============================================================================
check        result  figure
===========  ======  ==============================================================================
rebuilt      pass    6 of 6; ``views/`` equals ``build/views`` for the LEF, three Liberty and two SDC files
slack        pass    39 of 39; setup +0.522 ns (slow, func), hold +0.100 ns (fast, func), +0.100 (fast, shift)
electrical   pass    19 of 19; port_buffers passes, worst slew 0.506 of 0.595 ns, worst load 271.7 of 300 fF
clocks       pass    16 of 16; clock slew 45 ps, port skew 0.446 ns (limit 0.5)
lvs          pass    11 of 11, 442,892 instances, 67,194 nets and 273 ports compared
drc          pass    3 of 3, 590 rules, 0 markers, on the GDS without timestamps
ir           pass    0.25% (3.01 mV) on VSS and 0.10% on VDD, at the 310 and 330 feed points
power        pass    56.34 mW at typical, 13.67 mW of it clock and 4.26 mW macros
gatesim      pass    24 of 24
mutants      pass    100% of 30 and 85% of 20 (control)
coverage     pass    97.14% lines, 94.52% branches
goals        pass    4 of 4; die 3,862,326 um2
size         pass    51,305 logic cells, 11,340 registers; 66,872 placed cells, 59.63% of the core
===========  ======  ==============================================================================

Every other check passed. The figures are in ``runs/signoff.csv``. The worst setup path runs from the search sequencer's ``row`` register into the vector memory's address row, and the worst hold path is between two rows of the search buffer's shift register, at the flow's hold margin of 0.1 ns. The worst recovery path is the core reset into ``u_search.control_q``, through two ``sg13g2_buf_2`` and ten ``sg13g2_buf_1`` in series, at +2.141 ns.

The project's checks on the same database, as ``make signoff`` runs them after the sign-off command: ``check-floorplan`` (54.16% after scan replacement), ``check-views`` (273 pins, obstructions over the whole outline on Metal1 to Metal5 and TopMetal1), ``clock-tree`` (latest ``clk`` pin 2.088 ns at slow, the two trees' means 0.007 ns apart at slow and 0.052 ns at fast), ``scan-shift`` (11,272 of 11,272 flip-flops in 8 chains, each shifted), ``idle-power`` (pass-through 11.6%, blanking 5.1% of full load), ``four-state`` and ``mutant-proofs`` (two proofs and the comparison with a failing mutant, as in ``runs/mutants_proofs.rst``) all pass. ``make signoff`` exited 0 at 10:39, 2 h 23 min after it started.

Release run
-----------

``signoff run signoff/memc.toml --release -j 8 --out build/signoff/release`` on the same database, right after ``make signoff`` (10:39 to 10:59), with the figures that the first run had recorded::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        39 of 39 items passed, 163 s
    PASS  lvs          11 of 11 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1195 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS memc: 31 passed; not applicable: frozen, levels, faults

Its report gives ``"release": true`` and no check not run. Density was not checked in either run, and the block carries no metal fill, which is left to the chip.

DRC with the extra rule sets
----------------------------

``make drc-extra`` (4 jobs) ran on the hand-off GDS of the 7cfe198 build, whose SHA-256 equals release 8's, from 08:21 beside release 8::

    PASS  drc          3 of 3 items passed, 9346 s
            note: density was not checked

Every extra rule set ended with ``Number of DRC errors for maximum rule set: 0``.

Not run
-------

The density rules were not run. No rebuild of c1f0ada on another machine was made, so the digests are shown to repeat only on this one. The three control mutants still survive in sign-off's own check, which does not read the proofs of ``make mutant-proofs``.
