Antenna build: a diode for each SRAM pin, and the free-running registers against the clock's mean
===================================================================================================

The kit's antenna deck, run on the hand-off GDS with a diode or driver counted only from the metal that joins it (``make antenna-strict``), found two nets over the ratio of 200 on Metal2 at SRAM address pins of release 1.0.1's repair build. The flow of 2e7793a put a diode beside each SRAM input and each gate on an SRAM output, but counted any diode on the net within 40 um, and its build failed the stricter run on one net. This build gives each SRAM pin a diode of its own and places the tie cells of tied SRAM pins at those pins. Its first sign-off then failed port skew, and a step of the ECO brings the free-running registers toward the clock's mean.

The first row is the earlier build of 2e7793a's flow. The others ran in one session on one machine, starting with an empty ``build/``, the flow at 8 threads:

=======================  ===========  =====================================================================================
run                      time         result
=======================  ===========  =====================================================================================
flow of 2e7793a          12-22 13:02  ``make final views``; sign-off ``SIGNOFF OPEN``, 29 passed, goals open; ``make antenna-strict`` 1 net over, 243.7 on Metal2
CI of 13f6a60            17:16        ``.ci/run`` on a clean clone, empty HOME, ``NUM_CORES=4``: passed in about 14 minutes
flow of 13f6a60          17:14        ``make cts``, then ``make final views``, views at 18:27 (73 minutes from synthesis)
sign-off of 2e7a4d1      18:29        ``signoff run -j 6 --record``: ``SIGNOFF FAIL``, 28 passed, clocks failed (port skew)
antenna-strict           18:29        on the GDS of 13f6a60's flow: 0 markers, ``PASS antenna-strict``
stripped GDS             19:06        the same GDS without its 2,354 SRAM-pin diodes: 496 markers on 108 gates, up to 572.5
ECO of 57a2532           19:01        ``make final views`` from the routed database of 13f6a60's flow, both ECO rounds again
sign-off of e9448e6      19:34        ``signoff run -j 6 --record``: ``SIGNOFF OPEN memc (not signed off): 29 passed; open: goals``
antenna-strict           19:34        on the final GDS: 0 markers, ``PASS antenna-strict``
project checks           19:51        all of ``PROJECT_CHECKS`` pass; ``make hold-buffers`` and ``make buffer-series`` fail, as before
CI of 61f6b27            20:30        ``.ci/run`` on a clean clone, empty HOME, ``NUM_CORES=4``: passed in 964 s
drc-extra                19:34        the kit's extra rule sets on the final GDS: 0 markers, 5,937 s at 3 threads
rebuild of 61f6b27       20:30        ``make final views NUM_CORES=8`` on a clean clone: the same five digests, and LEF, Liberty and SDC equal byte for byte
=======================  ===========  =====================================================================================

A diode of its own for each SRAM pin
------------------------------------

On the build of 2e7793a's flow the one net over the ratio was the tie-low net of ``u_luma_next_odd``'s ``A_BIST_ADDR[0]`` to ``[7]``: eight pins on one diode, 243.7 on Metal2 at two gates inside the SRAM. Two causes were read off that database. ``flow/lib/ties.tcl`` grouped tied loads by the instance's origin, which for an SRAM is its corner, so the tie cell of those pins stood at x = 1025.8 um, more than 400 um from pins at x = 1452; and ``macro_diodes.tcl`` counted the nearest diode on the net, so eight pins were served by one.

Commit 13f6a60 groups tied loads by their pins' places and pairs the pins and diodes of each net nearest first, one diode to a pin (``macro_diode_assign``). The stage check, the additions after global route and in the ECO, and ``make macro-diodes`` use the same pairing. On the build:

- ``ties.tcl``: 10,317 tied-high pins on 2,485 tie cells and 962 tied-low pins on 136; 1,353 SRAM pins on 239 ties, the farthest 107.8 um from its tie after legalization (placement database, read by a script run once).
- ``macro diodes: 2354 added before global route``; 1,922 SRAM inputs, farthest diode 31.3 um (at most 40), 432 gates on SRAM outputs, farthest 23.5 um (at most 30). None were added after global route or in either ECO round.
- ``make antenna-strict`` on the final GDS: ``0 markers on 0 gates``, 16 minutes at 4 threads.
- The bad input: ``tests/antenna_strict/strip_macro_diodes.sh`` took the 2,354 diodes out of the GDS of 13f6a60's flow, and the same run found 496 markers on 108 gates, the worst 572.5 on Metal3 at (2269.715, 528.53), and 16 markers on Metal2.
- ``make macro-diodes`` passes on the final database and fails, as it should, once ``macro_diode_36`` is taken off ``net297``, which keeps six diodes for seven SRAM pins: ``1 pins without a diode within reach: {u_chroma_next.u_macro/A_BIST_BM[35] (none)}``.

