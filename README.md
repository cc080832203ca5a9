# Conebill-MEMC

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It takes the luma and chroma of two consecutive frames for a 272-pixel window, estimates a forward and a backward vector for every 8x8 block with a bank of eight SAD lanes, filters and classifies the vectors (normal, covered, uncovered), and blends quarter-pel bilinear fetches from both frames into the 240-pixel stripe that it owns. It is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros.

Release 1.0.1 is commit 65925ca, tagged `v1.0.1`. It adds to commit c1f0ada only the records of that commit's build: `runs/signoff.csv`, the activity files, the pictures and the documents. `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean checkout of c1f0ada built the block to GDS, repaired it in two ECO rounds, wrote the hand-off views, compared the views kept in `views/` with them and ended with `SIGNOFF PASS memc: 30 passed`, and the project's own checks passed on the same database. `signoff run signoff/memc.toml --release` on that database then ended `SIGNOFF PASS memc: 31 passed`. The design is signed off at its targets. Release 1.0.1 changes no target and no RTL. Against release 1.0 (commit bd55910, tag `v1.0`) it keeps the hand-off views in the repository, obstructs the LEF over the whole outline, writes the GDS and SPEF so that a rebuild repeats them byte for byte, and places the split buffers of the SRAM clock nets by their clock pins, so that the ECO no longer splits them again. The releases are listed in `doc/releases.rst`.

Main holds release 1.0.1's design with three repairs. A picture's done report and figures, and a framing report, now reach the registers when the core reset acts while they cross to `reg_clk`. The last block rows of a picture now drain while the next picture's input pauses after its first beats. The arrival of `scan_en` at every scan and test enable is measured on the routed block (`make scan-enable`), and the integration notes give the tester's rule from that figure. The repair build laid these out with release 1.0.1's flow and ended `SIGNOFF OPEN` with only release 1.1's power goal open (`runs/repair_build.rst`).

Main's flow now also puts an antenna diode of its own beside each SRAM input and beside each gate that an SRAM output drives (`flow/lib/macro_diodes.tcl`), because `check_antennas` and the kit's antenna deck do not see metal over an SRAM's gates that outgrows the ratio before its diode or driver joins. The tie cells of tied SRAM pins stand at those pins (`flow/lib/ties.tcl`), and the ECO brings free-running registers of `clk` that stand more than 0.38 ns before the clock's mean to within that (`flow/lib/eco.tcl`). `make antenna-strict`, a project check, runs the kit's antenna deck with a diode or driver counted only from the metal that joins it. The antenna build, the flow of 57a2532 (`make cts` and `make final views NUM_CORES=8` from an empty `build/`, 2026-12-22 17:14 to 19:31, the ECO run again from the routed database of 13f6a60), ends `signoff run signoff/memc.toml -j 6 --record` on the views of e9448e6 with `SIGNOFF OPEN memc (not signed off): 29 passed; open: goals`. `make antenna-strict` finds 0 markers on its GDS, and every other project check passes. The one open item of sign-off is release 1.1's power goal, 56.45 mW against 50.7, pending in `signoff/pending` because that release is deferred (`runs/antenna_build.rst`). No release is cut from this build, and release 1.0.1 stays the signed-off release.

Release 1.1, the power recovery, is deferred. Its RTL and flow were taken out of main at b85eea3 and stay in the history up to 04094a5, with their records (`runs/release11_baseline.rst`, `runs/release11_experiments.rst`).

