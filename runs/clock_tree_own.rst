Clock tree built by place
=========================

Release 3 (commit 491da4a, 8 threads) repeated release 2 on this machine and gave the same tree. Its routed database, extracted with the flow's rules at 1.12 times their capacitance as sign-off does for the slow corner, shows where the insertion delay goes::

    gated  n 10586 min 2.517 mean 2.880 max 4.105
    macro  n     7 min 2.784 mean 3.099 max 3.934
    free   n    51 min 2.518 mean 2.681 max 3.345

The tree builder had split the clock into a register tree for the 51 free-running flip-flops and a tree for the 85 gates and 7 SRAMs, and balanced the first against the second with a chain of 12 ``sg13g2_buf_16`` (1.4 ns). Each SRAM clock pin sat behind a similar chain. Gated registers had 10 to 12 stages from the port, and the sparse free-running registers shared leaf nets of up to 1,428 um. ``-balance_levels`` made no difference, and ``-no_insertion_delay`` left the gated registers where they were (mean 2.152 ns) and only took the free-running ones early (1.191 ns).

``flow/lib/clock_tree.tcl`` now builds the ``clk`` tree from the sinks upward by recursive bisection (``doc/physical.rst``). The tree builder builds only the register port's top. The table compares the trees on the same placement of release 3's netlist, at the slow corner, with the placement estimate (clock wires as Metal4) and, where given, after a global route of the whole block with its own parasitics.

======================================  ==========  =========  ==========  ===========  ==========  ===============
tree (estimate)                         gated mean  gated max  free mean   macros max   leaf slew   nets over 8
======================================  ==========  =========  ==========  ===========  ==========  ===============
tree builder, placement                 2.399       2.630      2.494       2.665        0.416       40
tree builder, global route              2.794       3.667      2.606       3.467
tree builder, routed and extracted      2.880       4.105      2.681       3.934
own tree, placement                     2.000       2.189      1.888       2.214        0.199       0
own tree, global route                  2.124       2.750      2.031       2.376
======================================  ==========  =========  ==========  ===========  ==========  ===============

The global route's estimate followed the extracted mean of the tree builder's tree within 0.09 ns, where the placement estimate was 0.48 ns short, so trees are judged at global route from now on. The longest arrivals of the own tree are the 2,694 registers behind the search engine's gate, whose branch spreads over most of the core: at global route 135 pins lie over 2.5 ns. The routed wires between levels run up to twice their half-perimeter, around the macros and under the Metal5 straps over them; the port's net to the centre buffer, 734 um apart, had 0.216 pF of wire.

The placement-estimate rows of the own tree are from its trial on release 3's placement; the global-route rows were read from a session that loads the tree, routes it globally with the flow's layer settings and reads the arrivals at the slow corner.

Release 4 and the top of the tree
---------------------------------

Release 4 (commit 5a51d82, 6 threads) carried the own tree through routing. ``make clock-tree`` on its sign-off parasitics::

    FAIL slow  clk     sinks 10861  insertion 3.267 ns (limit 2.70) at u_comp.u_chroma_next.first_word[4]$_DFFE_PN0P_/CLK  earliest 1.845  mean 2.457  skew 1.228  macros 2.885 ns
    ok   slow  reg_clk sinks   193  insertion 2.160 ns (limit 2.70) at u_regs.s_axil_rdata[23]$_DFFE_PN0P_/CLK  earliest 1.840  mean 2.140  skew 0.126  macros 0.000 ns
    FAIL slow  mean insertion clk 2.457 ns, reg_clk 2.140 ns, apart 0.318 ns (limit 0.20)
    ok   typ   clk     sinks 10861  insertion 2.309 ns (limit 2.70) ...
    ok   fast  clk     sinks 10861  insertion 1.709 ns (limit 2.70) ...

The mean fell from 2.888 to 2.457 ns, every clock net keeps the fanout limit, and sign-off's clock-pin slew and port-register skew items pass. The latest pin still misses at the slow corner. Its path spends 0.53 ns from the root buffer at the port to the centre buffer, whose net of 767 um half-perimeter was routed over 1.83 mm, and 0.69 ns on the next two levels, where a ``sg13g2_buf_16`` drove eight buffers across half the core through 3.5 mm of wire (0.77 pF). Long signal nets show the same: a four-pin net of 885 um half-perimeter was routed over 2.0 mm, although the whole block's detailed wire length (4.26 m) is below the global router's (5.57 m).

Three tops were then built on release 4's placement and compared after a global route, at the slow corner:

==================================================  ==========  =========  ===========  ==========
top of the ``clk`` tree (global-route estimate)     gated mean  gated max  macros max   free max
==================================================  ==========  =========  ===========  ==========
groups of 8 up to a centre buffer (release 4)       2.273       3.100      2.924        2.737
regional groups within 300 um, then pairs           2.592       2.956      2.849        2.762
regional groups within 300 um, then groups of 4     2.293       2.739      2.646        2.587
==================================================  ==========  =========  ===========  ==========

Release 4's own global-route estimate was 0.17 ns short of its extracted latest pin. The groups of 4 kept the mean and took 0.36 ns off the latest pin at global route, and the pairs added three levels and 0.32 ns to the mean. Release 5 (commit 8143565, 6 threads) routed the groups of 4 and was signed off in part (``--only slack,clocks,electrical,parasitics``) with ``make clock-tree``::

    FAIL slow  clk     sinks 10861  insertion 3.239 ns (limit 2.70) at u_comp.blend_row_first$_DFFE_PP_/CLK  earliest 2.008  mean 2.614  skew 1.019  macros 2.907 ns
    FAIL slow  mean insertion clk 2.614 ns, reg_clk 2.139 ns, apart 0.474 ns (limit 0.20)

=========================  =========  =========  ===========  =====================  ============
routed tree, slow corner   clk mean   clk latest  trees apart  setup (func, slow)     hold (fast)
=========================  =========  =========  ===========  =====================  ============
groups of 8 (release 4)    2.457      3.267       0.318        -1.050 ns, 52 paths    -0.076 ns
groups of 4 (release 5)    2.614      3.239       0.474        -1.607 ns, 28 paths    -0.042 ns
=========================  =========  =========  ===========  =====================  ============

The routed wires took back what the global route had shown: the latest pin moved by 0.03 ns and the mean grew by 0.16 ns. The flow therefore keeps release 4's top, and the latest pin waits on the routes round the middle macros (``runs/release_fourth.rst``).
