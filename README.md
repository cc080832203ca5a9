# Conebill-MEMC

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It takes the luma and chroma of two consecutive frames for a 272-pixel window, estimates a forward and a backward vector for every 8x8 block with a bank of eight SAD lanes, filters and classifies the vectors (normal, covered, uncovered), and blends quarter-pel bilinear fetches from both frames into the 240-pixel stripe that it owns. It is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros.

Release 1.0 is the commit tagged `v1.0`. It adds to commit 4177bd2 only the records of that commit's build: `runs/signoff.csv`, the activity files, the picture and the documents. `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean checkout of 4177bd2 built the block to GDS, repaired it in two ECO rounds, wrote the hand-off views and ended with `SIGNOFF PASS memc: 29 passed`, and the project's own checks passed on the same database. `signoff run signoff/memc.toml --release` on that database then ended `SIGNOFF PASS memc: 30 passed`. A second `make signoff NUM_CORES=8` on a clean checkout of the tagged commit rebuilt the same netlist and figures and ended `SIGNOFF PASS memc: 30 passed`, with every figure matching the record. The kit's extra DRC rule sets, which a release of over 10,000 cells leaves out, passed on the released GDS by `make drc-extra`. The design is signed off at its targets.

![Routed layout of release 1.0: P luma macros on the north edge, N luma macros on the south edge with the clock entry between them, and the chroma pair with the vector memory in a column against the east edge](doc/pictures/routed.png)

Release 1.0 (commit 4177bd2), drawn from its final DEF with the fill cells by `scripts/layout_picture.py`: the P luma banks along the north edge, the N luma banks along the south edge with the clock entry between them, and the east column with ``u_chroma_prev`` at the top, ``u_vectors`` facing its channel, and ``u_chroma_next``. The bank of clock gates is the small cluster at the centre.

## Targets and results