![Routed wires of the antenna build: the clock from the south-edge port to the bank of gates at the centre in red, each gate's branch in magenta, and the VDD and VSS straps in orange and blue](doc/pictures/routed.png)

The antenna build (the flow of 57a2532), drawn from its final DEF by `scripts/layout_picture.py routed` without cells and fill: signal wires in light colours by layer, the VDD and VSS straps in orange and blue on TopMetal1 across the core and on Metal5 over the seven SRAM macros, the clock from the `clk` port on the south edge and the `reg_clk` port on the west edge to the clock gates in red, with the bank at the centre, and each gate's branch down to its first fan-out in magenta. The placement by unit is in the physical design chapter of the reference manual.

## Targets and results

Unless a row says otherwise, the figures come from the antenna build: sign-off and the project's checks on the database of the flow of 57a2532, with the views of e9448e6 (2026-12-22 17:14 to 20:05, `runs/antenna_build.rst`). Its figures are in `runs/signoff.csv`.

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock, func | 8.333 ns, slack >= 0 at every corner | setup +0.412 ns at slow (+0.525 between registers), +1.953 typical, +2.848 fast | sign-off, e9448e6 | closed |
| register clock | 16.666 ns, synchronous | met at every corner (setup as above is the worst of both clocks) | sign-off, e9448e6 | closed |
| hold, every corner, both modes | slack >= 0 | +0.097 ns at fast in `func` (+0.097 in `shift`), +0.168 typical, +0.266 slow | sign-off, e9448e6 | closed |
| scan shift | 40 ns, full scan, 8 chains | setup +3.292 ns and hold +0.097 ns in `shift`; 11,272 of 11,272 scan flip-flops in 8 chains, each shifted on the final netlist | sign-off and `make scan-shift`, e9448e6 | closed |
| arrival of `scan_en` | every scan and test enable settled within one 40 ns shift period of the change, at slow | 35.64 ns after the port at the last of 11,272 scan enables and 100 clock-gate test enables, 5.32 ns of slack with setup and insertion delay | `make scan-enable`, e9448e6 | closed |
| slew, capacitance, fanout | Liberty's, fanout 8 on clocks too | no violation at any corner; worst slew 0.467 of 0.595 ns at an SRAM data pin | sign-off, e9448e6 | closed |
| port buffers | a buffer between every port and logic | passes, every scan port buffered | sign-off, e9448e6 | closed |
| clock insertion | <= 2.7 ns at every corner, trees within 0.2 ns | `clk` latest 2.114 ns at slow (1.379 typical, 0.969 fast), SRAM clock pins latest 2.054 ns; means 1.831 and 1.775 ns at slow, 0.056 ns apart (0.083 typical, 0.081 fast) | `make clock-tree`, e9448e6 | closed |
| clock-pin slew, port-register skew | <= 150 ps at typical; 300 ps or 500 ps with macros | clocks passes 16 of 16 items; clock slew 44 ps, port skew 0.438 ns at slow (the build's first sign-off, before the ECO step for free-running registers, failed at 0.543) | sign-off, e9448e6 | closed |
| standard-cell idle power | <= 15% of full load | pass-through 12.0% (6.33 of 52.67 mW), blanking 5.5% (2.88 mW), typical corner with extracted parasitics; activity in `runs/activity` | `make idle-power`, e9448e6 | closed |
| full-load power | reported | 56.45 mW at typical, of which 13.76 mW clock and 4.26 mW macros | sign-off, e9448e6 | reported |
| status across a core reset | the interface chapter's Register timing and Resets | done, `PICTURES`, `CYCLES`, `STALLS` and framing kept with `rst_n` acting at any edge before the status update edge; not counted at the accepting edge itself. Release 1.0.1's RTL fails both runs | `make repairs` (`done_reset`, `framing_reset`), 836eede; CI of 13f6a60 | closed |
| last block rows without the next picture | the interface chapter's Pixel output, DR-6 | the older picture finishes during a 60,000-cycle pause of the next picture's input after 1 to 700 beats, in 3D, pass-through and 2D, bit-exact. Release 1.0.1's RTL stops at 360 of 720 beats | `make repairs` (`pause_*`), 836eede; CI of 13f6a60 | closed |
| full-load power, release 1.1 goal | <= 50.7 mW (`[[goal]]` in `signoff/memc.toml`) | 56.45 mW; release 1.1's changes, which gave 49.64 mW in a trial build that missed setup, are deferred (`runs/release11_experiments.rst`) | sign-off, e9448e6 | open, pending |
| hold buffers, release 1.1 goal | <= 500 in the final layout | 2,220 (620 at SRAM inputs, 1,433 on short paths) | `make hold-buffers`, e9448e6 | open, deferred |
| buffers in series, release 1.1 goal | no reset or control net through more than 6 | `scan_en` 89, the core reset 13 | `make buffer-series`, e9448e6 | open, deferred |
| static IR drop | <= 2.5% per rail | 0.076% (0.916 mV) on `VSS`, 0.066% on `VDD`, fed only where the chip's TopMetal2 straps cross the block's, 150 um apart | sign-off, e9448e6 | closed |
| LVS | clean | 11 of 11 items; the kit's SRAMs are black boxes | sign-off, e9448e6 | closed |
| DRC | clean, no waiver | 0 markers from the kit's main rules; the extra rule sets, which a release of over 10,000 cells leaves out, 0 markers from 862 rules in 5,937 s | sign-off and `make drc-extra`, e9448e6 | closed |
| routing, antennas, grid, placement, macros | clean | all pass; 0 router markers, 0 antenna violations, 4.03 m of wire | sign-off, e9448e6 | closed |
| antennas on the GDS, diode or driver counted from the metal that joins it | ratio <= 200 | 0 markers; 2,354 diodes at 1,922 SRAM inputs and 432 gates on SRAM outputs, each pin's own within 31.3 um. Without those diodes the same run fails on 108 gates, up to 572.5 | `make antenna-strict` and `make macro-diodes`, e9448e6 | closed |
| parasitics | every loaded net annotated | passes at the three corners | sign-off, e9448e6 | closed |
| equivalence | final netlist equals synthesis and the RTL | equiv 6 of 6 items, rtl 6 of 6 items | sign-off, e9448e6 | closed |
| constraints | the specification's SDC limits | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off, e9448e6 | closed |
| search cycles per block x lanes | <= 1,792 | 186 x 8 = 1,488 | bench `test=workload_3d`, e9448e6 | closed |
| 3D block row | <= 7,111 cycles | 5,911 | bench `test=workload_3d`, e9448e6 | closed |
| blend | <= 1,000 cycles per 1,000 pixels | 1,000 | bench `test=workload_3d`, e9448e6 | closed |
| cells | about 30,000 planned, 60,000 ceiling (the plan's corrected size about 55,000) | sign-off's `logic_cells` 51,160 (buffers and ties aside) of 105,377 synthesized; 69,298 placed cells in the final layout, fill aside; 11,340 registers | sign-off, e9448e6 | within the ceiling |
| die area | <= 3,863,000 um2 (locked goal) | 3,862,326 um2, die 2,316.96 x 1,666.98 um | sign-off, e9448e6 | closed |
| outline | 1.4:1, 54% utilization after scan replacement | core 2,296.80 x 1,644.30 um, 54.16% after scan replacement (ties apart), 60.00% placed at the end | `make check-floorplan`, e9448e6 | closed |
| pins, layers, macros, supplies | west, east, south; signals Metal1 to Metal5; legal macros on the edges; every supply pin connected | `make check-floorplan` passes | antenna build and CI, e9448e6 and 13f6a60 | closed |
| hand-off views | LEF, GDS, Liberty, netlist and SDC agree; the kept views equal the built ones | `make check-views` passes (die, 273 pins, obstructions over the whole outline on Metal1 to Metal5 and TopMetal1, SDC without variables); rebuilt 6 of 6 items | antenna build, e9448e6 | closed |
| testbench | every run passes | bench 16 of 16 and gatesim 24 of 24, on RTL and netlists; `make repairs` 5 of 5 | sign-off, e9448e6; CI of 13f6a60 | closed |
| mutants | 85% of 30, 70% of 20 | 100% and 80% (control); of the four control survivors, two proved to change no output of their unit and two proved equal at `comp`'s outputs with `pixel` compared while valid (`make mutant-proofs`) | sign-off, e9448e6 | closed |
| coverage | 90% lines and branches | 97.13% lines, 94.51% branches | sign-off, e9448e6 | closed |

The outline follows from the frozen RTL with its scan flip-flops: 902,815 um2 of standard cells without synthesis buffers, 11,047 flip-flops grown by 14.515 um2 each to `sg13g2_sdfrbpq_1`, and 971,464 um2 of macros, over 0.54 at 1.4:1, rounded up to whole sites and rows (`doc/physical.rst`). The SRAM input rows added 229 flip-flops after that count, which the check's 54.16% includes.

CI (`.ci/run`) passed on clean clones with an empty HOME and `NUM_CORES=4`: of c1f0ada in 1,059 s beside release 8, of 1a6eb19 in 1,160 s with the mutant proofs added, and of 8ad7c39 in 1,059 s. On 836eede, the repaired RTL with the repair cases in CI, it passed in 1,058 s, and on b0e48cf, whose later commits change only documents, in 1,304 s. With the antenna cases it passed on 06b30df in 815 s, on 13f6a60, the flow of a diode for each SRAM pin, in about 14 minutes, on 61f6b27, the antenna build's records, in 964 s, and on 83011f4, whose later commits change only this file, in 890 s. It runs the model tests, `signoff --only lock,design,bench,coverage,mutants`, the repair cases, the four-state simulation, the mutant proofs, the stricter antenna run's own cases, synthesis through placement, `signoff --early` and the floorplan check.

## Hand-off views

The views that chip planning and timing read are kept in `views/`: the LEF, the Liberty model of each corner and the SDC of `func` and `shift`, as `make release-views` copied them from the antenna build (commit e9448e6). Every whole sign-off run compares them with the views it has just built, and the antenna build's run found them equal. The LEF is unchanged since release 1.0.1; the SDC views differ from the repair build's only in the register that each input and output delay references, the one nearest the clock's mean. The GDS, the scan-inserted netlist and the SPEF of each corner are not kept, because the project keeps no layouts, netlists or parasitics in its repository. `make views` rebuilds them and prints their SHA-256, which `views/README.md` gives:

| file | SHA-256 |
| --- | --- |
| `memc.gds` | `5e945692345dac6b898eb5685084102c8a7251906c44fe77e1988261ab727da4` |
| `memc.v` | `932d95a300d81c9d270bd024f7ed69a17abd36fcbddbb24368d041be51cf3320` |
| `memc_slow.spef` | `c664b2c28221deb66c5a0848e4c9ece1b8f55305a749cb1cebf1fe11ce17467f` |
| `memc_typ.spef` | `164b5d4bf188805c9849ba20ded125caded9708c0192ebd2b9c33d482f238641` |
| `memc_fast.spef` | `9095f3d21d5de5087c6637b54ea1434c23b67d818b0480e58ed1c53f331f2b9d` |

`make final views NUM_CORES=8` on a clean clone of 61f6b27, whose flow is that of 57a2532 (20:30 to 21:38, beside other runs), gave the same five digests, and its LEF, Liberty and SDC views equal those of the build byte for byte, at 8 threads on the same machine. Sign-off was not run on that second build.

## Closed and open

RTL freeze was declared at commit 02dbc82. Changes after it, each for a reason from a report or a filed fault, with the bench, four-state simulation, mutants and coverage passing again: the SRAM clock pins on gates opened by each macro's own access (release 4's idle power), the SRAM input rows (release 4's setup report), and the two repairs of the repair build in `pix_out`, `pix_in`, `win_write` and `stall`. After release 1.0, commit 57d5121 added to the `settings_change` run clears of `done` and `framing` at the edge where the event sets the bit, and one edge before and after it.

Closed: the specification and its review (DR-1 to DR-25, DR-6 again with the repair), the bit-exact reference model, the RTL at full size, the testbench with mutants and coverage and the repair cases beside it, the four-state simulation, the constraints of both modes, the east-column floorplan with the fixed outline, the power grid and IR drop at the chip's feed points, scan chains with a buffer at every scan port, their shift and the arrival of `scan_en`, setup and hold at every corner in both modes, slew, capacitance and fanout, the clock tree's insertion delay and balance, port skew, idle power, routing with 0 markers and 0 antenna violations by `check_antennas`, the antenna ratio on the GDS with a diode or driver counted from the metal that joins it (`make antenna-strict`), DRC with the kit's main and extra rules, LVS, parasitics, the final netlist's equivalence with synthesis and with the RTL, the hand-off views kept and compared, and the throughput goals.

Open: release 1.1's goals, which stay with that release and are deferred: full-load power at most 50.7 mW (the `[[goal]]` in `signoff/memc.toml`, the only row of `signoff/pending`), at most 500 hold buffers (`make hold-buffers`), no reset or control net through more than six buffers in series (`make buffer-series`), and both idle figures at most 15% of the new full load. The antenna build fails the first three, as release 1.0.1 did. Known weaknesses:

- Setup at slow is met by 0.412 ns, on the output path from `u_pix_out.read_pointer[1]` to `m_axis_tdata[25]`, and by 0.525 ns between registers.
- Port skew at slow is 0.438 ns against 500 ps. The clock tree equalizes only the gated branches; the free-running registers are brought within 0.38 ns of the mean by buffers that the ECO adds ahead of each one's clock pin, not by the tree.
- `scan_en` reaches its last pin 35.64 ns after the port at slow, through 89 `sg13g2_buf_1` in series, which leaves 5.32 ns of the 40 ns that the tester's rule gives. The flow does not time `scan_en`.
- 2,220 hold buffers, 1,433 of them on short paths, 1,397 of which end on a scan input, and the core reset reaches `u_search.control_q` through 13 buffers in series.
- The clock tree and the registers' clock pins take 29.1 of the 56.89 mW that the project's script gives for full load (`make power-parts`).
- The stricter antenna run passes because every SRAM pin's route joins its own diode below the metal that would break the ratio; the flow places the diodes, but the router chooses the layers, so a new route can still bring a fault. `make antenna-strict` is a project check for that reason.
- The frame write-data rows each feed three macros, so they cannot sit at every pin edge (DR-25).
- The block carries no metal fill, which the chip's fill must cover.
- Two control mutants, `blend_start` stuck at 1 in the compensator's blend parameters and `span_high` loaded at every load edge in the chroma fetch (`rtl/comp_chroma_fetch.sv:266`), change outputs of their units while `pixel_valid` is low. They are proved equal at `comp`'s outputs with `pixel` compared while `pixel_valid` is high, and that no port of `memc` sees them is argued, not proved (`runs/mutants_proofs.rst`).
- The extra DRC rule sets run flat on one thread each and take about 2.5 hours, so `make signoff` leaves them out and `make drc-extra` runs them.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`, the repair cases (`make repairs`), the four-state simulation, the mutant proofs, the stricter antenna run's own cases, synthesis through placement, `signoff run --early` on the placed database and the floorplan check, which also fails on an illegal macro or an unconnected supply. `make signoff` builds from a clean checkout to GDS, repairs the routed block in two ECO rounds on extracted parasitics (`make eco` gives the same rounds with their timing report), writes the hand-off views (`make views`: GDS, LEF, Liberty and SPEF for each corner, the scan-inserted netlist and the SDC of both modes, under `build/views`) and runs the sign-off command and the project's own checks (floorplan, views, clock tree, scan shift, arrival of `scan_en`, the stricter antenna run on the GDS, each SRAM pin's own diode, idle power, power by part and unit, four-state, mutant proofs). `make hold-buffers` and `make buffer-series` measure release 1.1's goals and are not among them. Results repeat exactly only at a fixed thread count: releases 1.0 and 1.0.1, the repair build and the antenna build were built with `NUM_CORES=8`. `make release-views` copies the LEF, Liberty and SDC views of a build into `views/`. `make drc-extra` runs the kit's extra DRC rule sets on the hand-off GDS, apart from sign-off, because they take over two hours flat. `make pictures` draws the layout pictures of the documents from the final DEF. `make antenna-strict` runs the kit's antenna deck on the hand-off GDS with a diode or driver counted only from the metal that joins it (about 16 minutes at 4 threads), and `make antenna-strict-cases`, part of `make ci`, shows it passing and failing on three small layouts. Other targets: `make macro-diodes`, `make bench`, `make synth`, `make place`, `make cts`, `make route`, `make final` (the repaired routed database with legal net names, the hand-off), `make check-views`, `make mutant-proofs`, `make repairs`, `make scan-enable`, `make early`.

Tools that the project needs, as installed on the build machine: the `signoff` command (the sign-off; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, SymbiYosys with Z3 for the mutant proofs, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (architecture, algorithm, interface, verification, design review) |
| `rtl/` | SystemVerilog, one module per file, top `memc` |
| `model/` | bit-exact reference model, its tests, and the case generator |
| `tests/cases/` | cases written by the model's generator |
| `tb/` | the top-level testbench |
| `tests/four_state/` | the four-state simulation |
| `tests/mutant_proofs/` | proofs of the control mutants that survive the testbench |
| `tests/repairs/` | the second bench: status across a core reset and draining under a paused input |
| `tests/antenna_strict/` | the stricter antenna run's cases, and the hand-off GDS without its SRAM-pin diodes as a bad input |
| `tests/macro_diodes/` | the check of each SRAM pin's own diode on the final block, and on it with one diode taken away |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | the ORFS configuration and the project's Tcl for each stage |
| `scripts/` | the floorplan, views, clock tree, scan shift, `scan_en` arrival, stricter antenna and idle power checks, power by part, hold buffers by cause, buffers in series, register activity, the IR-drop feed points, the views' README and the layout pictures |
| `views/` | the LEF, Liberty and SDC views of the release, generated |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs that decided something |
