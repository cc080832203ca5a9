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