Unless a row says otherwise, the figures come from release 7, which is release 1.0: commit 4177bd2 built by `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` on a clean checkout (2026-12-20 21:49 to 2026-12-21 00:04), that is, the sign-off command with every check and the project's own checks on the same database (`runs/release_seventh.rst`). Its figures are in `runs/signoff.csv`.

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock, func | 8.333 ns, slack >= 0 at every corner | setup +0.418 ns at slow, +2.250 typical, +3.055 fast | sign-off, 4177bd2 | closed |
| register clock | 16.666 ns, synchronous | met at every corner (setup as above is the worst of both clocks) | sign-off, 4177bd2 | closed |
| hold, every corner, both modes | slack >= 0 | +0.083 ns at fast in `func` (+0.098 in `shift`), +0.117 typical, +0.138 slow | sign-off, 4177bd2 | closed |
| scan shift | 40 ns, full scan, 8 chains | setup +3.567 ns and hold +0.098 ns in `shift`; 11,272 of 11,272 scan flip-flops in 8 chains, each shifted on the final netlist | sign-off and `make scan-shift`, 4177bd2 | closed |
| slew, capacitance, fanout | Liberty's, fanout 8 on clocks too | no violation at any corner | sign-off, 4177bd2 | closed |
| port buffers | a buffer between every port and logic | passes, every scan port buffered | sign-off, 4177bd2 | closed |
| clock insertion | <= 2.7 ns at every corner, trees within 0.2 ns | `clk` latest 2.140 ns at slow (1.392 typical, 0.975 fast), at an SRAM clock pin; means 1.777 and 1.781 ns at slow, 0.004 ns apart (0.052 at fast) | `make clock-tree`, 4177bd2 | closed |
| clock-pin slew, port-register skew | <= 150 ps at typical; 300 ps or 500 ps with macros | clocks passes 16 of 16 items; clock slew 44 ps, port skew 0.429 ns | sign-off, 4177bd2 | closed |
| standard-cell idle power | <= 15% of full load | pass-through 11.6% (6.10 of 52.69 mW), blanking 5.1% (2.70 mW), typical corner with extracted parasitics; activity in `runs/activity` | `make idle-power`, 4177bd2 | closed |
| full-load power | reported | 56.46 mW at typical, of which 13.76 mW clock and 4.26 mW macros | sign-off, 4177bd2 | reported |
| static IR drop | <= 2.5% per rail | 0.26% (3.1 mV) on VSS, 0.10% on VDD, fed only where the chip's TopMetal2 straps cross the block's, 150 um apart | sign-off, 4177bd2 | closed |
| LVS | clean | 11 of 11 items; the kit's SRAMs are black boxes | sign-off, 4177bd2 | closed |
| DRC | clean, no waiver | 0 markers from the kit's main rules (590 rules), also in the release run; the extra rule sets, which a release of over 10,000 cells leaves out, 0 markers in 8,967 s | sign-off and `make drc-extra`, 4177bd2 | closed |
| routing, antennas, grid, placement, macros | clean | all pass; 0 router markers, 0 antenna violations, 4.13 m of wire | sign-off, 4177bd2 | closed |
| parasitics | every loaded net annotated | passes at the three corners | sign-off, 4177bd2 | closed |
| equivalence | final netlist equals synthesis and the RTL | equiv 6 of 6 items, rtl 6 of 6 items | sign-off, 4177bd2 | closed |
| constraints | the specification's SDC limits | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off, 4177bd2 | closed |
| search cycles per block x lanes | <= 1,792 | 186 x 8 = 1,488 | bench `test=workload_3d`, 4177bd2 | closed |
| 3D block row | <= 7,111 cycles | 5,911 | bench `test=workload_3d`, 4177bd2 | closed |
| blend | <= 1,000 cycles per 1,000 pixels | 1,000 | bench `test=workload_3d`, 4177bd2 | closed |
| cells | about 30,000 planned, 60,000 ceiling (the plan's corrected size about 55,000) | sign-off's `logic_cells` 51,305 (buffers and ties aside) of 105,730 synthesized; 66,952 placed cells in the final layout, fill aside; 11,340 registers | sign-off, 4177bd2 | within the ceiling |
| die area | <= 3,863,000 um2 (locked goal) | 3,862,326 um2, die 2,316.96 x 1,666.98 um | sign-off, 4177bd2 | closed |
| outline | 1.4:1, 54% utilization after scan replacement | core 2,296.80 x 1,644.30 um, 54.16% after scan replacement (ties apart), 59.68% placed at the end | `make check-floorplan`, 4177bd2 | closed |
| pins, layers, macros, supplies | west, east, south; signals Metal1 to Metal5; legal macros on the edges; every supply pin connected | `make check-floorplan` passes | release 7 and CI, 4177bd2 | closed |
| hand-off views | LEF, GDS, Liberty, netlist and SDC agree | `make check-views` passes (die, 273 pins, obstructions on Metal1 to Metal5 and TopMetal1, SDC without variables) | release 7, 4177bd2 | closed |
| testbench | every run passes | bench 16 of 16 and gatesim 24 of 24, on RTL and netlists | sign-off, 4177bd2 | closed |
| mutants | 85% of 30, 70% of 20 | 100% and 85% (control) | sign-off, 4177bd2 | closed |
| coverage | 90% lines and branches | 97.14% lines, 94.52% branches | sign-off, 4177bd2 | closed |

The outline follows from the frozen RTL with its scan flip-flops: 902,815 um2 of standard cells without synthesis buffers, 11,047 flip-flops grown by 14.515 um2 each to `sg13g2_sdfrbpq_1`, and 971,464 um2 of macros, over 0.54 at 1.4:1, rounded up to whole sites and rows (`doc/physical.rst`). The SRAM input rows added 229 flip-flops after that count, which the check's 54.16% includes.

CI (`.ci/run`) passed on clean clones with an empty HOME and `NUM_CORES=4`, of 4177bd2 in 1,053 s and of a3e01a5 in 1,006 s, beside the release builds: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement, `signoff --early` and the floorplan check.

After the release, commit 57d5121 added to the `settings_change` run clears of `done` and `framing` at the edge where the event sets the bit, and one edge before and after it (the interface chapter's table of requests that meet). With it, `signoff run --only lock,design,bench,gatesim` on release 1.0's netlists passed (bench 16 of 16, gatesim 24 of 24, 289 s), and so did `make function` (coverage 97.14% of lines and 94.52% of branches, mutants 30 of 30 and 17 of 20). A copy of `regs.sv` in which the clear wins failed the run with `framing race 1: STATUS.framing read 2 reg_clk edges after the change returned 00000000, expected 00000004`.

## Closed and open

RTL freeze was declared at commit 02dbc82. Two changes followed, each for a reason from a report: the SRAM clock pins on gates opened by each macro's own access (release 4's idle power) and the SRAM input rows (release 4's setup report), with the bench, four-state simulation, mutants and coverage passing again.

Closed: the specification and its review (DR-1 to DR-25), the bit-exact reference model, the RTL at full size, the testbench with mutants and coverage, the four-state simulation, the constraints of both modes, the east-column floorplan with the fixed outline, the power grid and IR drop at the chip's feed points, scan chains with a buffer at every scan port and their shift, setup and hold at every corner in both modes, slew, capacitance and fanout, the clock tree's insertion delay and balance, idle power, routing with 0 markers and 0 antenna violations, DRC with the kit's main and extra rules, LVS, parasitics, the final netlist's equivalence with synthesis and with the RTL, the hand-off views and their check, and the throughput goals. `signoff/pending` is empty.

Open: nothing that sign-off judges. These weaknesses are known and left alone:

- The flow's clock split measures a macro from its origin, so the ECO splits 7 clock nets again from the clock pin.
- The free-running registers are clocked up to 0.7 ns before the mean, which costs about 1,700 hold buffers.
- The frame write-data rows each feed three macros, so they cannot sit at every pin edge (DR-25).
- The LEF leaves a 10.7 um strip along the north edge unobstructed, where the block draws nothing.
- The block carries no metal fill, which the chip's fill must cover.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement, `signoff run --early` on the placed database and the floorplan check, which also fails on an illegal macro or an unconnected supply. `make signoff` builds from a clean checkout to GDS, repairs the routed block in two ECO rounds on extracted parasitics (`make eco` gives the same rounds with their timing report), writes the hand-off views (`make views`: GDS, LEF, Liberty and SPEF for each corner, the scan-inserted netlist and the SDC of both modes, under `build/views`) and runs the sign-off command and the project's own checks (floorplan, views, clock tree, scan shift, idle power, four-state). Results repeat exactly only at a fixed thread count: release 1.0 was built with `NUM_CORES=8`. `make drc-extra` runs the kit's extra DRC rule sets on the final GDS, apart from sign-off, because they take over two hours flat. Other targets: `make bench`, `make synth`, `make place`, `make cts`, `make route`, `make final` (the repaired routed database with legal net names, the hand-off), `make check-views`, `make early`.

Tools that the project needs, as installed on the build machine: the `signoff` command (the sign-off; only its SIGNOFF PASS signs the design off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (architecture, algorithm, interface, verification, design review) |
| `rtl/` | SystemVerilog, one module per file, top `memc` |
| `model/` | bit-exact reference model, its tests, and the case generator |
| `tests/cases/` | cases written by the model's generator |
| `tb/` | the top-level testbench |
| `tests/four_state/` | the four-state simulation |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | the ORFS configuration and the project's Tcl for each stage |
| `scripts/` | the floorplan, views, clock tree, scan shift and idle power checks, the IR-drop feed points and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs that decided something |
