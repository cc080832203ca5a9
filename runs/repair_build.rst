Repair build: status across a core reset, draining under a paused input, and the arrival of scan_en
====================================================================================================

The repair build lays out release 1.0.1's design with three repairs. Two are in the RTL (commit 275e906): the done and framing reports now reach ``reg_clk`` when the ``clk`` domain enters reset while they cross, and the newer picture's demand for input no longer stalls the older picture's last block rows. The third is in the constraints and the checks: the flow SDC's dead input delay on ``scan_en`` is gone (commit 9424421), and ``make scan-enable`` measures the arrival of ``scan_en`` at every scan and test enable on the routed block. Release 1.1's RTL and flow were first taken out of ``main`` (commit b85eea3), so the build runs release 1.0.1's flow.

The build ran on a fresh clone with an empty ``build/`` at 8 threads: ``make final views NUM_CORES=8`` of 9424421 (2026-12-21 23:31 to 2026-12-22 00:36), then the two ECO rounds again from the same routed database after the slew mend below (commit 4ade4e1, 00:46 to 01:20), ``make release-views`` (commit 3928d6e), and ``signoff run signoff/memc.toml -j 8 --out build/signoff/memc --record`` with the project's checks beside it (01:23 to 01:43). Commits 0474d10 to 3928d6e change no input of the flow up to the ECO, so the stages before it are those of 9424421.

================  ==========  ==========================================================================
stage             time        result
================  ==========  ==========================================================================
synthesis         0.8 min     105,377 cells
floorplan         0.2 min     core 2,296.80 x 1,644.30 um, 54.16% after scan replacement, ties apart
global placement  4.2 min
clock tree        3.0 min     1,528 hold buffers after the tree
global route      4.4 min     0 overflow, 144 hold buffers
detailed route    21.4 min    0 markers, 0 antenna violations after repair (routing 13.9 min)
ECO to views      34 min      at 4ade4e1: 446 and 22 cells new or changed, 879 and 30 nets routed again, 0 markers; GDS, LEF, Liberty, SPEF, netlist and SDC views
sign-off          20 min      ``SIGNOFF OPEN``, 29 passed, goals open; again from ab2749e, 30 passed with ``record``
================  ==========  ==========================================================================

The RTL repairs
---------------

A picture's report crosses to ``reg_clk`` as a two-cycle pulse, and its ``CYCLES`` and ``STALLS`` wait in ``pix_out`` until ``regs`` samples the pulse. All of these had the core reset, so a reset that reached ``clk`` one or two edges after the last output beat cleared them before the status update edge. The pulse stages after ``done_event_q``, the held figures and both stages of the framing pulse now have no reset. A picture counts once ``done_event_q`` is set, so one whose last beat is accepted at the edge where ``clk`` enters reset is still not counted.

With the next picture's first beat accepted, the window writer asked for its next beat as soon as the release rule allowed, the empty input FIFO raised the input flag, and the global stall held the older picture's compensation, which is what releases the newer picture's columns. The writer now pops only while the FIFO holds a beat and keeps its request until then, and the input flag ignores the request while two pictures are in flight. With one picture in flight the FIFO always holds a beat when the stall drops, so that case is unchanged, and the locked bench passes with the same figures (block row 5,911 cycles, 186 cycles a block, 1,000 cycles per 1,000 pixels).

``tests/repairs/run.sh`` with ``RTL_DIR`` set to release 1.0.1's RTL, and on the repaired RTL:

=====================  ======================================================================================================================================  =======
run                    release 1.0.1 (65925ca)                                                                                                                 275e906
=====================  ======================================================================================================================================  =======
``done_reset``         fails, 15 errors: done, ``PICTURES``, ``CYCLES``, ``STALLS`` and irq lost with ``clk`` entering reset 1 or 2 edges after the last beat  passes
``framing_reset``      fails, 6 errors: framing lost when the beat is at a ``reg_clk`` edge                                                                    passes
``pause_3d``           fails: the older picture stops at 360, 362, 376 and 446 of 720 beats                                                                    passes
``pause_passthrough``  fails: 360 of 720                                                                                                                       passes
``pause_2d``           fails: 1,106 and 2,004 of 2,160                                                                                                         passes
=====================  ======================================================================================================================================  =======

On the repaired RTL the older picture finishes 9,415 cycles into a 60,000-cycle pause in 3D, 5,881 in pass-through and 20,445 in 2D, with ``STALLS`` 0, and every output beat equals the model's. The locked bench (16 of 16), gate-level simulation (24 of 24), ``make four-state``, coverage (97.13% lines, 94.51% branches) and the mutant bars pass again.

Slew on extracted wires
-----------------------

The first sign-off run of this build, on the database of 9424421's ECO, failed ``electrical``::

    FAIL  electrical   17 of 19 items passed, 189 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_vec_post.u_median_dy.third_q[4][0]$_DFF_P_/D 2.708 ns (at most 2.507), _110445_/Y 2.706 ns (at most 2.507)

Two ``sg13g2_o21ai_1`` drove single flip-flops of ``u_vec_post.u_median_dy`` about 400 um away through 183 fF, at 2.706 and 2.635 ns. Both were over the limit on the routed database and still over after each ECO round. ``repair_design`` runs in the ECO without wire estimates (EST-0027), so it judges the slew of a net that it rebuffers without its wire, and the gate has no stronger size. Each round now reads the violators from the extracted timing after ``repair_design`` and puts a ``sg13g2_buf_4`` beside the driver of each net still over the limit (``flow/lib/eco.tcl``). The first round gave two nets a buffer and the second none, and the worst slew at slow is now 0.548 ns of 0.595 at an SRAM address pin.

