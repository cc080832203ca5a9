Runs
====

Every run that decided something, newest last. Slack is in ns at the slow corner in ``func`` (setup) and the worse of slow and fast (hold), from the stage's own estimate unless the row says otherwise; slack at placement is with ideal clocks. Overflow is the global router's total, DRC the detailed router's markers, and area the core.

=============================  =======  ================  =======  ========  ==============  ========  ======  ==========
run                            commit   stage reached     WNS      TNS       hold            overflow  DRC     core (mm2)
=============================  =======  ================  =======  ========  ==============  ========  ======  ==========
trial synthesis, 12-19 23:17   6936702  synthesis         n/a      n/a       n/a             n/a       n/a     3.489
first placement, 12-20 00:17   6936702  placement         -0.098   -0.274    -0.439          n/a       n/a     3.489
CI on a clean clone, 00:40     8d23c58  placement         +0.487   0.000     -0.527          n/a       n/a     3.474
first route, 01:12             8d23c58  placement         +0.340   0.000     -0.549          n/a       n/a     3.474
same run, after the tree       8d23c58  global route      -1.275   -919.5    n/a             0         n/a     3.474
same run, stopped              8d23c58  detailed, pass 3  n/a      n/a       n/a             0         4,088   3.474
power placement, 02:27         b464d8e  placement         +0.661   0.000     -0.507          n/a       n/a     3.441
CI on a clean clone, 03:05     eaf4603  placement         +0.661   0.000     -0.507          n/a       n/a     3.441
release 1, 03:55               c2f590c  detailed route    +0.661   0.000     -0.507          0         0       3.441
release 2, 04:26               7594baa  placement         +0.551   0.000     -0.518          n/a       n/a     3.443
same run, global route         7594baa  global route      +0.041   n/a       n/a             0         n/a     3.443
same run, sign-off 08:05       a5d6c46  sign-off          -1.526   -69.13    -0.221          0         0       3.443
ECO trial on release 2, 07:13  e799a44  ECO, estimate     +0.053   0.000     +0.100          n/a       n/a     3.443
CI on a clean clone, 05:36     3666c6e  placement         +0.551   0.000     -0.518          n/a       n/a     3.443
CI on a clean clone, 09:07     f82102b  placement         +0.551   0.000     -0.518          n/a       n/a     3.443
release 3, 10:02               491da4a  global route      +0.041   n/a       -0.049          0         n/a     3.443
same run, sign-off 11:25       491da4a  sign-off          -1.526   -69.13    -0.221          0         0       3.443
release 4, 11:37               5a51d82  global route      +0.032   n/a       +0.033          0         n/a     3.471
same run, sign-off 12:54       5a51d82  sign-off          -1.050   -17.59    -0.076          0         0       3.471
ECO trial on release 4, 13:15  d8f1281  ECO, extracted    -1.050   -17.78    -0.057          n/a       n/a     3.471
CI on a clean clone, 13:02     b75c424  placement         n/a      n/a       n/a             n/a       n/a     3.471
release 5, 13:24               8143565  global route      +0.056   n/a       +0.100          0         n/a     3.471
same run, sign-off in part     8143565  sign-off          -1.607   -8.609    -0.042          0         0       3.471
ECO on release 4, 2 rounds     6f0b6e1  ECO, extracted    +0.075   0.000     +0.070          n/a       0       3.471
east column, run 1, 16:12      beecaef  after the tree    -0.479   n/a       +0.100          n/a       n/a     3.777
run 2, 16:41                   beecaef  global route      -0.193   n/a       +0.100          0         n/a     3.777
same run, routed, extracted    beecaef  detailed route    -1.09    -7.41     -0.00           0         0       3.777
run 3, 17:20                   beecaef  global route      n/a      n/a       n/a             1,179     n/a     3.777
run 4, 17:27                   6f0b6e1  global route      met      n/a       +0.078          0         n/a     3.777
release 6 (run 4), routed      6f0b6e1  detailed route    +0.259   0.000     -0.012          0         0       3.777
same run, after the ECO        6f0b6e1  ECO, 2 rounds     +0.067   0.000     +0.098          0         0       3.777
same run, sign-off 20:22       6f0b6e1  sign-off, no DRC  +0.067   0.000     +0.098          0         0       3.777
release 6 DRC, 12-20 22:06     6f0b6e1  sign-off, DRC     n/a      n/a       n/a             n/a       0       3.777
release 7, 21:49               4177bd2  detailed route    +0.417   0.000     -0.010          0         0       3.777
same run, after the ECO        4177bd2  ECO, 2 rounds     +0.418   0.000     +0.083          0         0       3.777
same run, sign-off 23:52       4177bd2  sign-off          +0.418   0.000     +0.083          0         0       3.777
same run, release run 00:26    4177bd2  sign-off release  +0.418   0.000     +0.083          0         0       3.777
same run, extra DRC 02:35      4177bd2  sign-off, DRC     n/a      n/a       n/a             n/a       0       3.777
v1.0 rebuilt, 02:42            bd55910  sign-off          +0.418   0.000     +0.083          0         0       3.777
CI on a clean clone, 18:31     6f0b6e1  placement         n/a      n/a       n/a             n/a       n/a     3.777
views build, 12-21 06:42       7cfe198  ECO, 2 rounds     +0.522   0.000     +0.068          0         0       3.777
same run, sign-off 08:16       c1f0ada  sign-off          +0.522   0.000     +0.100          0         0       3.777
CI on a clean clone, 09:10     c1f0ada  placement         n/a      n/a       n/a             n/a       n/a     3.777
release 8, 08:16               c1f0ada  detailed route    +0.476   0.000     +0.011          0         0       3.777
same run, after the ECO        c1f0ada  ECO, 2 rounds     +0.522   0.000     +0.068          0         0       3.777
same run, sign-off 10:24       c1f0ada  sign-off          +0.522   0.000     +0.100          0         0       3.777
same run, release run 10:40    c1f0ada  sign-off release  +0.522   0.000     +0.100          0         0       3.777
1.1 run 5, 12-21 14:10         3f6d886  global route      +0.050   n/a       n/a             0         n/a     3.777
1.1 run 6, 14:25               092ac90  clock tree        +0.119   n/a       n/a             n/a       n/a     3.777
1.1 run 7, 14:50               fee6c61  global route      +0.045   n/a       +0.089          0         n/a     3.777
1.1 run 8, 16:04               1054b00  global route      +0.067   n/a       n/a             0         n/a     3.777
CI on a clean clone, 14:51     1a6eb19  placement         n/a      n/a       n/a             n/a       n/a     3.777
repair build, 12-21 23:31      9424421  detailed route    +0.098   0.000     -0.022          0         0       3.777
same run, ECO 12-22 00:46      4ade4e1  ECO, 2 rounds     +0.110   0.000     +0.053          0         0       3.777
same run, sign-off 01:43       3928d6e  sign-off          +0.110   0.000     +0.095          0         0       3.777
rebuild, 12-22 02:09           742392a  sign-off          +0.110   0.000     +0.095          0         0       3.777
SRAM-pin diodes, 12-22 13:02   2e7793a  sign-off          +0.176   0.000     +0.093          0         0       3.777
CI on a clean clone, 17:16     13f6a60  placement         n/a      n/a       n/a             n/a       n/a     3.777
a diode a pin, 17:14           13f6a60  detailed route    -0.134   -0.192    +0.003          0         0       3.777
same run, sign-off 18:29       2e7a4d1  sign-off          +0.349   0.000     +0.093          0         0       3.777
same run, ECO again 19:01      57a2532  ECO, 2 rounds     -0.073   -0.073    +0.084          0         0       3.777
same run, sign-off 19:34       e9448e6  sign-off          +0.412   0.000     +0.097          0         0       3.777
CI on a clean clone, 20:30     61f6b27  placement         n/a      n/a       n/a             n/a       n/a     3.777
rebuild, 20:30                 61f6b27  ECO, 2 rounds     -0.073   -0.073    +0.084          0         0       3.777
=============================  =======  ================  =======  ========  ==============  ========  ======  ==========

