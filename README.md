# Conebill-MEMC

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It takes the luma and chroma of two consecutive frames for a 272-pixel window, estimates a forward and a backward vector for every 8x8 block with a bank of eight SAD lanes, filters and classifies the vectors (normal, covered, uncovered), and blends quarter-pel bilinear fetches from both frames into the 240-pixel stripe that it owns. It is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros, and is not signed off yet.

![Placed layout: P luma macros on the north edge, N luma macros on the south edge, the vector memory at the centre, the chroma pair at centre-east](doc/pictures/placement.png)

The placed design of commit 6936702 (`make place`): P luma banks along the north edge, N luma banks along the south edge with the clock entry between them, the vector memory at the centre and the chroma pair at centre-east.

## Targets and results

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner, func | 8.333 ns, WNS >= 0 at sign-off | +0.661 ns placed (ideal clocks, eaf4603); -1.275 ns at global route after the tree, before repair (8d23c58) | `.ci/run`; `make route` | open: routing not finished |
| register clock | 16.666 ns, synchronous | +1.67 ns placed | `.ci/run`, eaf4603 | open |
| hold, fast and slow corners | >= 0 | -0.549 ns placed, before repair; 1,152 hold buffers after the tree | `make route`, 8d23c58 | open |
| scan shift | 40 ns, full scan, 8 chains | 10,827 scan flip-flops on 8 chains; every chain shifts with its traced length (`scripts/scan_shift`) | `scripts/scan_shift/run.sh` on `4_cts.odb`, 8d23c58 | open: shift mode not yet timed |
| port budgets, uncertainty, derates | the specification's SDC limits | `signoff --early`: sdc, constrained, exceptions pass | `.ci/run`, eaf4603 | closed at placement |
| clock insertion | <= 2.7 ns, trees within 0.2 ns | 3.94 ns for `clk` at the slow corner (placement parasitics); trees 0.095 ns apart | `make cts`, 8d23c58 | open |
| standard-cell idle power | <= 15% of full load | blanking 7.3%, pass-through 23.4% (placement estimate) | `scripts/power/run.sh`, b464d8e | open: pass-through |
| static IR drop | <= 2.5% per rail | not run | | open |
| search cycles per block x lanes | <= 1,792 | 186 x 8 = 1,488 | bench `test=workload_3d`, b464d8e | closed |
| 3D block row | <= 7,111 cycles | 5,911 | bench `test=workload_3d`, b464d8e | closed |
| blend | <= 1,000 cycles per 1,000 pixels | 1,000 | bench `test=workload_3d`, b464d8e | closed |
| cells after synthesis | about 30,000 planned, 60,000 ceiling | 53,384 without buffers (110,962 with) | `make synth`, 6936702 | within the ceiling |
| outline | 1.4:1, 54% utilization | 2,193 x 1,569 um, 53.9% | `.ci/run`, eaf4603 | closed |
| pins, layers, macros, supplies | west, east, south; signals Metal1 to Metal5; legal macros; every supply pin connected | `make check-floorplan` passes | `.ci/run`, eaf4603 | closed at placement |
| testbench | every run passes | 12 of 12 runs | `signoff --only bench`, b464d8e | closed |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | `signoff --only mutants`, b464d8e | closed |
| coverage | 90% lines and branches | 97.0% lines, 94.7% branches | `signoff --only coverage`, b464d8e | closed |

The die area that 54% utilization gives follows from the first synthesis: 908,798 um2 of standard cells without buffers and 971,464 um2 of macros over 0.54 is a core of 3,481,968 um2, which at 1.4:1 and rounded to whole sites and rows is 2,208.00 x 1,580.04 um (`runs/trial_synthesis.rst`). The flow recomputes it from each synthesis; the RTL of eaf4603 gives 2,193 x 1,569 um.

The `.ci/run` figures come from a run on a clean checkout of eaf4603 with an empty HOME and `NUM_CORES=6`, which passed in 21 minutes; the flow's own runs use 8 threads, and placement results differ slightly between thread counts. The routing run of `runs/first_route.rst` uses the RTL of 8d23c58; commit b464d8e added clock gates for idle power, which changes no output in any cycle but has not been routed yet.

## Closed and open

Closed: the specification and its review, the bit-exact reference model and its tests, the whole RTL at full size with `SAD_LANES` = 8, the testbench with mutants and coverage, the four-state simulation, the constraints of both modes, the flow through placement with setup met at the slow corner, and the throughput goals.

Open, and listed in `signoff/pending` where a check or a project script measures them: the clock insertion limit, pass-through idle power, detailed routing (the first run stopped in its fourth pass with 4,088 markers and wrote no routed database), GDS, the whole sign-off run with its DRC, LVS, IR drop and extracted timing, and the hand-off views. RTL freeze is not declared, because the pass-through power calls for a change in the compensator. The design is not signed off.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement, `signoff run --early` on the placed database and the floorplan check, which also fails on an illegal macro or an unconnected supply. `make signoff` builds from a clean checkout to GDS, writes the hand-off views (`make views`: GDS, LEF, Liberty and SPEF for each corner, the scan-inserted netlist and the SDC of both modes, under `build/views`) and runs the sign-off command and the project's own checks (floorplan, clock tree, scan shift, idle power, four-state). Other targets: `make bench`, `make synth`, `make place`, `make cts`, `make route`, `make final`, `make early`.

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
