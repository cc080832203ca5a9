Integration notes
=================

``memc`` is delivered as a hard block. Its signal pins lie on the west, east and south edges on Metal2 and Metal3, its supply pins are vertical TopMetal1 straps, and its abstract obstructs Metal1 to TopMetal1 over the block. TopMetal2 is left to the chip. The block contains seven SRAM macros and no analog parts.

Views
-----

The views that chip planning and timing read are kept in ``views/``: the abstract, the three timing models and the constraints of both modes. ``make views`` writes every hand-off view from the final routed database into ``build/views``, each in an OpenROAD session of its own, and prints the SHA-256 of the views that are too large for the repository. ``make release-views`` copies the kept views into ``views/`` and writes ``views/README.md`` with the commit they were built from and the digests of the others. Every whole sign-off run compares the kept views with the ones it has just built, and ``make check-views`` compares the built views with each other.

==============  =========================================  ==================  ====================================================================
view            file                                       kept in             contents
==============  =========================================  ==================  ====================================================================
abstract        ``memc.lef``                               ``views/``          outline, pins with their layers, obstructions on Metal1 to TopMetal1
timing model    ``memc_slow.lib``, ``_typ``, ``_fast``     ``views/``          one for each corner, written with only that corner's libraries loaded
constraints     ``memc_func.sdc``, ``memc_shift.sdc``      ``views/``          one for each mode
layout          ``memc.gds``                               digest only         the whole block, SRAM layouts included, without timestamps
netlist         ``memc.v``                                 digest only         the scan-inserted, routed netlist, without supply ports
parasitics      ``memc_slow.spef``, ``_typ``, ``_fast``    digest only         one for each corner, with an empty date in the header
==============  =========================================  ==================  ====================================================================

The GDS is written again from the flow's stream without the dates of its library and structure headers, and each SPEF without the date of its header, so a rebuild at the same thread count repeats them byte for byte. Sign-off reads that GDS. The netlist is not kept because the project keeps no netlists, layouts or parasitics in its repository.

The timing models are written without any driving cell on the inputs, because ``write_timing_model`` adds a driving cell's delay to every arc from that input, the clock insertion delay included. The chip's own netlist supplies the drivers. In release 4's typical model a driver had added 0.052 ns to the ``clk`` insertion delay. The models list ``VDD`` and ``VSS`` as plain input pins without arcs.

The SDC files are written by ``write_sdc`` after the project's constraints have been read against the routed block, so they contain neither variables nor sourced files. Port budgets in them are given with ``-reference_pin`` on the register whose clock arrival lies nearest the mean of its clock, so they are read together with the netlist and its parasitics. They assume ``sg13g2_buf_4`` on every input, the clocks included, and 10 fF on every output, as sign-off does.

``make check-views`` prints the pins by edge, which the tables below are taken from, and fails unless every item below holds:

* The LEF's size equals the GDS outline.
* Every LEF pin rectangle equals a GDS pin shape on the same layer, and every pin carries its GDS label on one of its rectangles. No GDS pin shape is left over.
* Every signal pin lies on exactly one edge.
* Metal1 to Metal5 and TopMetal1 carry obstructions, and these with the pins cover the whole outline and every shape that the GDS draws on those layers.
* The Liberty and netlist ports are the LEF pins.
* The SDC files contain only plain SDC commands and queries, with no variable.

Clocks
------

=============  =============  ==================================================  =========  ============
clock          port           entry                                               ``func``   ``shift``
=============  =============  ==================================================  =========  ============
core           ``clk``        south edge, between the two next-frame luma SRAMs   8.333 ns   40 ns
register port  ``reg_clk``    west edge, beside the resets                        16.666 ns  40 ns
=============  =============  ==================================================  =========  ============

Both clocks must come from one source with their rising edges aligned. Every path between them is timed as synchronous, and the block has no asynchronous clock crossing.

The insertion delay from either clock port to any register or SRAM clock pin must be at most 2.7 ns at every corner on the routed and extracted block, and the two trees' mean insertion delays must lie within 0.2 ns of each other. Every port budget counts from the mean clock arrival at the block's registers, not from the clock port. The stripe merger relies on this. The chip's tree balances the merger's registers against the block's mean arrival, so a clock edge reaches the block's ``clk`` port one mean insertion delay ahead of the merger's registers.

The antenna build (views of commit e9448e6, ``runs/antenna_build.rst``), measured by ``scripts/clock_tree.tcl`` with the parasitics of its views, in ns:

