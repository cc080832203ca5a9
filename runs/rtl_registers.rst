Registers kept for the comparison with the RTL
==============================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. In the whole run on release 2 it failed with::

    1677 of 9556 registers' next states differ
    36 of 1922 macro inputs differ
    1533 registers of the RTL have no partner

The check reads only the database and the RTL, so it was run with ``--only rtl`` on floorplan databases of trial syntheses of the RTL of 02dbc82 with the flow of 491da4a (4 threads), which repeated those figures exactly for the stock synthesis. Its ``points.txt`` showed three causes, none of them a functional difference:

* Yosys keeps unpacked arrays as memories and joins the words of an array that is written all at once into one long word (``chain``, ``red_chain``, ``blue_chain``, ``index``, ``across_prev``, ``flight_tag``), so ``u_comp.u_luma_prev.chain[2][70]`` became ``chain[0][144]``.
* Equal registers were merged: the search groups' copies of the broadcast rows (``current_copy_q``, ``span_copy_q``, ``span_valid_copy_q``), and ``luma_prev_x[9:1]`` with ``chroma_prev_x``. Every register that a removed copy feeds then differed, among them the SRAM addresses made from ``first_word`` and ``slot``.
* The only extracted state machine, ``u_pix_in.tile_beats``, was recoded one-hot.

``flow/lib/registers.tcl`` (the flow's ``SYNTH_CANONICALIZE_TCL``) maps arrays to flip-flops early and marks every flip-flop keep, and ``SYNTH_ARGS = -nofsm`` keeps the state encoding.

=====================================  =============================================================  =========
synthesis                              ``signoff run --only rtl``                                      time
=====================================  =============================================================  =========
stock                                  fail, 4 of 6: 1,677 of 9,556 differ, 36 macro inputs            206 s
arrays mapped                          fail: 2,313 of 10,824 differ, 36 macro inputs                   269 s
arrays mapped, ``-nofsm``              fail: 2,306 of 10,833 differ, 36 macro inputs                   244 s
keep, ``-nofsm``                       fail: 123 of 11,080 differ (``flight_tag[1]`` unpartnered)      233 s
arrays mapped, keep                    fail: 7 of 11,074 differ (``u_pix_in.beat[0..3]`` and others)   264 s
all three, floorplan database          pass, 6 of 6                                                    81 s
all three, placed database with scan   pass, 6 of 6                                                    88 s
=====================================  =============================================================  =========

With all three, ``equiv`` (6 of 6), ``structure`` on the placed database (7 of 7) and ``size`` (2 of 2) pass. Synthesis then gives 11,111 flip-flops instead of 10,830, mainly the 163 bits of the groups' copies, which the RTL means as separate copies at each group. Unread bits kept by synthesis are removed at the floorplan (330 instances), which leaves 11,047 scan flip-flops (+2.0%). Cell area with the macros rose from 2,282,423 to 2,318,421 um2 (+1.6%), and setup at placement went from +0.551 to +0.341 ns, on the same path from ``u_pix_out.read_pointer`` to ``m_axis_tdata``. These runs did not route, and ``gatesim`` was not run on them.
