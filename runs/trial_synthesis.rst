Trial synthesis
===============

The complete RTL was synthesized by the synthesis step of ``make place``, started on 2026-12-19 at 23:17 on the RTL of commit 6936702, with ``SAD_LANES`` at its default of 8. Yosys read the sources of ``design.json`` through ``read_slang`` and mapped them to the slow corner's library with the area script of ABC (``ABC_AREA = 1``) and a delay target of 8,333 ps. Cell counts are taken from that run's ``synth_stat.txt``. Areas are the cells' footprints in the synthesized database, as the floorplan step of the same run summed them in ``outline.txt``.

An earlier ``make place`` on 2026-12-19 at 22:38, on RTL that was not yet committed, gave 111,204 cells in all and 53,390 standard cells without buffers.

Cells and area
--------------

ABC leaves a buffer tree on every net of high fanout. The flow removes these buffers at the floorplan (``REMOVE_ABC_BUFFERS = 1``) and lets placement buffer again where it needs to, so the count and the area without them are the ones that size the block.

=====================================  =========  ============
item                                   cells      area (um2)
=====================================  =========  ============
standard cells, with buffers           110,962    1,376,200
buffers (``sg13g2_buf_*``)             57,578     467,402
standard cells, without buffers        53,384     908,798
flip-flops (``sg13g2_dfrbpq_1``)       10,826     530,353
clock gates (``sg13g2_slgcp_1``)       42         1,295
memory macros                          7          971,464
=====================================  =========  ============

Without buffers the netlist holds 53,384 standard cells, against the planned size of about 30,000 and the ceiling of 60,000 in the sign-off limits. Flip-flops take 58% of that area. Every flip-flop in this library has a reset pin, and the scan flop ``sg13g2_sdfrbpq_1`` takes 63.5 um2 against 49.0 um2, so scan replacement at the floorplan adds about 157,000 um2.

All 42 clock gates and all copies of the stall flags (``u_stall.input_flag_*`` and ``u_stall.output_flag_*``, one per placement region) are kept in the netlist.

Outline
-------

The core is sized so that the standard cells without buffers and the macros fill 54% of it, with a width to height ratio of 1.4. The floorplan step computes it from the synthesized database, rounds the width up to whole sites (0.48 um) and the height up to whole rows (3.78 um), and writes the derivation to ``outline.txt``:

.. math::

   A_\mathrm{core} = \frac{908{,}798 + 971{,}464}{0.54} = 3{,}481{,}968\ \mathrm{um}^2, \qquad
   H = \sqrt{A_\mathrm{core} / 1.4} = 1{,}577.1\ \mathrm{um}, \qquad
   W = 1.4\,H = 2{,}207.9\ \mathrm{um}

===========================  ========================
item                         value
===========================  ========================
core                         2,208.00 x 1,580.04 um
core area                    3,488,728 um2
utilization after rounding   53.90%
die, with the pin margin     2,228.16 x 1,602.72 um
===========================  ========================

The plan's estimate of 650,000 um2 of standard cells gave a core of about 2,050 x 1,465 um. The larger netlist widens it by 158 um, which leaves the macro arrangement of the floorplan unchanged.

Lane count
----------

The lane count is the one nearest 30,000 cells among those whose 3D block row fits 7,111 cycles with 3% to spare (6,897 cycles). The schedule of the architecture chapter gives the block cycles for each count, since a cycle reads one 16-pixel span from the two banks of a frame and the vertical pass needs eight lanes to finish in 20 cycles:

==========  =============  ==================  ================================
lanes       cycles, block  3D block row        cells, estimate
==========  =============  ==================  ================================
6           276            8,832 + fill        fails the rate
7           262            8,384 + fill        fails the rate
8           184            5,911 (measured)    53,384 (this synthesis)
9 to 12     168            5,376 + fill        53,384 + 1,085 per lane above 8
==========  =============  ==================  ================================

The per-lane figure is from a separate Yosys synthesis of ``search`` alone (generic ``synth`` and ABC with the slow Liberty, 18,897 cells, of which eight lanes make about 8,700). Six and seven lanes miss the rate, and every count above eight lies further from 30,000 than eight does, so ``SAD_LANES`` stays at 8. The RTL's schedule is written for that count. The block cycle bound that follows from it is 224 x 8 / 8 = 224 cycles, against 184 scheduled and 186 measured at the output.