=======  ========  ==========  ===========  ============  ===========
corner   clk mean  clk latest  SRAM latest  reg_clk mean  trees apart
=======  ========  ==========  ===========  ============  ===========
slow     1.831     2.114       2.054        1.775         0.056
typical  1.195     1.379       1.302        1.113         0.083
fast     0.834     0.969       0.882        0.754         0.081
=======  ========  ==========  ===========  ============  ===========

The clock gates stand in a bank at the tree's root, so the free-running registers come out of the tree early; the ECO puts buffers ahead of those more than 0.38 ns before the mean, and the earliest ``clk`` pin is 0.59 ns before the mean at the slow corner (1.240 ns). The timing models carry the insertion delay of both clocks as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, written without the port's driver.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both are active low. Each passes a two-flop synchronizer in its own domain that has no reset pin, so both the assertion and the release take effect on the second rising edge of that domain's clock after the port changes. The clock must therefore run while a reset is asserted. The wire from each reset port to its synchronizer is bounded by one period of its clock rather than given a budget. Either reset may be asserted alone in mid-traffic, and the interface chapter (Resets) gives its effect. In ``test_mode`` each reset port drives the reset pins of its domain's flip-flops directly.

Ports and pins
--------------

=====================================  ==============  ========================================
interface                              clock           budget outside the block
=====================================  ==============  ========================================
pixel input ``s_axis_*``               ``clk``         3.3 ns in and out
pixel output ``m_axis_*``              ``clk``         3.8 ns in and out
register port ``s_axil_*``, ``irq``    ``reg_clk``     8.3 ns in and out
scan and test ports, ``func``          as the chain    3.3 ns in, 3.8 ns out
every port, ``shift``                  40 ns clocks    10 ns in and out
=====================================  ==============  ========================================

Chains 0 to 6 are timed against ``clk`` and chain 7 against ``reg_clk``. ``scan_en`` and ``test_mode`` are held by case analysis in both modes, and the arrival of ``scan_en`` is measured apart (Test).

The pins of the kept abstract (``views/memc.lef``, die 2,316.96 x 1,666.98 um, unchanged since release 8), as ``make check-views`` prints them, with positions measured along the edge from its south or west end:

=====  ======  ==================================================================  =====  ====================
edge   layer   pins                                                                count  position (um)
=====  ======  ==================================================================  =====  ====================
west   Metal3  ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``     18     97.02 to 111.30
west   Metal3  ``s_axis_*``                                                        71     846.30 to 905.10
west   Metal3  ``rst_n``, ``reg_rst_n``, ``reg_clk``                               3      998.34 to 1,000.02
west   Metal3  ``s_axil_*``, ``irq``                                               107    1,147.86 to 1,236.90
east   Metal3  ``m_axis_*``                                                        71     1,183.98 to 1,242.78
south  Metal2  ``clk``                                                             1      1,029.60
=====  ======  ==================================================================  =====  ====================

Every signal pin is a 0.20 um wide rectangle reaching 0.72 um into the block, at a pitch of 0.84 um within a group, in bus order from bit 0 upwards. The pixel output stands on the east edge above the column of SRAMs that fills the edge from about y = 544 um to y = 1,145 um.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 5 um wide at a pitch of 75.6 um, the two nets 35 um apart: 30 for ``VDD`` from x = 63.98 um and 31 for ``VSS`` from x = 28.98 um (strap centres), from about y = 11 um to y = 1,656 um. The chip feeds them from horizontal TopMetal2 straps, taken at a pitch of 150 um for each net, ``VDD`` at y = 86.34 um and every 150 um above it and ``VSS`` at y = 161.34 um and every 150 um above it, so the block receives current only where those straps cross its own. ``scripts/power/feed_points.tcl`` writes these crossings into the ``[power]`` table of ``signoff/memc.toml``. The static IR-drop limit of 2.5% per rail is the block's share alone. The chip's drop down to its TopMetal2 straps adds to it and must be budgeted at the chip level.

The antenna build's sign-off run (views of e9448e6), fed only at those crossings, gave a worst static drop of 0.066% on ``VDD`` (0.80 mV) and 0.076% on ``VSS`` (0.92 mV). The repair build's gave 0.12% and 0.32%.

Keep-outs
---------

The block draws nothing on TopMetal2, and the chip may route TopMetal2 anywhere over it. The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole outline. No chip wire may be placed on Metal1 to TopMetal1 inside the obstructions. The block's GDS holds no metal or Activ fill, and the kit's density rules were not run on it, so the chip's fill step must cover the block's area.

