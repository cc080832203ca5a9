# Conebill-MEMC

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It takes the luma and chroma of two consecutive frames for a 272-pixel window, estimates a forward and a backward vector for every 8x8 block with a bank of eight SAD lanes, filters and classifies the vectors (normal, covered, uncovered), and blends quarter-pel bilinear fetches from both frames into the 240-pixel stripe that it owns. It is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros.

Release 1.0.1 is commit 65925ca, tagged `v1.0.1`. It adds to commit c1f0ada only the records of that commit's build: `runs/signoff.csv`, the activity files, the pictures and the documents. `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean checkout of c1f0ada built the block to GDS, repaired it in two ECO rounds, wrote the hand-off views, compared the views kept in `views/` with them and ended with `SIGNOFF PASS memc: 30 passed`, and the project's own checks passed on the same database. `signoff run signoff/memc.toml --release` on that database then ended `SIGNOFF PASS memc: 31 passed`. The design is signed off at its targets. Release 1.0.1 changes no target and no RTL. Against release 1.0 (commit bd55910, tag `v1.0`) it keeps the hand-off views in the repository, obstructs the LEF over the whole outline, writes the GDS and SPEF so that a rebuild repeats them byte for byte, and places the split buffers of the SRAM clock nets by their clock pins, so that the ECO no longer splits them again. The releases are listed in `doc/releases.rst`.

Main now also holds the changes of release 1.1, the power recovery, which is not cut. They change no function, target, outline, clock or port: synthesis names every cell after its unit, nets of large fanout get balanced buffer trees, the clock tree's leaves are gathered and sized by load, each SRAM clock pin leads the rows that launch into it, the free-running registers have a root of their own, the scan chains are walked again by the clock arrivals after the tree and on a first global route, the search copies its pass flags per lane group, and fifteen new clock gates replace the hold multiplexers of registers that load rarely. They have been judged at the clock tree and global route only (`runs/release11_experiments.rst`), against release 1.0.1's figures measured part by part (`runs/release11_baseline.rst`). Every figure in the table below is release 1.0.1's, except where a row names a release 1.1 run, and release 1.0.1 stays the signed-off release.