Port skew of the free-running registers
---------------------------------------

The first sign-off of this build (views of 2e7a4d1) failed one item::

    FAIL  clocks       15 of 16 items passed, 328 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.54254 ns (at most 0.5), u_pix_in.framing_pulse$_DFF_P_/CLK at 1.199, mean 1.742; 8 of 1148 port registers over

The clock tree equalizes the gated branches only. Its log gave ``clk gated branches 1.744 to 1.913 ns, free-running sinks 1.313 to 1.443 ns at slow`` with placement parasitics; in sign-off's timing table of the extracted database, 126 of the 11,079 ``clk`` sinks were more than 0.38 ns before the mean, among them the handshake registers of ``u_pix_in`` and ``u_pix_out`` beside the ports, and the ECO's own timing of the same database found 113 of the 126 free-running registers that early. The build of 2e7793a had passed at 0.422 ns with the same tree. Delaying the whole free-running branch would also delay the input FIFO's 512 registers, whose gates hang on that branch and which already stand at 1.95 to 2.01 ns.

Commit 57a2532 adds a step to the ECO after the ``reg_clk`` trim: each free-running register of ``clk`` more than 0.38 ns before the mean at slow gets ``sg13g2_buf_1`` of its own ahead of its clock pin, one at a time and at most four. Tried on the failed build's final database with its slow SPEF, it gave 113 registers 133 buffers. In the ECO, round 1 gave 112 registers 130 buffers (earliest 1.355 ns) and round 2 one more buffer (earliest 1.370 ns); setup and hold were then repaired as before.

=====================================  ==================  ==================
ECO reading (``eco: before``)          13f6a60             57a2532
=====================================  ==================  ==================
round 1, slow setup worst / total      -0.134 / -0.192 ns  -0.134 / -0.192 ns
round 1, fast hold worst               +0.003 ns           +0.003 ns
round 2, slow setup worst / total      -0.216 / -0.311 ns  -0.073 / -0.073 ns
round 2, fast hold worst               +0.083 ns           +0.084 ns
=====================================  ==================  ==================

Round 1 reads the routed database, which both runs share; round 2 reads round 1's result.

Sign-off
--------

``signoff run signoff/memc.toml -j 6 --out build/signoff/memc --record`` on the views of e9448e6 (19:34 to 19:51)::

    PASS  clocks       16 of 16 items passed, 382 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 56.445 (at most 50.7) [open: release 1.1 goal of 50.7 mW, ...]
    SIGNOFF OPEN memc (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

==========================  =======================================  =======================================
figure                      13f6a60 (views of 2e7a4d1)               57a2532 (views of e9448e6)
==========================  =======================================  =======================================
setup, slow                 +0.349 ns                                +0.412 ns (output to ``m_axis_tdata[25]``)
hold, fast                  +0.093 ns                                +0.097 ns
port skew, ``clk``, slow    0.543 ns, 8 registers over (fail)        0.438 ns at ``u_pix_out.done_event_q``
clock latency (mean)        1.742 ns                                 1.743 ns
power, typical              56.17 mW (clock 13.48)                   56.45 mW (clock 13.76, macros 4.26)
IR drop                     0.072% (0.864 mV)                        0.076% (0.916 mV on VSS)
placed cells                69,176                                   69,298
wire                        4.033 m                                  4.035 m, 504,008 vias
==========================  =======================================  =======================================

The project's checks on the final database, ``NUM_CORES=4`` (19:51 to 20:05): ``check-floorplan`` (54.16% after scan replacement), ``check-views``, ``clock-tree`` (``clk`` insertion 2.114 ns at slow, means 0.056 ns apart), ``scan-shift``, ``scan-enable`` (35.643 ns, 5.321 ns of slack), ``macro-diodes``, ``idle-power`` (pass-through 12.0%, blanking 5.5%), ``power-parts``, ``four-state`` and ``mutant-proofs`` passed. Release 1.1's goals still fail: ``make hold-buffers`` 2,220 hold buffers (at most 500), and ``make buffer-series`` ``scan_en`` through 89 buffers and the core reset through 13.

``make drc-extra NUM_CORES=3`` on the final GDS (19:34 to 21:13) ended ``PASS  drc  3 of 3 items passed, 5937 s``: 862 KLayout rules, 0 markers; the SRAMs are black boxes and density was not checked.