Test
----

Every flip-flop is a scan flip-flop in one of eight chains. Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` without inversion and holds flip-flops of one clock domain only. The chains of the repair build, traced and shifted on its netlist by ``make scan-shift``:

=======  ===========  ============
chain    clock        flip-flops
=======  ===========  ============
0 to 5   ``clk``      1,583 each
6        ``clk``      1,581
7        ``reg_clk``  193
=======  ===========  ============

The 11,272 flip-flops are shifted as follows:

#. Hold ``rst_n`` and ``reg_rst_n`` high, because in ``test_mode`` they reach the flip-flops' reset pins directly.
#. Set ``test_mode`` to 1. This opens every clock gate and holds every SRAM enable low.
#. Set ``scan_en`` to 1 and run both clocks at 40 ns with their rising edges aligned. Each ``scan_in`` is taken on a rising edge, and ``scan_out`` changes after it. The longest chain needs 1,583 shift cycles.
#. Set ``scan_en`` to 0 for the capture cycle, and then back to 1 to shift out.

Neither mode times the transition of ``scan_en``, because ``func`` holds it at 0 and ``shift`` at 1. The tester must therefore change it only while both clocks are stopped low, at least one shift period (40 ns) before the next rising edge. ``make scan-enable`` measures this on the routed block at slow, with the setup time of each pin and the clock's insertion delay. In the antenna build (views of e9448e6) ``scan_en`` reaches the last of its 11,272 scan enables and 100 clock-gate test enables 35.64 ns after the port, through 89 ``sg13g2_buf_1`` in series, which leaves 5.32 ns of the 40 ns. A rising edge less than 34.7 ns after the change would find flip-flops still in shift. The flow does not time ``scan_en``. No mode times a capture cycle either (``test_mode`` at 1 and ``scan_en`` at 0), so capture must run at the shift rate.

The SRAMs are not covered by the block's scan. Their BIST ports are tied off in the wrappers, and in ``test_mode`` the macros are neither read nor written, so the register row behind each ``A_DOUT`` captures whatever the macro last held. A test tool must treat those captures as unknown.

Corners and models
------------------

The block is timed at three corners. The standard cells have a view at each of them, and so do both SRAM macros, but the SRAMs' fast view is characterized at -55 C and stands in for the -40 C corner.

========  ======================  ======================  ===========================================
corner    standard cells          SRAM view               used for
========  ======================  ======================  ===========================================
slow      ``slow_1p08V_125C``     ``slow_1p08V_125C``     setup, insertion delay, ``memc_slow.lib``
typical   ``typ_1p20V_25C``       ``typ_1p20V_25C``       power, clock slew, ``memc_typ.lib``
fast      ``fast_1p32V_m40C``     ``fast_1p32V_m55C``     hold, ``memc_fast.lib``
========  ======================  ======================  ===========================================

The figures that rest on the SRAMs' -55 C view are estimates: hold slack at the fast corner on every path that starts or ends at an SRAM pin, the SRAM clock pins' arrival at the fast corner, and every arc in ``memc_fast.lib`` that passes an SRAM. No figure rests on a typical-only SRAM view. The macro power comes from the typical view's energy per access and is an estimate as well.

Power
-----

Power is computed on the routed block with its typical parasitics and the activity of three testbench runs on the netlist, by ``make idle-power``. The standard cells of each idle run must draw at most 15% of their full-load figure.

The antenna build (views of e9448e6), by ``scripts/power/run.sh`` on its routed database with the typical parasitics of its views:

===========  ==================  ===============  ==========  =========  ============  ===========================
run          window (ns)         standard cells   macros      total      of full load  activity
===========  ==================  ===============  ==========  =========  ============  ===========================
workload_3d  111,646 to 762,382  52.67 mW         4.22 mW     56.89 mW   100%          ``workload_3d.saif.gz``
passthrough  358,758 to 766,982  6.33 mW          0.09 mW     6.43 mW    12.0%         ``passthrough.saif.gz``
blanking     193,570 to 226,906  2.88 mW          0.01 mW     2.89 mW    5.5%          ``blanking.saif.gz``
===========  ==================  ===============  ==========  =========  ============  ===========================

The windows are those that the testbench prints as ``FIGURE`` lines, and the activity files are kept in ``runs/activity``. Release 4, with its gates at their registers and chains of large buffers ahead of the free-running registers and SRAM clock pins, drew 11.60 mW (19.4%) in pass-through.