![Routed wires of release 1.0.1: the clock from the south-edge port to the bank of gates at the centre in red, each gate's branch in magenta, and the VDD and VSS straps in orange and blue](doc/pictures/routed.png)

Release 1.0.1 (release 8, built from commit c1f0ada), drawn from its final DEF by `scripts/layout_picture.py routed` without cells and fill: signal wires in light colours by layer, the VDD and VSS straps in orange and blue on TopMetal1 across the core and on Metal5 over the seven SRAM macros, the clock from the `clk` port on the south edge and the `reg_clk` port on the west edge to the clock gates in red, with the bank at the centre, and each gate's branch down to its first fan-out in magenta. The placement by unit is in the physical design chapter of the reference manual.

## Targets and results

Unless a row says otherwise, the figures come from release 8, which is release 1.0.1: commit c1f0ada built by `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean checkout (2026-12-21 08:16 to 10:39), that is, the sign-off command with every check and the project's own checks on the same database (`runs/release_eighth.rst`). Its figures are in `runs/signoff.csv`.

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock, func | 8.333 ns, slack >= 0 at every corner | setup +0.522 ns at slow, +2.231 typical, +3.076 fast | sign-off, c1f0ada | closed |
| register clock | 16.666 ns, synchronous | met at every corner (setup as above is the worst of both clocks) | sign-off, c1f0ada | closed |
| hold, every corner, both modes | slack >= 0 | +0.100 ns at fast in `func` (+0.100 in `shift`), +0.154 typical, +0.226 slow | sign-off, c1f0ada | closed |
| scan shift | 40 ns, full scan, 8 chains | setup +3.670 ns and hold +0.100 ns in `shift`; 11,272 of 11,272 scan flip-flops in 8 chains, each shifted on the final netlist | sign-off and `make scan-shift`, c1f0ada | closed |
| slew, capacitance, fanout | Liberty's, fanout 8 on clocks too | no violation at any corner | sign-off, c1f0ada | closed |
| port buffers | a buffer between every port and logic | passes, every scan port buffered | sign-off, c1f0ada | closed |
| clock insertion | <= 2.7 ns at every corner, trees within 0.2 ns | `clk` latest 2.088 ns at slow (1.370 typical, 0.956 fast), SRAM clock pins latest 1.883 ns; means 1.774 and 1.780 ns at slow, 0.007 ns apart (0.052 at fast) | `make clock-tree`, c1f0ada | closed |
| clock-pin slew, port-register skew | <= 150 ps at typical; 300 ps or 500 ps with macros | clocks passes 16 of 16 items; clock slew 45 ps, port skew 0.446 ns | sign-off, c1f0ada | closed |
| standard-cell idle power | <= 15% of full load | pass-through 11.6% (6.09 of 52.57 mW), blanking 5.1% (2.70 mW), typical corner with extracted parasitics; activity in `runs/activity` | `make idle-power`, c1f0ada | closed |
| full-load power | reported | 56.34 mW at typical, of which 13.67 mW clock and 4.26 mW macros | sign-off, c1f0ada | reported |
| full-load power, release 1.1 goal | <= 50.7 mW (`[[goal]]` in `signoff/memc.toml`) | 56.34 mW on release 1.0.1. Release 1.1: 49.64 mW in sign-off's power check of the trial build of 3f4b7d0, which misses setup; 49.92 mW at the clock tree of run 6 with placement estimates, where release 1.0.1 gave 57.23 mW by the same script (`runs/release11_experiments.rst`) | sign-off, c1f0ada and the trial build; `scripts/power/run.sh` on the run 6 clock tree | open |
| hold buffers, release 1.1 goal | <= 500 in the final layout | 2,138 on release 1.0.1 (`make hold-buffers` fails). Release 1.1: 619 at global route (run 8); 1,209 in the final layout of a trial build of 3f4b7d0, which lacks run 8's walk | `make hold-buffers`, c1f0ada; hold buffers counted on run 8 and on the trial build | open |
| core clock after routing, release 1.1 | slack >= 0 | the trial build of 3f4b7d0 misses setup by 1.198 ns at slow in `func` after the ECO (TNS -12.8 ns), on paths through the fanout trees, where the ECO strings weak buffers | `flow/lib/eco_timing.tcl` on the trial build's final database | open |
| buffers in series, release 1.1 goal | no reset or control net through more than 6 | release 1.0.1 fails (reset 12, `scan_en` 94). Release 1.1 at global route (runs 7 and 8): reset 3, control 6, data 5 | `make buffer-series`, c1f0ada and runs 7 and 8 | open |
| idle power, release 1.1 | <= 15% of the new full load | 10.8% pass-through and 4.4% blanking at the clock tree (run 6) | `scripts/power/run.sh` on the run 6 clock tree | open |
| static IR drop | <= 2.5% per rail | 0.25% (3.0 mV), fed only where the chip's TopMetal2 straps cross the block's, 150 um apart | sign-off, c1f0ada | closed |
| LVS | clean | 11 of 11 items; the kit's SRAMs are black boxes | sign-off, c1f0ada | closed |
| DRC | clean, no waiver | 0 markers from the kit's main rules, also in the release run; the extra rule sets, which a release of over 10,000 cells leaves out, 0 markers in 9,346 s on the GDS of the 7cfe198 build, whose SHA-256 equals release 8's | sign-off and `make drc-extra`, c1f0ada | closed |
| routing, antennas, grid, placement, macros | clean | all pass; 0 router markers, 0 antenna violations, 4.12 m of wire | sign-off, c1f0ada | closed |
| parasitics | every loaded net annotated | passes at the three corners | sign-off, c1f0ada | closed |
| equivalence | final netlist equals synthesis and the RTL | equiv 6 of 6 items, rtl 6 of 6 items | sign-off, c1f0ada | closed |
| constraints | the specification's SDC limits | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off, c1f0ada | closed |
| search cycles per block x lanes | <= 1,792 | 186 x 8 = 1,488 | bench `test=workload_3d`, c1f0ada | closed |
| 3D block row | <= 7,111 cycles | 5,911 | bench `test=workload_3d`, c1f0ada | closed |
| blend | <= 1,000 cycles per 1,000 pixels | 1,000 | bench `test=workload_3d`, c1f0ada | closed |
| cells | about 30,000 planned, 60,000 ceiling (the plan's corrected size about 55,000) | sign-off's `logic_cells` 51,305 (buffers and ties aside) of 105,730 synthesized; 66,872 placed cells in the final layout, fill aside; 11,340 registers | sign-off, c1f0ada | within the ceiling |
| die area | <= 3,863,000 um2 (locked goal) | 3,862,326 um2, die 2,316.96 x 1,666.98 um | sign-off, c1f0ada | closed |
| outline | 1.4:1, 54% utilization after scan replacement | core 2,296.80 x 1,644.30 um, 54.16% after scan replacement (ties apart), 59.63% placed at the end | `make check-floorplan`, c1f0ada | closed |
| pins, layers, macros, supplies | west, east, south; signals Metal1 to Metal5; legal macros on the edges; every supply pin connected | `make check-floorplan` passes | release 8 and CI, c1f0ada | closed |
| hand-off views | LEF, GDS, Liberty, netlist and SDC agree; the kept views equal the built ones | `make check-views` passes (die, 273 pins, obstructions over the whole outline on Metal1 to Metal5 and TopMetal1, SDC without variables); rebuilt 6 of 6 items | release 8, c1f0ada | closed |
| testbench | every run passes | bench 16 of 16 and gatesim 24 of 24, on RTL and netlists | sign-off, c1f0ada | closed |
| mutants | 85% of 30, 70% of 20 | 100% and 85% (control); of the three control survivors, two proved to change no output of their unit (`make mutant-proofs`) | sign-off, c1f0ada | closed |
| coverage | 90% lines and branches | 97.14% lines, 94.52% branches | sign-off, c1f0ada | closed |

The outline follows from the frozen RTL with its scan flip-flops: 902,815 um2 of standard cells without synthesis buffers, 11,047 flip-flops grown by 14.515 um2 each to `sg13g2_sdfrbpq_1`, and 971,464 um2 of macros, over 0.54 at 1.4:1, rounded up to whole sites and rows (`doc/physical.rst`). The SRAM input rows added 229 flip-flops after that count, which the check's 54.16% includes.

CI (`.ci/run`) passed on clean clones with an empty HOME and `NUM_CORES=4`: of c1f0ada in 1,059 s beside release 8 and of 1ad9310 in 945 s, and, with the mutant proofs added, of 1a6eb19 in 1,160 s of 3f4b7d0, the release 1.1 changes, in 1,133 s, and of 8ad7c39, with the scan walk on the first global route, in 1,059 s. It runs the model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state simulation, the mutant proofs, synthesis through placement, `signoff --early` and the floorplan check.

## Hand-off views

The views that chip planning and timing read are kept in `views/`: the LEF, the Liberty model of each corner and the SDC of `func` and `shift`, as `make release-views` copied them from the build of commit 7cfe198. Every whole sign-off run compares them with the views it has just built, and release 8 found them equal. The GDS, the scan-inserted netlist and the SPEF of each corner are not kept, because the project keeps no layouts, netlists or parasitics in its repository. `make views` rebuilds them and prints their SHA-256, which `views/README.md` and the run record give:

| file | SHA-256 |
| --- | --- |
| `memc.gds` | `26a0994936633bb31f16930acc03eb1b07be330ab010c9cd8860be3b8a65e8c1` |
| `memc.v` | `7dddd04bf76ce66b5dc96c2b2ef786747ff6328f145ae67beb34263ffec01685` |
| `memc_slow.spef` | `886d7b646fb13ddb7ae4aeb8e9036fc5be5bfe91df689bca1252a8f0b25c536e` |
| `memc_typ.spef` | `74c49bac673752c108b9d79b987089da308c072c97b52df28655b5db2abd69c8` |
| `memc_fast.spef` | `31efd1d175b9e3ef70cbd67d4d58ce4e80231ed9c9534eea7a4ca10ce35a5a90` |

The build of 7cfe198 and release 8 gave the same digests, at 8 threads on the same machine.

## Closed and open

RTL freeze was declared at commit 02dbc82. Two changes followed, each for a reason from a report: the SRAM clock pins on gates opened by each macro's own access (release 4's idle power) and the SRAM input rows (release 4's setup report), with the bench, four-state simulation, mutants and coverage passing again. Release 1.1 adds two more for the reasons that release 1.0.1's power table and series report give: the search's pass flags and lane select copied per lane group or multiplexer, and fifteen clock gates for registers that hold on most edges. Each changed unit is proved equal to release 1.0.1's RTL at its outputs on every cycle with the test enable low (`make equivalence`), and the locked testbench passes on the changed RTL. In test mode the newly gated registers load at every capture edge where release 1.0.1 held them. After release 1.0, commit 57d5121 added to the `settings_change` run clears of `done` and `framing` at the edge where the event sets the bit, and one edge before and after it.

Closed: the specification and its review (DR-1 to DR-25), the bit-exact reference model, the RTL at full size, the testbench with mutants and coverage, the four-state simulation, the constraints of both modes, the east-column floorplan with the fixed outline, the power grid and IR drop at the chip's feed points, scan chains with a buffer at every scan port and their shift, setup and hold at every corner in both modes, slew, capacitance and fanout, the clock tree's insertion delay and balance, idle power, routing with 0 markers and 0 antenna violations, DRC with the kit's main and extra rules, LVS, parasitics, the final netlist's equivalence with synthesis and with the RTL, the hand-off views kept and compared, and the throughput goals. `signoff/pending` is empty.

Open: nothing that sign-off judges in release 1.0.1. The flow on main does not yet close timing after routing: a trial build of 3f4b7d0 missed setup by 1.198 ns after the ECO, because the ECO strings weak buffers between the levels of the small fanout trees (`runs/release11_experiments.rst`), so the fanout trees need larger buffers before the release build. Release 1.1's own goals are open until its release build: full-load power at most 50.7 mW (the `[[goal]]` in `signoff/memc.toml`), at most 500 hold buffers (`make hold-buffers`), no reset or control net through more than six buffers in series (`make buffer-series`), and both idle figures at most 15% of the new full load (`make idle-power`). Release 1.0.1 fails the first three, as its baseline shows. These weaknesses of release 1.0.1 are known; the first three are the subject of release 1.1:

- 2,138 hold buffers, 1,458 of them on scan hops between clock branches.
- Timing repair strings fanout buffers in series. In release 8 the core reset reaches `u_search.control_q` through two `sg13g2_buf_2` and ten `sg13g2_buf_1` (5.3 ns at slow, recovery slack +2.14 ns), and `scan_en` passes 94 `sg13g2_buf_1` in series.
- The clock tree and the registers' clock pins take 29.6 of the 56.79 mW that the project's script gives for full load.
- The frame write-data rows each feed three macros, so they cannot sit at every pin edge (DR-25).
- The block carries no metal fill, which the chip's fill must cover.
- On the RTL of release 1.1 a further control mutant survives, in the chroma fetch's high-word load condition (`rtl/comp_chroma_fetch.sv:266`). Why the bench misses it is not yet shown, by test or proof (`runs/release11_experiments.rst`).
- The compensator's control mutant (`blend_start` stuck at 1 in the blend parameters) changes the unit's pixel marks while `pixel_valid` is low. That no port of `memc` sees it is argued, not proved (`runs/mutants_proofs.rst`).
- The extra DRC rule sets run flat on one thread each and take about 2.5 hours, so `make signoff` leaves them out and `make drc-extra` runs them.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, the mutant proofs, synthesis through placement, `signoff run --early` on the placed database and the floorplan check, which also fails on an illegal macro or an unconnected supply. `make signoff` builds from a clean checkout to GDS, repairs the routed block in two ECO rounds on extracted parasitics (`make eco` gives the same rounds with their timing report), writes the hand-off views (`make views`: GDS, LEF, Liberty and SPEF for each corner, the scan-inserted netlist and the SDC of both modes, under `build/views`) and runs the sign-off command and the project's own checks (floorplan, views, clock tree, scan shift, idle power, power by part and unit, hold buffers by cause, buffers in series, four-state, mutant proofs, equivalence with release 1.0.1). Results repeat exactly only at a fixed thread count: releases 1.0 and 1.0.1 were built with `NUM_CORES=8`. `make release-views` copies the LEF, Liberty and SDC views of a build into `views/`. `make drc-extra` runs the kit's extra DRC rule sets on the hand-off GDS, apart from sign-off, because they take over two hours flat. `make pictures` draws the layout pictures of the documents from the final DEF. Other targets: `make bench`, `make synth`, `make place`, `make cts`, `make route`, `make final` (the repaired routed database with legal net names, the hand-off), `make check-views`, `make mutant-proofs`, `make early`.

Tools that the project needs, as installed on the build machine: the `signoff` command (the sign-off; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, SymbiYosys with Z3 for the mutant and equivalence proofs, git with the history back to release 1.0.1 (commit 65925ca) for the equivalence proofs, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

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
| `tests/equivalence/` | proofs of the units changed since release 1.0.1 against its RTL |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | the ORFS configuration and the project's Tcl for each stage |
| `scripts/` | the floorplan, views, clock tree, scan shift and idle power checks, power by part, hold buffers by cause, buffers in series, register activity, the IR-drop feed points, the views' README and the layout pictures |
| `views/` | the LEF, Liberty and SDC views of the release, generated |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs that decided something |
