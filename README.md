# Conebill-MEMC

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It takes the luma and chroma of two consecutive frames for a 272-pixel window, estimates a forward and a backward vector for every 8x8 block with a bank of eight SAD lanes, filters and classifies the vectors (normal, covered, uncovered), and blends quarter-pel bilinear fetches from both frames into the 240-pixel stripe that it owns. It is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros. It is routed, DRC and LVS clean, and not signed off.

![Routed layout: P luma macros on the north edge, N luma macros on the south edge, the vector memory at the centre, the chroma pair at centre-east](doc/pictures/routed.png)

The routed design of release 4 (commit 5a51d82), drawn from its DEF with the fill cells: P luma banks along the north edge, N luma banks along the south edge with the clock entry between them, the vector memory at the centre and the chroma pair at centre-east.

## Targets and results

Unless a row says otherwise, the figures come from the whole sign-off run on the routed hand-off database of release 4 (`make signoff SIGNOFF_ARGS=--record`, commit 5a51d82 built from a clean work folder, 2026-12-20, `runs/release_fourth.rst`), with parasitics extracted from the layout at the slow, typical and fast corners. Release 3 (commit 491da4a, the flow of release 2 rebuilt) was the first whole sign-off run that finished every check (`runs/release_first.rst`). The figures of `runs/signoff.csv` are release 4's.

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner, func | 8.333 ns, slack >= 0 | setup -1.050 ns, 52 of 22,748 endpoints (compensator addresses into the chroma SRAMs, on wires routed round the middle macros) | sign-off, 5a51d82 | open |
| register clock | 16.666 ns, synchronous | worst setup slack +2.280 ns at slow | sign-off, 5a51d82 | closed |
| hold, every corner, both modes | slack >= 0 | -0.076 ns at fast, 10 endpoints (chroma SRAM read data into scan inputs); -0.025 ns at typical, 1 endpoint | sign-off, 5a51d82 | open |
| scan shift | 40 ns, full scan, 8 chains | setup met in `shift`; hold as above; 11,047 of 11,047 scan flip-flops in 8 chains, each shifted on the final netlist | sign-off and `make scan-shift`, 5a51d82 | open with hold |
| slew, capacitance, fanout | Liberty's, fanout 8 on clocks too | 85 slew and 90 capacitance violations at slow (up to 490 fF against 300), 3 SRAM-input slews at typical and fast; no fanout violation | sign-off, 5a51d82 | open |
| clock insertion | <= 2.7 ns at every corner, trees within 0.2 ns | `clk` 3.267 ns at slow (2.309 typical, 1.709 fast); means 2.457 and 2.140 ns at slow, 0.318 ns apart | `make clock-tree`, 5a51d82 | open |
| clock-pin slew, port-register skew | <= 150 ps at typical; 300 ps or 500 ps with macros | clocks passes every item | sign-off, 5a51d82 | closed |
| standard-cell idle power | <= 15% of full load | pass-through 19.4% (11.60 of 59.80 mW), blanking 13.8% (8.24 mW), typical corner with extracted parasitics; the project's clock tree adds about 2.8 mW that never stops (release 2: 14.3% and 8.3%); activity in `runs/activity` | `make idle-power`, 5a51d82 | open |
| static IR drop | <= 2.5% per rail | ir passes 2 of 2 items (VDD and VSS over their 29 TopMetal1 pins each) | sign-off, 5a51d82 | closed |
| LVS | clean | 11 of 11 items | sign-off, 5a51d82 | closed |
| DRC | clean, no waiver | 0 violations of the kit's KLayout decks (6,954 s; release 3 likewise, 862 rules); sign-off notes that density was not checked and that the kit's SRAMs are black boxes | sign-off, 5a51d82 | closed |
| routing, antennas, grid, placement, macros | clean | all pass; 0 router markers, 0 antenna violations | sign-off, 5a51d82 | closed |
| parasitics | every loaded net annotated | passes at the three corners | sign-off, 5a51d82 | closed |
| equivalence | final netlist equals synthesis and the RTL | equiv 6 of 6 items, rtl 6 of 6 items | sign-off, 5a51d82 | closed |
| constraints | the specification's SDC limits | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off, 5a51d82 | closed |
| search cycles per block x lanes | <= 1,792 | 186 x 8 = 1,488 | bench `test=workload_3d`, 02dbc82 | closed |
| 3D block row | <= 7,111 cycles | 5,911 | bench `test=workload_3d`, 02dbc82 | closed |
| blend | <= 1,000 cycles per 1,000 pixels | 1,000 | bench `test=workload_3d`, 02dbc82 | closed |
| cells | about 30,000 planned, 60,000 ceiling | 105,203 standard cells after synthesis; sign-off's size check passes | `make synth` and sign-off, 5a51d82 | within the ceiling |
| outline | 1.4:1, 54% utilization | 2,204.64 x 1,576.26 um core, 53.93% | release 4, 5a51d82 | closed |
| pins, layers, macros, supplies | west, east, south; signals Metal1 to Metal5; legal macros; every supply pin connected | `make check-floorplan` passes | CI, b75c424 | closed |
| testbench | every run passes | bench 16 of 16 and gatesim 24 of 24, on RTL and netlists | sign-off, 5a51d82 | closed |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | `make function`, 562dee4 | closed |
| coverage | 90% lines and branches | 97.09% lines, 94.47% branches | `make function`, 562dee4 | closed |