Arrival of scan_en
------------------

``make scan-enable`` times ``scan_en`` as a ``clk`` input that changes at zero delay, with the ``shift`` mode's constraints, ``test_mode`` free so that the change reaches the clock gates through their OR gate, and the next rising edge one 40 ns shift period later. On the final database at slow with its extracted parasitics::

    scan_en reaches 11272 flip-flop and 100 clock-gate enables
    latest arrival at slow: 35.670 ns after the port, at u_pix_out.g_entry[0].data_q[32]$_DFF_P_/SCE
    worst setup slack, next rising edge 40.0 ns after the change: 5.202 ns at u_pix_out.g_entry[1].data_q[32]$_DFF_P_/SCE
    PASS scan-enable

The path passes one ``sg13g2_buf_4`` and 89 ``sg13g2_buf_1`` in series. The placement estimate at the clock tree had given 26.74 ns. With ``SCAN_ENABLE_PERIOD_NS=30`` on the same database the check fails, as it should::

    worst setup slack, next rising edge 30.0 ns after the change: -4.798 ns at u_pix_out.g_entry[1].data_q[32]$_DFF_P_/SCE
    FAIL scan_en arrives too late for a change one shift period (30 ns) ahead of the next rising edge

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 195 s
    PASS  slack        39 of 39 items passed, 201 s
    PASS  lvs          11 of 11 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1236 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 56.083 (at most 50.7) [open: release 1.1 goal of 50.7 mW, ...]
    SIGNOFF OPEN memc (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

===========  =========================  ============================================================================
check        release 8 (1.0.1)          repair build
===========  =========================  ============================================================================
slack        setup +0.522, hold +0.100  setup +0.110 ns (slow, ``func``), hold +0.095 ns (fast, ``func`` and ``shift``)
clocks       slew 45 ps, skew 0.446     slew 44 ps, port skew 0.422 ns (limit 0.5)
electrical   pass                       19 of 19, worst slew 0.548 of 0.595 ns, worst load 256.4 of 300 fF
power        56.34 mW                   56.08 mW at typical, 13.46 mW of it clock and 4.26 mW macros
ir           0.25%                      0.32% (3.84 mV) on ``VSS``, 0.12% on ``VDD``
lvs          pass                       443,253 instances, 66,948 nets and 273 ports compared
drc          pass                       590 rules, 0 markers; the extra rule sets 0 markers (``make drc-extra``)
mutants      100% and 85%               100% of 30 and 80% of 20 (control), survivors 95, 109, 110 and 111
coverage     97.14%, 94.52%             97.13% lines, 94.51% branches
size         51,305 logic cells         51,160 logic cells, 11,340 registers, 66,605 placed cells
goals        4 of 4                     4 of 5: ``power_mw`` 56.08 against release 1.1's 50.7, pending
===========  =========================  ============================================================================

A second whole run, ``signoff run signoff/memc.toml -j 6 --out build/signoff/final`` from commit ab2749e on the same database (01:46 to 02:09), compared the figures with ``runs/signoff.csv`` and ended::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF OPEN memc (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults

The worst setup path runs from ``u_comp.job_valid`` to the enable of ``u_comp.u_chroma_next.u_blue_gate``, a path that release 8 met by more. The margin is thinner than release 8's (+0.522 ns), though no path changed by the repairs is near it.

The project's checks on the same database all pass: ``check-floorplan`` (54.16%), ``check-views``, ``clock-tree`` (latest ``clk`` pin 2.153 ns at slow, means 0.004 ns apart at slow and 0.056 ns at fast), ``scan-shift`` (11,272 of 11,272 flip-flops in 8 chains), ``scan-enable`` (above), ``idle-power`` (pass-through 11.6%, blanking 5.0% of 52.31 mW), ``power-parts``, ``four-state``, ``mutant-proofs`` (8 entries, survivor 111 among them) and ``repairs``. ``make hold-buffers`` and ``make buffer-series``, which judge release 1.1's goals, fail as they did on release 1.0.1: 2,108 hold buffers (559 at SRAM inputs, 1,378 on short paths, 1,348 of those on scan hops), and ``scan_en`` through 89 buffers in series and the core reset through 13.

Rebuild and extra DRC rule sets
-------------------------------

``make signoff NUM_CORES=8`` on a fresh clone of commit 742392a with an empty ``build/`` (02:09 to 04:03) ran the flow from synthesis with the ECO of 4ade4e1 in one pass. Its ECO gave the same counts (two nets mended, 446 and 22 cells, 879 and 30 nets), ``make views`` printed the same five digests as the repair build, and the run ended ``SIGNOFF OPEN memc (not signed off): 30 passed; open: goals`` with ``rebuilt`` and ``record`` passing. Every project check passed, and ``make signoff`` exited 0.

``make drc-extra`` on the repair build's GDS (01:44 to 04:00, beside the other runs)::

    PASS  drc          3 of 3 items passed, 8168 s
            note: density was not checked

Every extra rule set ended with ``Number of DRC errors for maximum rule set: 0``.

Not run
-------

The density rules were not run. No rebuild on another machine was made, so the digests are shown to repeat only on this one. The four control mutants still survive in sign-off's own check, which does not read ``make mutant-proofs``. 95 and 110 are proved there to change no output of their unit. 109 and 111 are proved equal at the outputs of ``comp`` with ``pixel`` compared only while ``pixel_valid`` is high, and that they stay unseen at the ports of ``memc`` is argued (``runs/mutants_proofs.rst``).