Release 1's placement and route rows are its own stage figures; its detailed route reached 0 markers and stopped in the flow's antenna repair, so it wrote no routed database. Release 2's global-route row is after the stage's repair, and its sign-off row is the whole sign-off run with extracted parasitics (hold at the fast corner). The ECO row is the script's own estimate after repair, with margins of 0.05 ns for setup and 0.1 ns for hold, before detailed routing stopped with DRT-1010. The first route's global-route row is the stage's estimate before repair, with 2,070 failing endpoints; its repair was cut short to reach routing in this session. The detailed-route row gives the router's markers after its third pass; the router stopped early in its fourth pass when its session ended, and wrote no routed database. The CI and power placements ran on 4 or 6 threads, the flow's own runs on 8. The CI run of eaf4603 took 21 minutes and passed every step, with the floorplan check's new macro and supply items.

Release 3 repeated release 2 on this machine; its sign-off row is the first whole run that finished every check, DRC included. Release 4's global-route row is after the stage's repair. The second ECO trial's row is the script's own measure on extracted parasitics before its repair; its detailed route was stopped after a first pass with 568,924 violations. CI on b75c424 ran on 4 threads beside both sign-off runs and passed in 21 minutes. Release 5 tried the top of the clock tree in groups of 4; its sign-off row is from ``--only slack,clocks,electrical,parasitics``, and the flow went back to release 4's tree.

The ECO row is release 4's database repaired by the script of 6f0b6e1, measured on its own extraction at slow (setup) and fast (hold); DRC there is the router's markers. Runs 1 to 3 of the east column ran on 5 or 6 threads with the scripts on their way to beecaef (run 1 without the ``scan_en`` false path, run 3 with a 60 um vector channel), and their rows give the tree stage's own repair figures, run 2's global route after the stage's repair, and run 2's routed block extracted at slow. Run 4's global route left no setup violation after the stage's repair, with hold at +0.078 ns against a 0.1 ns margin. Release 6's routed and ECO rows are the flow's extraction at slow (setup) and fast (hold), one corner a session; its sign-off row is every check but DRC, and CI on 6f0b6e1 passed in 18 minutes on 4 threads beside the release run.