The die area that 54% utilization gives follows from synthesis: the standard cells without ABC's buffers (902,815 um2 for the RTL of 02dbc82 with the flow of 5a51d82, which keeps every register) and the macros (971,464 um2) over 0.54 give 3,470,887 um2 of core, which at 1.4:1 and rounded up to whole sites (0.48 um) and rows (3.78 um) is 2,204.64 x 1,576.26 um (`flow/lib/outline.tcl`), inside a die of 2,224.80 x 1,598.94 um. Release 2's synthesis, which merged equal registers, gave 2,194.56 x 1,568.70 um by the same rule.

CI (`.ci/run`) passed on a clean checkout of b75c424 with an empty HOME and `NUM_CORES=4` in 21 minutes, beside two running sign-off runs: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement, `signoff --early` and the floorplan check (11,047 of 11,047 scan flip-flops on a chain).

## Closed and open

RTL freeze is declared at the RTL of commit 02dbc82: pass-through gating and gates without chains, with the bench, four-state simulation, mutants and coverage above. Later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification and its review, the bit-exact reference model, the RTL at full size, the testbench with mutants and coverage, the four-state simulation, the constraints of both modes, the floorplan, power grid and IR drop, scan chains and their shift, routing with 0 markers and 0 antenna violations, DRC, LVS, parasitics, the final netlist's equivalence with synthesis and with the RTL, clock-pin slew and port-register skew, fanout, and the throughput goals.

Open, and listed in `signoff/pending` with their figures: setup and hold at sign-off, slew and capacitance, the clock insertion limit at the slow corner and the two trees' balance, and standard-cell idle power in pass-through, which the project's clock tree took from 14.3% to 19.4% of full load. Setup, slew, capacitance and the latest clock pin trace mostly to wires routed at about twice their length round the vector memory and the chroma pair, which block Metal1 to Metal4 across the middle of the core (`runs/release_fourth.rst`). The routed-block ECO (`make eco`) that would repair them on extracted parasitics passes the router's reading of the database now, but its first routing pass reported 568,924 violations and was stopped. The design is not signed off.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement, `signoff run --early` on the placed database and the floorplan check, which also fails on an illegal macro or an unconnected supply. `make signoff` builds from a clean checkout to GDS, writes the hand-off views (`make views`: GDS, LEF, Liberty and SPEF for each corner, the scan-inserted netlist and the SDC of both modes, under `build/views`) and runs the sign-off command and the project's own checks (floorplan, clock tree, scan shift, idle power, four-state). Other targets: `make bench`, `make synth`, `make place`, `make cts`, `make route`, `make final` (the routed database with legal net names, the hand-off), `make eco` (timing repair on the routed database, a separate variant), `make early`.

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
| `scripts/` | the floorplan check, clock tree, scan shift and idle power scripts, and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs that decided something |
