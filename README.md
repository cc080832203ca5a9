# Conebill-MEMC

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It takes the luma and chroma of two consecutive frames for a 272-pixel window, estimates a forward and a backward vector for every 8x8 block with a bank of eight SAD lanes, filters and classifies the vectors (normal, covered, uncovered), and blends quarter-pel bilinear fetches from both frames into the 240-pixel stripe that it owns. It is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros. It is routed, and it is not signed off.

![Routed layout: P luma macros on the north edge, N luma macros on the south edge, the vector memory at the centre, the chroma pair at centre-east](doc/pictures/routed.png)

The routed design of release 2 (RTL of commit 02dbc82, flow of 7594baa and 3666c6e), drawn from its DEF with the fill cells: P luma banks along the north edge, N luma banks along the south edge with the clock entry between them, the vector memory at the centre and the chroma pair at centre-east.

## Targets and results

Unless a row says otherwise, the figures come from the sign-off run on the routed hand-off database of release 2, in which every check but DRC had finished when this landed (`signoff run signoff/memc.toml -j 8 --record`, commit a5d6c46, 2026-12-20 08:05, `runs/release_first.rst`), with parasitics extracted from the layout at the slow, typical and fast corners.

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner, func | 8.333 ns, slack >= 0 | setup -1.526 ns, 85 of 22,314 endpoints (the clock gates' enables through the reset tree) | sign-off, a5d6c46 | open |
| register clock | 16.666 ns, synchronous | no failing endpoint of the run is clocked by `reg_clk`; its worst slack was not read out on its own | sign-off, a5d6c46 | open with the core clock |
| hold, every corner, both modes | slack >= 0 | -0.221 ns at fast, 61 endpoints (SRAM read data into the compensator); -0.119 ns at typical | sign-off, a5d6c46 | open |
| scan shift | 40 ns, full scan, 8 chains | setup met in `shift`; hold as above; 10,830 of 10,830 scan flip-flops in 8 chains, each shifted on the final netlist | sign-off and `make scan-shift`, a5d6c46 | open with hold |
| slew, capacitance, fanout | Liberty's, fanout 8 on clocks too | 108 slew, 75 capacitance and 40 fanout violations at the slow corner | sign-off, a5d6c46 | open |
| clock insertion | <= 2.7 ns at every corner, trees within 0.2 ns | `clk` 4.124 ns at slow (2.897 typical, 2.142 fast), means 2.888 and 2.382 ns, 0.506 ns apart | `make clock-tree`, a5d6c46 | open |
| clock-pin slew | <= 150 ps at typical | 1,384 ps on 59 pins (leaf nets over 1 mm) | sign-off, a5d6c46 | open |
| standard-cell idle power | <= 15% of full load | pass-through 14.3% (9.35 of 65.61 mW), blanking 8.3% (5.43 mW), typical corner with extracted parasitics; activity in `runs/activity` | `make idle-power`, a5d6c46 | closed |
| static IR drop | <= 2.5% per rail | ir passes 2 of 2 items (VDD and VSS over their 29 TopMetal1 pins each); the flow's own analysis gave 0.56% | sign-off and the final report, a5d6c46 | closed |
| LVS | clean | 11 of 11 items | sign-off, a5d6c46 | closed |
| DRC | clean, no waiver | not finished when this landed: at 09:38, six KLayout runs of the kit's decks had ended with 0 items each, and three were still running, two of them (density and filler rule sets) for 74 minutes | sign-off, a5d6c46 | open |
| routing, antennas, grid, placement, macros | clean | all pass; 0 router markers, 0 antenna violations | sign-off, a5d6c46 | closed |
| equivalence | final netlist equals synthesis and the RTL | equiv (against synthesis) 6 of 6 items; rtl (against the RTL) 4 of 6, with 1,533 RTL registers that synthesis merged or renamed left without a partner | sign-off, a5d6c46 | open: rtl |
| constraints | the specification's SDC limits | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off, a5d6c46 | closed |
| search cycles per block x lanes | <= 1,792 | 186 x 8 = 1,488 | bench `test=workload_3d`, 02dbc82 | closed |
| 3D block row | <= 7,111 cycles | 5,911 | bench `test=workload_3d`, 02dbc82 | closed |
| blend | <= 1,000 cycles per 1,000 pixels | 1,000 | bench `test=workload_3d`, 02dbc82 | closed |
| cells | about 30,000 planned, 60,000 ceiling | 103,919 standard cells after synthesis, 50,325 of them not buffers; sign-off's size check passes | `make synth` and sign-off, 7594baa and a5d6c46 | within the ceiling |
| outline | 1.4:1, 54% utilization | 2,194.56 x 1,568.70 um core, 53.94% | release 2, 7594baa | closed |
| pins, layers, macros, supplies | west, east, south; signals Metal1 to Metal5; legal macros; every supply pin connected | `make check-floorplan` passes | release 2, a5d6c46 | closed |
| testbench | every run passes | 12 of 12 runs, on RTL and netlists | sign-off, a5d6c46 | closed |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | `make function`, 562dee4 | closed |
| coverage | 90% lines and branches | 97.09% lines, 94.47% branches | `make function`, 562dee4 | closed |

The die area that 54% utilization gives follows from synthesis: the standard cells without ABC's buffers (885,463 um2 for the RTL of 02dbc82) and the macros (971,464 um2) over 0.54 give 3,438,754 um2 of core, which at 1.4:1 and rounded up to whole sites (0.48 um) and rows (3.78 um) is 2,194.56 x 1,568.70 um (3,442,606 um2, `flow/lib/outline.tcl`), inside a die of 2,214.72 x 1,591.38 um. The first synthesis gave 2,208.00 x 1,580.04 um by the same rule (`runs/trial_synthesis.rst`).

CI (`.ci/run`) passed on a clean checkout of f82102b with an empty HOME and `NUM_CORES=6` in 21 minutes, beside the running sign-off (and on 3666c6e in 20 minutes): model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement (setup +0.551 ns at the slow corner with ideal clocks), `signoff --early` and the floorplan check.

## Closed and open

RTL freeze is declared at the RTL of commit 02dbc82: pass-through gating and gates without chains, with the bench, four-state simulation, mutants and coverage above. Later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification and its review, the bit-exact reference model, the RTL at full size, the testbench with mutants and coverage, the four-state simulation, the constraints of both modes, the floorplan, power grid and IR drop, scan chains and their shift, routing with 0 markers and 0 antenna violations, LVS, the final netlist's equivalence with synthesis, standard-cell idle power, and the throughput goals.

Open, and listed in `signoff/pending` with their figures: setup and hold at sign-off, slew, capacitance and fanout, the clock insertion limit, the two trees' balance and the clock-pin slew, the port-register skew, one net with partial parasitics, DRC, which had not finished, and the register-by-register comparison of the final netlist with the RTL, in which 1,533 registers that synthesis merged or renamed found no partner. The routed-block ECO (`make eco`) that repairs them on the estimate (setup +0.053 ns, 505 hold buffers, every clock net split to 8 sinks within 100 um) stopped in detailed routing with DRT-1010 and wrote no database (`runs/release_first.rst`). The design is not signed off.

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
