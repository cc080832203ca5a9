# Conebill-MEMC

Conebill-MEMC is one stripe engine of a 3D TV frame-rate converter. It takes the luma and chroma of two consecutive frames for a 272-pixel window, estimates a forward and a backward vector for every 8x8 block with a bank of eight SAD lanes, filters and classifies the vectors (normal, covered, uncovered), and blends quarter-pel bilinear fetches from both frames into the 240-pixel stripe that it owns. It is built flat in IHP SG13G2 at 120 MHz with seven SRAM macros. It is routed and LVS-clean, meets timing at every corner, the insertion-delay limit and the idle-power limit, and is not signed off: sign-off fails on one electrical item (scan ports without a buffer), and DRC has not been run on the repaired layout.

![Routed layout of release 6: P luma macros on the north edge, N luma macros on the south edge with the clock entry between them, and the chroma pair with the vector memory in a column against the east edge](doc/pictures/routed.png)

Release 6 (commit 6f0b6e1), drawn from its final DEF with the fill cells: the P luma banks along the north edge, the N luma banks along the south edge with the clock entry between them, and the east column with ``u_chroma_prev`` at the top, ``u_vectors`` facing its channel, and ``u_chroma_next``. The bank of clock gates is the small cluster at the centre.

## Targets and results

Unless a row says otherwise, the figures come from release 6: commit 6f0b6e1 built through routing with `NUM_CORES=5`, repaired by the two ECO rounds of `make final`, and judged by `signoff run signoff/memc.toml --only` every check but `drc`, with `--record`, and by the project's own checks (2026-12-20, `runs/release_sixth.rst`). Its figures are in `runs/signoff.csv`. DRC was started on the same commit's routed layout before the ECO (`signoff run --only drc,lvs` on that database), because a whole DRC run takes over two hours and did not fit after the ECO; it had not finished when these figures were recorded.

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock, func | 8.333 ns, slack >= 0 at every corner | setup +0.067 ns at slow, +2.003 typical, +3.003 fast | sign-off, 6f0b6e1 | closed |
| register clock | 16.666 ns, synchronous | met at every corner (setup as above is the worst of both clocks) | sign-off, 6f0b6e1 | closed |
| hold, every corner, both modes | slack >= 0 | +0.098 ns at fast in both modes, +0.136 typical, +0.177 slow | sign-off, 6f0b6e1 | closed |
| scan shift | 40 ns, full scan, 8 chains | setup +3.572 ns and hold +0.098 ns in `shift`; 11,272 of 11,272 scan flip-flops in 8 chains, each shifted on the final netlist | sign-off and `make scan-shift`, 6f0b6e1 | closed |
| slew, capacitance, fanout | Liberty's, fanout 8 on clocks too | no violation at any corner | sign-off, 6f0b6e1 | closed |
| port buffers | a buffer between every port and logic | 6 scan ports meet a flip-flop or logic directly (`signoff/pending`); the stitching of the next commit buffers every scan port | sign-off, 6f0b6e1 | open |
| clock insertion | <= 2.7 ns at every corner, trees within 0.2 ns | `clk` latest 2.228 ns at slow (1.488 typical, 1.054 fast), SRAM pins 2.226 ns; means 1.861 and 1.832 ns at slow, 0.029 ns apart (0.068 at fast) | `make clock-tree`, 6f0b6e1 | closed |
| clock-pin slew, port-register skew | <= 150 ps at typical; 300 ps or 500 ps with macros | clocks passes 16 of 16 items; clock slew 46 ps | sign-off, 6f0b6e1 | closed |
| standard-cell idle power | <= 15% of full load | pass-through 11.6% (6.13 of 52.68 mW), blanking 5.2% (2.73 mW), typical corner with extracted parasitics; activity in `runs/activity` | `make idle-power`, 6f0b6e1 | closed |
| full-load power | reported | 56.45 mW at typical, of which 13.74 mW clock and 4.26 mW macros | sign-off, 6f0b6e1 | reported |
| static IR drop | <= 2.5% per rail | 0.23% (2.8 mV) on VSS, 0.09% on VDD, fed only where the chip's TopMetal2 straps cross the block's, 150 um apart | sign-off, 6f0b6e1 | closed |
| LVS | clean | 11 of 11 items on the repaired layout, and on the layout before the ECO; the kit's SRAMs are black boxes | sign-off, 6f0b6e1 | closed |
| DRC | clean, no waiver | not judged for release 6: the run on its layout before the ECO (`signoff run --only drc,lvs`, started 18:51) had not finished its last rule set when this release was recorded, and the repaired layout was not run; release 4 passed with 0 violations | sign-off `--only drc,lvs`, 6f0b6e1 | open |
| routing, antennas, grid, placement, macros | clean | all pass; 0 router markers, 0 antenna violations, 4.14 m of wire | sign-off, 6f0b6e1 | closed |
| parasitics | every loaded net annotated | passes at the three corners | sign-off, 6f0b6e1 | closed |
| equivalence | final netlist equals synthesis and the RTL | equiv 6 of 6 items, rtl 6 of 6 items | sign-off, 6f0b6e1 | closed |
| constraints | the specification's SDC limits | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off, 6f0b6e1 | closed |
| search cycles per block x lanes | <= 1,792 | 186 x 8 = 1,488 | bench `test=workload_3d`, 6f0b6e1 | closed |
| 3D block row | <= 7,111 cycles | 5,911 | bench `test=workload_3d`, 6f0b6e1 | closed |
| blend | <= 1,000 cycles per 1,000 pixels | 1,000 | bench `test=workload_3d`, 6f0b6e1 | closed |
| cells | about 30,000 planned, 60,000 ceiling (the plan's corrected size about 55,000) | sign-off's `logic_cells` 51,305 (buffers and ties aside) of 105,730 synthesized; 67,183 placed cells in the final layout, fill aside; 11,340 registers | sign-off, 6f0b6e1 | within the ceiling |
| die area | <= 3,863,000 um2 (locked goal) | 3,862,326 um2, die 2,316.96 x 1,666.98 um | sign-off, 6f0b6e1 | closed |
| outline | 1.4:1, 54% utilization after scan replacement | core 2,296.80 x 1,644.30 um, 54.16% after scan replacement (ties apart), 59.76% placed at the end | `make check-floorplan`, 6f0b6e1 | closed |
| pins, layers, macros, supplies | west, east, south; signals Metal1 to Metal5; legal macros on the edges; every supply pin connected | `make check-floorplan` passes | release 6 and CI, 6f0b6e1 | closed |
| hand-off views | LEF, GDS, Liberty, netlist and SDC agree | `make check-views` passes (die, 273 pins, obstructions on Metal1 to Metal5 and TopMetal1, SDC without variables) | release 6, 6f0b6e1 | closed |
| testbench | every run passes | bench 16 of 16 and gatesim 24 of 24, on RTL and netlists | sign-off, 6f0b6e1 | closed |
| mutants | 85% of 30, 70% of 20 | 100% and 85% (control) | sign-off, 6f0b6e1 | closed |
| coverage | 90% lines and branches | 97.14% lines, 94.52% branches | sign-off, 6f0b6e1 | closed |

The outline follows from the frozen RTL with its scan flip-flops: 902,815 um2 of standard cells without synthesis buffers, 11,047 flip-flops grown by 14.515 um2 each to `sg13g2_sdfrbpq_1`, and 971,464 um2 of macros, over 0.54 at 1.4:1, rounded up to whole sites and rows (`doc/physical.rst`). The SRAM input rows added 229 flip-flops after that count, which the check's 54.16% includes.

CI (`.ci/run`) passed on a clean clone of 6f0b6e1 with an empty HOME and `NUM_CORES=4` in 18 minutes, beside the release run: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement, `signoff --early` and the floorplan check.

## Closed and open

RTL freeze was declared at commit 02dbc82. Two changes followed, each for a reason from a report: the SRAM clock pins on gates opened by each macro's own access (release 4's idle power) and the SRAM input rows (release 4's setup report), with the bench, four-state simulation, mutants and coverage passing again.

Closed: the specification and its review (DR-1 to DR-25), the bit-exact reference model, the RTL at full size, the testbench with mutants and coverage, the four-state simulation, the constraints of both modes, the east-column floorplan with the fixed outline, the power grid and IR drop at the chip's feed points, scan chains and their shift, setup and hold at every corner in both modes, slew, capacitance and fanout, the clock tree's insertion delay and balance, idle power, routing with 0 markers and 0 antenna violations, LVS, parasitics, the final netlist's equivalence with synthesis and with the RTL, the hand-off views and their check, and the throughput goals.

Open: sign-off's port-buffer item on six scan ports (`signoff/pending`), for which `flow/lib/chains.tcl` now gives each scan port a buffer of its own when the chains are stitched (seen in CI's placement, not yet routed or signed off); DRC, which release 6 did not finish; and the release run (`signoff run --release`) with the `v1.0` tag. The design is not signed off: the last sign-off run ended `SIGNOFF FAIL memc (not signed off): 27 passed; failed: electrical; not run: drc`.


## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`, the four-state simulation, synthesis through placement, `signoff run --early` on the placed database and the floorplan check, which also fails on an illegal macro or an unconnected supply. `make signoff` builds from a clean checkout to GDS, repairs the routed block in two ECO rounds on extracted parasitics (`make eco` gives the same rounds with their timing report), writes the hand-off views (`make views`: GDS, LEF, Liberty and SPEF for each corner, the scan-inserted netlist and the SDC of both modes, under `build/views`) and runs the sign-off command and the project's own checks (floorplan, views, clock tree, scan shift, idle power, four-state). Results repeat exactly only at a fixed thread count: release 6 was built with `NUM_CORES=5`. Other targets: `make bench`, `make synth`, `make place`, `make cts`, `make route`, `make final` (the repaired routed database with legal net names, the hand-off), `make check-views`, `make early`.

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
