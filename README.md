# Conebill-MEMC

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It takes the luma and chroma of two consecutive frames for a 272-pixel window, estimates a forward and a backward vector for every 8x8 block with a bank of eight SAD lanes, filters and classifies the vectors (normal, covered, uncovered), and blends quarter-pel bilinear fetches from both frames into the 240-pixel stripe that it owns. It is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros, and is not signed off yet.

![Placed layout: P luma macros on the north edge, N luma macros on the south edge, the vector memory at the centre, the chroma pair at centre-east](doc/pictures/placement.png)

The placed design of commit 6936702 (`make place`): P luma banks along the north edge, N luma banks along the south edge with the clock entry between them, the vector memory at the centre and the chroma pair at centre-east.

## Targets and results

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner, func | 8.333 ns, WNS >= 0 at sign-off | WNS +0.487 ns, placed, ideal clocks | `.ci/run`, 8d23c58 | open: no clock tree or routing yet |
| register clock | 16.666 ns, synchronous | WNS +2.07 ns, placed | `.ci/run`, 8d23c58 | open |
| hold, fast corner | >= 0 | -0.220 ns before hold repair, placed | `.ci/run`, 8d23c58 | open |
| scan shift | 40 ns, full scan | 10,827 scan flip-flops on 8 chains, placed | `.ci/run`, 8d23c58 | open: shift mode not timed on a tree |
| port budgets, uncertainty, derates | specification's SDC limits | `signoff --early`: sdc, constrained, exceptions pass | `.ci/run`, 8d23c58 | closed at placement |
| search cycles per block x lanes | <= 1,792 | 186 x 8 = 1,488 | bench `test=workload_3d`, 8d23c58 | closed |
| 3D block row | <= 7,111 cycles | 5,911 | bench `test=workload_3d`, 8d23c58 | closed |
| blend | <= 1,000 cycles per 1,000 pixels | 1,000 | bench `test=workload_3d`, 8d23c58 | closed |
| cells after synthesis | about 30,000 planned, 60,000 ceiling | 53,384 without buffers (110,962 with) | `make synth`, 6936702 | within the ceiling |
| outline | 1.4:1, 54% utilization | 2,204 x 1,576 um, 53.9% | `.ci/run`, 8d23c58 | closed |
| pins and layers | west, east, south; signals Metal1 to Metal5 | `make check-floorplan` passes | `.ci/run`, 8d23c58 | closed at placement |
| static IR drop | <= 2.5% per rail | not run | | open |
| clock insertion | <= 2.7 ns, trees within 0.2 ns | no tree yet | | open |
| standard-cell idle power | <= 15% of full load | not measured | | open |
| testbench | every run passes | 12 of 12 runs pass | `signoff --only bench`, 8d23c58 | closed |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | `signoff --only mutants`, 8d23c58 | closed |
| coverage | 90% lines and branches | 97.0% lines, 94.7% branches | `signoff --only coverage`, 8d23c58 | closed |

The die area that 54% utilization gives follows from the first synthesis: 908,798 um2 of standard cells without buffers and 971,464 um2 of macros over 0.54 is a core of 3,481,968 um2, which at 1.4:1 and rounded to whole sites and rows is 2,208.00 x 1,580.04 um (`runs/trial_synthesis.rst`).

## Closed and open

Closed: the specification, the bit-exact reference model and its tests, the whole RTL at full size with `SAD_LANES` = 8, the testbench with mutants and coverage, the constraints of both modes, and the flow through placement with setup met at the slow corner.

The `.ci/run` figures come from a run on a clean checkout of commit 8d23c58 with an empty HOME and `NUM_CORES=4`, which took 24.5 minutes; the flow's own runs use 8 threads, and placement results differ slightly between thread counts.

Open: clock trees, routing, GDS, the whole sign-off run, IR drop, the clock insertion and idle power scripts, the scan shift simulation on the final netlist, and the hand-off views. The design is not signed off.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement, `signoff run --early` on the placed database and the floorplan check. Other targets: `make bench` (the testbench alone), `make synth`, `make floorplan`, `make place`, `make early`, `make check-floorplan`.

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
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the runs that decided something |