The views build is 7cfe198 built from release 7's placement, which that commit leaves unchanged, to give the views that c1f0ada keeps in ``views/``. Its routed and ECO figures are the flow's extraction at slow (setup) and fast (hold). Its sign-off row is a whole run of c1f0ada's configuration on that database (``-j 4``), which passed every check but ``record``, since the excepted endpoints had moved from release 7's 3,246 to 3,252. Release 8 is c1f0ada from a clean checkout, and its rows give the same figures. CI on c1f0ada passed in 17 minutes 39 seconds on 4 threads beside it.

Release 1.1's runs 5 to 8 are worktree builds of the commits named, on 4 to 6 threads beside other work, judged at the stage reached (``runs/release11_experiments.rst``): setup is the stage's own figure after its repair with the flow's constraints and 0.05 ns margin, and run 7's hold is the worst at fast in ``func`` on its global-route estimate.

The repair build is release 1.0.1's flow with the repaired RTL, on 8 threads from a clean clone (``runs/repair_build.rst``). Its routed row is the ECO's first reading of the routed database, its ECO row the second round's reading after the first, and its sign-off row the whole run on the views of 3928d6e, which ended ``SIGNOFF OPEN`` with release 1.1's power goal pending. The rebuild is ``make signoff NUM_CORES=8`` of 742392a from a clean clone, with the same digests.

The antenna builds (``runs/antenna_build.rst``) are the repair build's design with diodes at the SRAM pins. The row of 2e7793a is that flow's sign-off. The rows of 13f6a60 and 57a2532 are one build: its routed row is the ECO's first reading of the routed database, its sign-off at 18:29 failed port skew in ``clocks``, and the ECO run again from the same routed database with the step for the free-running registers, whose row is the second round's reading after the first. The sign-off at 19:34 ended ``SIGNOFF OPEN`` with release 1.1's power goal pending, and ``make antenna-strict`` passed on its GDS. The rebuild is ``make final views NUM_CORES=8`` of 61f6b27 from a clean clone, with the same ECO readings and the same digests; sign-off was not run on it.

Records:

* ``trial_synthesis.rst``: cell counts, lane count and outline
* ``placement_first.rst``: grid, halos, fences and the SRAM capture paths
* ``ci_first.rst``: the first whole CI run on a clean checkout
* ``first_route.rst``: ties, supplies, the vector-chroma channel, the clock tree and routing
* ``scan_shift_first.rst``: the first scan shift through all eight chains
* ``idle_power_first.rst`` and ``idle_power_gating.rst``: idle power before and after the fine clock gates
* ``mutants_packing.rst``: the output packing that Yosys read differently
* ``mutants_survivors.rst``: the tall case and the remaining survivors
* ``review_probes.rst``: review findings put back into patched RTL
* ``clock_tree_gates.rst``: the clock gates' placement, drive and chains, and the tree's figures
* ``release_first.rst``: the two release runs, the whole sign-off run on the routed block, and the ECO trial
* ``clock_tree_own.rst``: where the tree builder's insertion delay went, and the tree built by place
* ``rtl_registers.rst``: arrays, merged registers and a recoded state machine in the comparison with the RTL
* ``release_fourth.rst``: the own clock tree routed, the detours round the middle macros, and the second ECO trial
* ``sram_input_rows.rst``: every SRAM input from a register row at the pin edge, and the cost in area and cycles
* ``floorplan_east_column.rst``: the macros on the edges, the fixed outline and the bank of root gates, judged at global route
* ``eco_stage.rst``: why extraction broke the ECO's routing, and the two-round repair on release 4
* ``release_sixth.rst``: release 6 routed, repaired by the ECO and judged by sign-off and the project's checks
* ``release_seventh.rst``: release 7 from a clean checkout to SIGNOFF PASS, the release run and the extra DRC rule sets
* ``mutants_proofs.rst``: the three control survivors against their units by k-induction
* ``release_eighth.rst``: release 8, which is release 1.0.1, with the views kept and compared, and the clock split by the SRAM clock pins
* ``release11_baseline.rst``: release 1.0.1 by part and by unit, hold buffers by cause, buffers in series and registers that hold, the baseline of release 1.1
* ``release11_experiments.rst``: release 1.1's changes judged at clock tree and global route, and the lane gates left out
* ``repair_build.rst``: the repairs of status across a core reset and of draining under a paused input laid out, the ECO's slew mend and the arrival of ``scan_en``
* ``antenna_build.rst``: a diode for each SRAM pin and the ties at the tied SRAM pins, the stricter antenna run passing, and the free-running registers brought toward the clock's mean
